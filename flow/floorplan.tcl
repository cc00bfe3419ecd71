# Die and core size

# The core is sized for 48% of its area taken by standard cells and macros, with every plain flop
# counted at its scan twin's area because the swap follows at once. Its outline is 1.3:1, wide side
# east-west, so for the area A = cells / 0.48 the core is sqrt(1.3 A) wide and sqrt(A / 1.3) high,
# rounded to whole sites and to pairs of rows.

set block [ord::get_db_block]
set db [ord::get_db]

# Bar the cells that synthesis left out
# The stock floorplan step resizes before any step sets the flow's dont-use list, and so picked the
# platform's barred xp sizes.
set_dont_use $::env(DONT_USE_CELLS)
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Derive the core outline
set site NULL
foreach lib [$db getLibs] {
  if { $site eq "NULL" } { set site [$lib findSite $::env(PLACE_SITE)] }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_pair [expr { 2.0 * [$site getHeight] / $dbu }]
set core_area [expr { ($cell_area + $macro_area) / $::env(RWF_UTILIZATION) }]
set core_width [expr { round(sqrt($core_area * $::env(RWF_ASPECT)) / $site_width) * $site_width }]
set core_height [expr { round(sqrt($core_area / $::env(RWF_ASPECT)) / $row_pair) * $row_pair }]

# Take a given core instead
# A grade that drops into another layout's slot keeps that layout's core, whatever its own area.
if { [info exists ::env(RWF_CORE_SIZE)] } {
  lassign $::env(RWF_CORE_SIZE) core_width core_height
}

# Add the margin to the die
set margin $::env(RWF_CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "Floorplan: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr { 100 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
