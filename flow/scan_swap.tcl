# Scan flop swap

# Every plain flop becomes the scan flop of the same drive. Synthesis maps only to DFFHQNx1 to x3,
# whose twins SDFHx1 to x3 have the same D, CLK and QN. SE joins scan_en now; SI stays open until
# the chains are stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  utl::error FLW 901 "scan_en is not a port of [$block getName]"
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap the flops
# The scan twin has two more pins, which swapMaster refuses, so each flop is made anew under its
# own name and takes over the old one's nets.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt] } {
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set instance_name [$inst getName]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $instance_name]
    foreach { pin net } $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    $flop setDoNotTouch $dont_touch
    incr swapped
  } elseif { [regexp {^(DFF|DHL|DLL)} $name] } {
    incr plain
  }
}
puts "Scan swap: $swapped flops swapped, $plain sequential cells without a scan twin"
if { $plain > 0 } {
  utl::error FLW 902 "$plain flops have no scan twin; keep them out of synthesis"
}
