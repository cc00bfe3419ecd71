# Window store macros

# The store is two columns of four fakeregfile_64x64, one column per bank, in the east part of the
# core. Every macro pin sits on the macro's left edge (M4), so the west column is mirrored (MY) and
# both columns face a shared channel that carries the lanes' store selects and the two write buses.
# The channel is 14 um wide: each bank's write bus (64 data, 64 mask, 6 address bits and the
# enable) and the lanes' read addresses run along it, some 330 wires against about 60 vertical
# tracks per um on M3, M5 and M7 with half of them kept for escapes and supply. A strip of 20 um
# between the east column and the core edge holds the operand lanes, the writeback registers and
# the operand output registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_width 14.0
set east_strip 20.0

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
    lappend macros $inst
  }
}
if { [llength $macros] != 8 } {
  utl::error FLW 911 "expected 8 fakeregfile_64x64 macros, found [llength $macros]"
}

# Group them into banks by the write data net that they share
set banks [dict create]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros] {
  set net [[$inst findITerm wdata_in[0]] getNet]
  set key [expr { $net eq "NULL" ? [$inst getName] : [$net getName] }]
  dict lappend banks $key $inst
}
if { [dict size $banks] != 2 || [llength [lindex [dict values $banks] 0]] != 4 } {
  utl::error FLW 912 "the macros do not form two banks of four by their write data"
}
set columns [lsort -command {apply {{a b} { string compare [[lindex $a 0] getName] [[lindex $b 0] getName] }}} \
  [dict values $banks]]

# Work out the columns' places
set core [$block getCoreArea]
set core_lx [expr { double([$core xMin]) / $dbu }]
set core_ly [expr { double([$core yMin]) / $dbu }]
set core_ux [expr { double([$core xMax]) / $dbu }]
set core_uy [expr { double([$core yMax]) / $dbu }]
set master [[lindex $macros 0] getMaster]
set macro_width [expr { double([$master getWidth]) / $dbu }]
set macro_height [expr { double([$master getHeight]) / $dbu }]
# Stack the macros at a whole number of M4 tracks (0.048 um), so that each pin column lands on
# track and neighbours do not overlap after place_macro aligns them.
# Leave a gap of 4.32 um (eight rows) between neighbours in a column. The macros block M1 to M4, so
# without gaps every east-west wire across the store ran on M6 over the macros, and detailed routing
# stopped with a thousand shorts there. Each gap adds about 250 east-west tracks on M2, M4 and M6.
set track 0.048
set gap 4.32
set macro_pitch [expr { ceil(($macro_height + $gap) / $track) * $track }]
set stack_height [expr { 3 * $macro_pitch + $macro_height }]
if { $stack_height > $core_uy - $core_ly } {
  utl::error FLW 913 "the core is [expr { $core_uy - $core_ly }] um high, lower than the store's $stack_height um"
}
set east_x [expr { $core_ux - $east_strip - $macro_width }]
set west_x [expr { $east_x - $channel_width - $macro_width }]
set bottom [expr { $core_ly + 0.54 * round(($core_uy - $core_ly - $stack_height) / 2 / 0.54) }]

# Place bank 0 west and bank 1 east, lane 0 on top
foreach column $columns x [list $west_x $east_x] orientation {MY R0} {
  set y [expr { $bottom + $stack_height - $macro_height }]
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr { $y - $macro_pitch }]
  }
}

# Keep the channel for buffers and wires
set channel_lx [expr { $west_x + $macro_width }]
set channel_ux $east_x
proc soft_blockage { block lx ly ux uy } {
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr { round($lx * $dbu) }] [expr { round($ly * $dbu) }] \
    [expr { round($ux * $dbu) }] [expr { round($uy * $dbu) }]]
  $blockage setSoft
  return $blockage
}
soft_blockage $block $channel_lx $bottom $channel_ux [expr { $bottom + $stack_height }]

# Keep the gaps between the macros for wires
for { set k 1 } { $k < 4 } { incr k } {
  set gap_ly [expr { $bottom + $k * $macro_pitch - ($macro_pitch - $macro_height) }]
  soft_blockage $block $west_x $gap_ly [expr { $east_x + $macro_width }] [expr { $bottom + $k * $macro_pitch }]
}

# Keep the channel mouths clear
# Spill/fill logic gathers south of the store and the operand lanes east of it; without these
# blockages both spread into the ends of the channel, whose wires then have no room to leave it.
set mouth 6.0
soft_blockage $block [expr { $channel_lx - $mouth }] [expr { max($core_ly, $bottom - $mouth) }] \
  [expr { $channel_ux + $mouth }] $bottom
soft_blockage $block [expr { $channel_lx - $mouth }] [expr { $bottom + $stack_height }] \
  [expr { $channel_ux + $mouth }] [expr { min($core_uy, $bottom + $stack_height + $mouth) }]

puts [format "Macros: columns at x %.3f (MY) and %.3f (R0), channel %.3f to %.3f, rows from y %.3f" \
  $west_x $east_x $channel_lx $channel_ux $bottom]
