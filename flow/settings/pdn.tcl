set rail_width 0.018
set strap_width_m5 0.12
set strap_width_m6 0.288
set core_strap_pitch 5.4
# places of the first M5 and M6 straps from the die origin
set strap_origin_m5 1.380
set strap_origin_m6 1.593
set macro_strap_pitch 2.16
