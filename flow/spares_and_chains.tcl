# Spare cells and scan chains

# Both follow the first global placement: spares go on a grid of clusters, and the chains are then
# stitched by location so that the spare flops join them.

global block db dbu fixed taken nearby core_lx core_ly core_ux core_uy store_lx store_ly store_ux store_uy side_gap
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { expr { double($value) / $::dbu } }
proc dbu { value } { expr { round($value * $::dbu) } }

# Spare cluster recipe
# Each cluster holds the gates that a small change of logic needs, one tie cell for their inputs,
# and one or two scan flops on the ungated clock. The share grows by gates rather than flops,
# because every spare flop adds clock power at idle.
set spare_gates {
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L NAND3x1_ASAP7_75t_L
  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L BUFx4_ASAP7_75t_L
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L

proc master_area { name } {
  set master [$::db findMaster $name]
  if { $master eq "NULL" } { utl::error FLW 921 "no master $name" }
  expr { [um [$master getWidth]] * [um [$master getHeight]] }
}

# Measure the design
set cell_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  } elseif { ![$master isPad] && [$master getType] ne "CORE_WELLTAP" && [$master getType] ne "CORE_ANTENNACELL" } {
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# Work out the spare area from the final cell area
# The clock tree, hold buffers and repair add to the cell area after this point, so the share is
# taken of the cell area grown by the factor seen between global placement and the final layout.
set cluster_area [master_area $spare_tie]
foreach name $spare_gates { set cluster_area [expr { $cluster_area + [master_area $name] }] }
set cluster_area [expr { $cluster_area + 1.5 * [master_area $spare_flop] }]
set share $::env(RWF_SPARE_SHARE)
set final_area [expr { $::env(RWF_SPARE_GROWTH) * $cell_area }]
set spare_wanted [expr { $share * $final_area / (1.0 - $share) }]
set clusters_wanted [expr { $spare_wanted / $cluster_area }]
set core_area [expr { ($core_ux - $core_lx) * ($core_uy - $core_ly) }]

# Bound the store block
set store_lx 1e9
set store_ly 1e9
set store_ux -1e9
set store_uy -1e9
foreach box $macro_boxes {
  lassign $box lx ly ux uy
  set store_lx [expr { min($store_lx, $lx) }]
  set store_ly [expr { min($store_ly, $ly) }]
  set store_ux [expr { max($store_ux, $ux) }]
  set store_uy [expr { max($store_uy, $uy) }]
}

# Lay out the cluster centres for a pitch
# Grid points that fall on the store are left out. Instead, columns of clusters run down both sides
# of the store, 3 um off the macros (the rows stop 2 um short of them), at a vertical pitch that
# keeps the middle of the channel within reach with a 10% margin. The side columns run on to the
# core edge where the store comes within a grid pitch of it, so that the ends of the channel are
# reached as well as its middle.
set side_gap 3.0
proc cluster_centres { pitch } {
  global core_lx core_ly core_ux core_uy store_lx store_ly store_ux store_uy side_gap
  set columns [expr { max(1, round(($core_ux - $core_lx) / $pitch)) }]
  set rows [expr { max(1, round(($core_uy - $core_ly) / $pitch)) }]
  set step_x [expr { ($core_ux - $core_lx) / $columns }]
  set step_y [expr { ($core_uy - $core_ly) / $rows }]
  set centres {}
  for { set j 0 } { $j < $rows } { incr j } {
    set y [expr { $core_ly + ($j + 0.5) * $step_y }]
    for { set i 0 } { $i < $columns } { incr i } {
      set x [expr { $core_lx + ($i + 0.5) * $step_x }]
      if { $x < $store_lx - $side_gap || $x > $store_ux + $side_gap \
        || $y < $store_ly - $side_gap || $y > $store_uy + $side_gap } {
        lappend centres [list $x $y]
      }
    }
  }
  set across [expr { ($store_ux - $store_lx) / 2 + $side_gap }]
  set side_pitch [expr { min($pitch, 0.9 * 2 * sqrt($::env(RWF_SPARE_REACH) ** 2 - $across ** 2)) }]
  set side_ly [expr { $store_ly - $core_ly < $pitch ? $core_ly : $store_ly }]
  set side_uy [expr { $core_uy - $store_uy < $pitch ? $core_uy : $store_uy }]
  set side_rows [expr { int(ceil(($side_uy - $side_ly) / $side_pitch)) }]
  set side_step [expr { ($side_uy - $side_ly) / $side_rows }]
  for { set j 0 } { $j < $side_rows } { incr j } {
    set y [expr { $side_ly + ($j + 0.5) * $side_step }]
    lappend centres [list [expr { $store_lx - $side_gap }] $y] [list [expr { $store_ux + $side_gap }] $y]
  }
  return $centres
}

# Pick the pitch whose cluster count comes nearest the spare area
# The store and the side columns make the count differ from core area over pitch squared, so
# pitches are tried in small steps up to the largest allowed.
set pitch $::env(RWF_SPARE_PITCH_MAX)
set centres [cluster_centres $pitch]
for { set trial 8.0 } { $trial <= $::env(RWF_SPARE_PITCH_MAX) } { set trial [expr { $trial + 0.05 }] } {
  set trial_centres [cluster_centres $trial]
  if { abs([llength $trial_centres] - $clusters_wanted) < abs([llength $centres] - $clusters_wanted) } {
    set pitch $trial
    set centres $trial_centres
  }
}
set side_ly [expr { $store_ly - $core_ly < $pitch ? $core_ly : $store_ly }]
set side_uy [expr { $core_uy - $store_uy < $pitch ? $core_uy : $store_uy }]

# Collect what spares must not overlap
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps { lx ly ux uy } {
  foreach box $::nearby {
    lassign $box bx1 by1 bx2 by2
    if { $lx < $bx2 && $ux > $bx1 && $ly < $by2 && $uy > $by1 } { return 1 }
  }
  return 0
}
set taken {}

# Find a free place in a row near a point
proc free_place { master x y } {
  set width [$master getWidth]
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_y [$box yMin]
    set gap_y [expr { abs($row_y + [$box dy] / 2 - [dbu $y]) }]
    if { $gap_y > [dbu 6.0] } continue
    set start [expr { [$box xMin] + (([dbu $x] - [$box xMin]) / $site_width) * $site_width }]
    for { set k 0 } { $k < 400 } { incr k } {
      set found 0
      foreach sign { 1 -1 } {
        set lx [expr { $start + $sign * $k * $site_width }]
        set ux [expr { $lx + $width }]
        if { $lx < [$box xMin] || $ux > [$box xMax] } continue
        if { [overlaps $lx $row_y $ux [expr { $row_y + [$box dy] }]] } continue
        set cost [expr { $gap_y + $k * $site_width }]
        if { $best eq "" || $cost < [lindex $best 0] } { set best [list $cost $lx $row_y [$row getOrient]] }
        set found 1
        break
      }
      if { $found } break
    }
  }
  return $best
}

