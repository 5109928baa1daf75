# uncertainty
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 25 [get_clocks {fa0_clk fa1_clk fb0_clk fb1_clk}]
set_clock_uncertainty -setup 200 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only, so they take twice the derate
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# port budgets
source /opt/signoff/sdc.tcl

# lanes, both edges, from the origin that the mode chose
foreach lane {fa0 fa1 fb0 fb1} {
  set clock [get_clocks ${lane}_clk]
  set outside [expr {$lane_origin eq "pin" ? [list -clock $clock] : [at_mean_arrival $clock]}]
  set ports [get_ports "${lane}_data* ${lane}_frame"]
  set_input_delay {*}$outside -max 344 $ports
  set_input_delay {*}$outside -min 281 $ports
  set_input_delay {*}$outside -clock_fall -max 344 -add_delay $ports
  set_input_delay {*}$outside -clock_fall -min 281 -add_delay $ports

  # Beat A leaves at the rising edge and only falling-edge flops capture it, beat B the reverse, so a beat
  # checked for setup at the next edge of its own launch edge is no transfer.
  set_false_path -setup -rise_from $clock -through $ports -rise_to $clock
  set_false_path -setup -fall_from $clock -through $ports -fall_to $clock

  # A capture edge launches the next beat itself, so that is the hold check of every capture flop, and
  # the check against the launch half a period earlier is no transfer.
  set_false_path -hold -rise_from $clock -through $ports -fall_to $clock
  set_false_path -hold -fall_from $clock -through $ports -rise_to $clock
}

# records
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 470 [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]
set_output_delay {*}$core -max 400 [get_ports {rec_valid rec_mask* rec_data*}]
set_output_delay {*}$core -min 0 [get_ports {rec_valid rec_mask* rec_data*}]

# apb
set apb [at_mean_arrival apb_clk]
set_input_delay {*}$apb -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# test controls, half a core cycle
set half [expr {[get_property [get_clocks core_clk] period] / 2}]
set_input_delay {*}$core -max $half [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# scan chains, half a period of their clock each side
proc scan_budget {clock chains args} {
  set outside [at_mean_arrival $clock]
  set half [expr {[get_property [get_clocks $clock] period] / 2}]
  set inputs [get_ports [lmap chain $chains {format "scan_in\[%d\]" $chain}]]
  set outputs [get_ports [lmap chain $chains {format "scan_out\[%d\]" $chain}]]
  set_input_delay {*}$outside {*}$args -max $half $inputs
  set_input_delay {*}$outside {*}$args -min 0 $inputs
  set_output_delay {*}$outside -max $half $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
scan_budget core_clk {0 1 2 3 4 5 6 7}
scan_budget apb_clk 12

# a lane chain begins with its falling-edge flops, so its input counts from the falling edge
scan_budget fa0_clk 8 -clock_fall
scan_budget fa1_clk 9 -clock_fall
scan_budget fb0_clk 10 -clock_fall
scan_budget fb1_clk 11 -clock_fall

# crossings
# Every path between core_clk and a lane or apb_clk ends at a two-flop synchronizer or at data that one
# qualifies, so it is bounded, not timed. One core_clk period keeps the skew of a Gray pointer below
# either clock's period and settles a FIFO word or an APB field a cycle before its qualifier can act.
set crossing_bound 941
foreach clock {fa0_clk fa1_clk fb0_clk fb1_clk apb_clk} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks core_clk]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
}

# asynchronous resets
# rst_n and apb_rst_n reach only reset synchronizers, and the reset muxes in test mode. Each is bounded like
# a crossing, and its zero input delay on its own clock only marks it as driven.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set resets [get_ports {rst_n apb_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
