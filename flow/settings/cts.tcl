set macro_clock_pins {clk rclk wclk}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set macro_clock_buffer BUFx4_ASAP7_75t_SL
# macro clock taps on the second tree level above the leaves
set macro_clock_tap_height 2
set capture_clock_buffer BUFx12_ASAP7_75t_SL
set clock_cluster_size 20
set clock_cluster_diameter 40
set hold_margin 10
# lane clock gates and capture point
set lane_gate_cell ICGx4_ASAP7_75t_SL
set capture_chain_buffer BUFx4_ASAP7_75t_SL
set capture_gap_target 40
set capture_insertion_cap 125
