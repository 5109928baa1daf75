# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name fa0_clk -period 1250 [get_ports fa0_clk]
create_clock -name fa1_clk -period 1250 [get_ports fa1_clk]
create_clock -name fb0_clk -period 1250 [get_ports fb0_clk]
create_clock -name fb1_clk -period 1250 [get_ports fb1_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# The PHY trains its phase at its own pins and never sees the engine's delays, so lane budgets count from
# the clock edge at the pin.
set lane_origin pin

source [file join [file dirname [info script]] common.sdc]
