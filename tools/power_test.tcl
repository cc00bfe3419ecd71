# Workload power in placement and repair
# The grade's layout steps price the power of its workload, played at the ports from
# RWF_POWER_TEST_VCD, beside area and timing. The setting ends with the session, so every step
# that places or repairs sources this file first.
set_power_test -input_vcd $::env(RWF_POWER_TEST_VCD) -scope rwf_tb/dut

# Keep every port's buffer
# Priced for power, the repairs took out the buffer of sf_rdata_poison, which sign-off's electrical
# check asks for at every port.
set_opt_config -keep_port_buffers 1
