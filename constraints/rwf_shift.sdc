# Tridymite-RWF scan shift mode

# Clocks
# The tester drives both clock pins from one source, so clk and pclk are in phase and timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The store macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Test controls
# Shift holds scan_mode and scan_en high, so only the chains and the test clocks are timed.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# Every port at 40% of the period
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set core_in [get_ports {rst_n preset_n scan_mode scan_en scan_in*
                        dec_valid dec_op_valid* dec_save* dec_restore* dec_checkpoint
                        dec_src_valid* dec_src_name* dec_dst_valid* dec_dst_name* cmt_* wb_*
                        sf_cmd_valid sf_cmd_fill sf_cmd_window* sf_wdata_ready
                        sf_rdata_valid sf_rdata[*] sf_rdata_poison}]
set core_out [get_ports {scan_out* dec_ready opd_* sf_cmd_ready sf_wdata_valid sf_wdata[*]
                         sf_rdata_ready sf_done}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$bus -max 4000 $apb_in
set_input_delay {*}$bus -min 0 $apb_in
set_output_delay {*}$bus -max 4000 $apb_out
set_output_delay {*}$bus -min 0 $apb_out
