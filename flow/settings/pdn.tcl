set rail_width 0.018
set strap_width_m5 0.12
set strap_width_m6 0.288
set core_strap_pitch 5.4
set macro_strap_pitch 2.16
