# M7 supply pin straps (flow/pdn_top.tcl), a VDD and VSS pair every 16 um from
# the west edge of the core, as in release 1.1's abstract. The pitch is set by
# the M6 straps, which carry the current sideways from one pair to the next: in
# an own estimate at SS with uniform input activity and ideal supplies on the
# pins, the static drop was 5.0% at a 43.2 um pitch and 1.4 to 1.5% at 16 um,
# against 1.1 to 1.2% with ideal supplies along the M6 straps.
set strap_width_m7 0.288
set strap_spacing_m7 0.096
set supply_pin_pitch 16.0
set supply_pin_start 2.304
