# Tridymite-RWF function mode

# Clocks
# The 1 GHz grade sets RWF_CLK_PERIOD to 1000. The default is the 900 MHz steppings' period.
if { [info exists ::env(RWF_CLK_PERIOD)] } {
  set clk_period $::env(RWF_CLK_PERIOD)
} else {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The store macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Test controls
# Function ties scan_mode and scan_en low, which keeps shift paths and test clocks out of this mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# Decode
set decode [get_ports {dec_valid dec_op_valid* dec_save* dec_restore* dec_checkpoint
                       dec_src_valid* dec_src_name* dec_dst_valid* dec_dst_name*}]
set_input_delay {*}$core -max 500 $decode
set_input_delay {*}$core -min 0 $decode
set_output_delay {*}$core -max 500 [get_ports dec_ready]
set_output_delay {*}$core -min 0 [get_ports dec_ready]

# Commit, flush and release
set commit [get_ports cmt_*]
set_input_delay {*}$core -max 610 $commit
set_input_delay {*}$core -min 0 $commit

# Writeback
set writeback [get_ports wb_*]
set_input_delay {*}$core -max 400 $writeback
set_input_delay {*}$core -min 0 $writeback

# Operands
set operands [get_ports opd_*]
set_output_delay {*}$core -max 445 $operands
set_output_delay {*}$core -min 0 $operands

# Spill and fill
set spill_in [get_ports {sf_cmd_valid sf_cmd_fill sf_cmd_window* sf_wdata_ready
                         sf_rdata_valid sf_rdata[*] sf_rdata_poison}]
set spill_out [get_ports {sf_cmd_ready sf_wdata_valid sf_wdata[*] sf_rdata_ready sf_done}]
set_input_delay {*}$core -max 390 $spill_in
set_input_delay {*}$core -min 0 $spill_in
set_output_delay {*}$core -max 390 $spill_out
set_output_delay {*}$core -min 0 $spill_out

# Scan ports at 40% of the clk period
set scan_delay [format %.1f [expr { 0.4 * $clk_period }]]
set scan_in_ports [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$core -max $scan_delay $scan_in_ports
set_input_delay {*}$core -min 0 $scan_in_ports
set_output_delay {*}$core -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$bus -max 2000 $apb_in
set_input_delay {*}$bus -min 0 $apb_in
set_output_delay {*}$bus -max 2000 $apb_out
set_output_delay {*}$bus -min 0 $apb_out

# Crossings between clk and pclk
# The APB bridge and the reset synchronizer cross through two-flop synchronizers, so each crossing is
# bounded by one clk period, clock latency aside, and its hold check is dropped.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound and reason hold from pclk into clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n and preset_n are asynchronous and each enters a two-flop synchronizer in its own domain,
# so their wires are bounded by one clk period and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n preset_n}]
set_false_path -hold -from [get_ports {rst_n preset_n}]
