# clocks, every pin at the tester's 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fa0_clk -period 10000 [get_ports fa0_clk]
create_clock -name fa1_clk -period 10000 [get_ports fa1_clk]
create_clock -name fb0_clk -period 10000 [get_ports fb0_clk]
create_clock -name fb1_clk -period 10000 [get_ports fb1_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# No phase is trained in shift, so lane budgets count from the mean clock arrival, as at every other port.
set lane_origin mean

source [file join [file dirname [info script]] common.sdc]
