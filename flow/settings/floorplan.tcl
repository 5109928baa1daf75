# The outline is sized for the utilization target on whole row pairs, and the
# check holds it to 3:2 and to that target. The core reaches to a row pair from
# the die edge, and the pins are spread from 1.08 um inside the die.
set utilization 0.53
set width_over_height 1.5
set core_margin 0.54
set pin_margin 1.08
set keepout_width_fraction [expr {1.0 / 6}]
set keepout_height_fraction 0.25
set keepout_spacing 0.54
set blocked_layers {M1 M2 M3 M4}
set signal_layers {M2 M7}
set pin_layer_vertical M5
set pin_layer_horizontal M4
set lanes {fa0 fa1 fb0 fb1}
set lane_width_fraction 0.18
set north_pins_from [expr {1.0 / 6}]
set north_pins_to [expr {1.0 / 3}]
set tap_distance 25

# Row pieces narrower than the M5 strap pitch can miss every strap, and the
# power grid cannot reach them, so they are removed.
set row_min_width 6.0

# Macro columns from west to east: name, instance patterns from north to south,
# left edge as a fraction of the die width, and the side their pins face. Queue
# slot s lies in bank s mod 4, one bank a column. The index tables face the
# classifiers east of them, the assembler and ACK context face the queue band,
# and the banks face the middle of the queue band, where the compares and the
# retire mask are; the outer two have a channel of their own.
set macro_columns {
  index    {{^u_class_rq\.u_table\.} {^u_class_rs\.u_table\.}}          0.195 east
  context  {{^u_asm\.u_word\.} {^u_retire\.u_context\.}}                0.280 east
  bank0    {{^u_queue\.g_slot\[(0|4|8|12)\]\.}}                         0.365 east
  bank1    {{^u_queue\.g_slot\[(1|5|9|13)\]\.}}                         0.445 east
  bank2    {{^u_queue\.g_slot\[(2|6|10|14)\]\.}}                        0.560 west
  bank3    {{^u_queue\.g_slot\[(3|7|11|15)\]\.}}                        0.640 west
  records  {{^u_outq\.g_lane\[\d\]\.}}                                  0.800 east
}
set macro_halo 1.0

# Macro rows start on multiples of 2.16 um, where the row grid (0.27) meets the
# M4 track grid (0.048), so that every macro pin lies on a routing track. A
# column too tall for that grid falls back to the row grid.
set macro_grid_y 2.16