proc place_spare { name master_name x y } {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  set place [free_place $master $x $y]
  if { $place eq "" } { utl::error FLW 922 "no room for spare $name near $x $y" }
  lassign $place cost lx ly orient
  $inst setOrient $orient
  $inst setLocation $lx $ly
  $inst setPlacementStatus FIRM
  set box [list $lx $ly [expr { $lx + [$master getWidth] }] [expr { $ly + [$master getHeight] }]]
  lappend ::taken $box
  lappend ::nearby $box
  foreach net { VDD VSS } {
    set iterm [$inst findITerm $net]
    if { $iterm ne "NULL" } { $iterm connect [$::block findNet $net] }
  }
  return $inst
}

# Find the ungated clock and the scan enable
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]

# Insert the clusters
set cluster 0
set placed_centres {}
set spare_count 0
set spare_flops {}
foreach centre $centres {
  lassign $centre x y
  set nearby {}
  foreach box [concat $fixed $taken] {
    lassign $box lx ly ux uy
    if { $ux > [dbu [expr { $x - 25 }]] && $lx < [dbu [expr { $x + 25 }]] \
      && $uy > [dbu [expr { $y - 10 }]] && $ly < [dbu [expr { $y + 10 }]] } { lappend nearby $box }
  }
  set prefix spare_${cluster}
  set tie [place_spare ${prefix}_tie $spare_tie $x $y]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  set index 0
  foreach name $spare_gates {
    set inst [place_spare ${prefix}_gate_$index $name $x $y]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } { $iterm connect $tie_net }
    }
    $inst setDoNotTouch 1
    incr index
  }
  set flops [expr { $cluster % 2 ? 2 : 1 }]
  for { set k 0 } { $k < $flops } { incr k } {
    set flop [place_spare ${prefix}_flop_$k $spare_flop $x $y]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    lappend spare_flops $flop
  }
  $tie_net setDoNotTouch 1
  set sum_x 0.0
  set sum_y 0.0
  set members [lrange $taken end-[expr { [llength $spare_gates] + $flops }] end]
  foreach box $members {
    lassign $box lx ly ux uy
    set sum_x [expr { $sum_x + ($lx + $ux) / 2.0 }]
    set sum_y [expr { $sum_y + ($ly + $uy) / 2.0 }]
  }
  lappend placed_centres [list [um [expr { $sum_x / [llength $members] }]] [um [expr { $sum_y / [llength $members] }]]]
  incr spare_count [expr { 1 + [llength $spare_gates] + $flops }]
  incr cluster
}

