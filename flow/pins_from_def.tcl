# Pins of a reference layout

# Place every signal pin where RWF_PIN_DEF has it, on the same layer and with the same shape, and
# fix it, so that the IO placer leaves it there. The grade is a drop-in for the stepping whose DEF
# this is, so a pin that the reference lacks, or a reference pin without a port here, stops the run.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set def_file [open $::env(RWF_PIN_DEF)]
set def_text [read $def_file]
close $def_file

# Cut out the PINS section
set start [string first "\nPINS " $def_text]
set end [string first "\nEND PINS" $def_text]
if { $start < 0 || $end < $start } {
  error "pins_from_def: no PINS section in $::env(RWF_PIN_DEF)"
}
set def_scale 1
regexp {UNITS DISTANCE MICRONS ([0-9]+)} $def_text -> def_scale
set dbu [$block getDbUnitsPerMicron]
if { $def_scale != $dbu } {
  error "pins_from_def: the DEF has $def_scale units a micron and the database $dbu"
}

# Place each signal pin
set placed 0
foreach entry [lrange [split [string range $def_text $start $end] ";"] 0 end-1] {
  if { ![regexp {^\s*(?:PINS [0-9]+\s*)?-\s+(\S+)\s} $entry -> name] } {
    continue
  }
  if { [string match "*+ SPECIAL*" $entry] } {
    continue
  }
  set name [string map {"\\" ""} $name]
  if { ![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry \
          -> layer_name x1 y1 x2 y2] } {
    error "pins_from_def: pin $name has no single layer shape"
  }
  if { ![regexp {\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N\s*$} $entry -> x y] } {
    error "pins_from_def: pin $name is not placed in orientation N"
  }
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "pins_from_def: the reference pin $name has no port in this design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] \
    [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]
  $bpin setPlacementStatus FIRM
  incr placed
}

# Check that no port is left without a pin
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  error "pins_from_def: [llength $missing] ports have no pin in the reference, such as [lindex $missing 0]"
}
puts "pins_from_def: $placed pins placed and fixed as in $::env(RWF_PIN_DEF)"
