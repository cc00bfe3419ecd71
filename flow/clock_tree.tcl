# Clock tree preparation

# Price clock wires as M5
# The platform prices clock wires at 51 ohm/um, far above the M5 on which the trunks run, and the
# tree builder then adds levels that it does not need.
set_wire_rc -clock -layer M5

# Take the store macros off clk
# The tree builder would give the macros a tree of their own, out of step with the registers that
# they talk to. They are hung on the register tree once it stands (tree_repair.tcl).
set ::store_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } continue
  foreach pin { rclk wclk } {
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] eq "NULL" } continue
    lappend ::store_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::store_clock_pins] macro clock pins taken off clk"