# Put two spare flops on pclk beside the bridge
# Every other spare flop is on clk, and a metal-only change of the APB side may need a pclk flop.
set sum_x 0.0
set sum_y 0.0
set pclk_sinks 0
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  set box [[$iterm getInst] getBBox]
  set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
  set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
  incr pclk_sinks
}
if { $pclk_sinks == 0 } { utl::error FLW 924 "pclk drives no cell" }
set x [um [expr { $sum_x / $pclk_sinks }]]
set y [um [expr { $sum_y / $pclk_sinks }]]
set nearby {}
foreach box [concat $fixed $taken] {
  lassign $box lx ly ux uy
  if { $ux > [dbu [expr { $x - 25 }]] && $lx < [dbu [expr { $x + 25 }]] \
    && $uy > [dbu [expr { $y - 10 }]] && $ly < [dbu [expr { $y + 10 }]] } { lappend nearby $box }
}
set tie [place_spare spare_pclk_tie $spare_tie $x $y]
set tie_net [odb::dbNet_create $block spare_pclk_low]
[$tie findITerm L] connect $tie_net
$tie setDoNotTouch 1
set pclk_net [[$block findBTerm pclk] getNet]
for { set k 0 } { $k < 2 } { incr k } {
  set flop [place_spare spare_pclk_flop_$k $spare_flop $x $y]
  [$flop findITerm D] connect $tie_net
  [$flop findITerm CLK] connect $pclk_net
  [$flop findITerm SE] connect $enable_net
  lappend spare_flops $flop
}
$tie_net setDoNotTouch 1
incr spare_count 3
puts [format "Spares: two pclk flops at (%.1f, %.1f) beside %d pclk sinks" $x $y $pclk_sinks]

# Check the channel's reach
# Every point of the channel between the columns, from end to end, must lie within 20 um of the
# middle of a placed cluster.
set channel_lx 1e9
set channel_ux -1e9
foreach box $macro_boxes {
  lassign $box lx ly ux uy
  if { $lx < ($store_lx + $store_ux) / 2 } { set channel_lx [expr { min($channel_lx, $ux) }] }
  if { $lx > ($store_lx + $store_ux) / 2 } { set channel_ux [expr { max($channel_ux, $lx) }] }
}
set worst 0.0
for { set y $side_ly } { $y <= $side_uy } { set y [expr { $y + 0.5 }] } {
  foreach x [list $channel_lx [expr { ($channel_lx + $channel_ux) / 2 }] $channel_ux] {
    set nearest 1e9
    foreach centre $placed_centres {
      lassign $centre cx cy
      set nearest [expr { min($nearest, hypot($x - $cx, $y - $cy)) }]
    }
    set worst [expr { max($worst, $nearest) }]
  }
}
set spare_area 0.0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    set spare_area [expr { $spare_area + [master_area [[$inst getMaster] getName]] }]
  }
}
puts [format "Spares: %d clusters at a pitch of %.2f um, %d cells, %.1f um2 (%.1f um2 wanted, %.2f%% of the expected final cell area)" \
  $cluster $pitch $spare_count $spare_area $spare_wanted [expr { 100 * $spare_area / ($final_area + $spare_area) }]]
puts [format "Spares: the farthest channel point is %.2f um from a cluster" $worst]
if { $worst > $::env(RWF_SPARE_REACH) } {
  utl::error FLW 923 [format "a channel point lies %.2f um from the nearest spare cluster" $worst]
}

source [file join [file dirname [info script]] scan_chains.tcl]
