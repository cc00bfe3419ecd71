# Tridymite-RWF limits of the 1 GHz grade, from the specification
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # M8 and M9 carry the core's grid
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.0    # each window-store macro

# Crossings and reset inputs: the longest set_max_delay is one clk period
[timing]
max_delay_ns = 1.000

# Clocks: functional first, then scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000                   # 1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0                     # APB, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Port environment
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Port budgets by interface
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cmt_*"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "opd_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "sf_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Throughput and operand latency from the workload run
[[goal]]
figure = "bench_ops_per_cycle"
min = 2.0

[[goal]]
figure = "bench_operand_latency_max"
max = 5

# Outline of A0, which the grade keeps: die 171.288 x 132.840 um (core 166.968 x 128.520 um at 48 %)
[[goal]]
figure = "die_area_um2"
min = 22750
max = 22754

# B0's function: no group split for a read of a SAVE or RESTORE destination
[[goal]]
figure = "bench_split_groups"
max = 0

# Standard-cell power at the workload, TT: about 10 % below the grade of release 1.1 (12.5 mW)
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.2
