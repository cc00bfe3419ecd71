# Pin sides

# Decode and commit come from the front end in the west, writeback and operands meet the issue side
# in the east, spill and fill go to the data cache in the south, and the rest enters from the north.
proc ports_like { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set_io_pin_constraint -region left:* -pin_names [ports_like {dec_* cmt_*}]
set_io_pin_constraint -region right:* -pin_names [ports_like {wb_* opd_*}]
set_io_pin_constraint -region bottom:* -pin_names [ports_like {sf_*}]
set_io_pin_constraint -region top:* -pin_names [ports_like {apb_* clk pclk rst_n preset_n scan_*}]
