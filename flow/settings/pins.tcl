# M7 supply pin straps (flow/pdn_top.tcl), a VDD and VSS pair about every
# 16 um. The nominal offset puts the first strap's centre on an M7 track
# (0.016 + 42 x 0.064 um from the die's edge); a pair moves by whole tracks,
# up to 4 um either way, to a column with fewer signal wires. Pieces keep
# 0.2 um from every signal shape on M7 and are at least 5.4 um long, the M6
# strap pitch, so that each can reach an M6 strap of its net. The pitch is set
# by the M6 straps, which carry the current sideways from one pair to the next:
# in an own estimate at SS with uniform input activity and ideal supplies on
# the pins, the static drop was 5.0% at a 43.2 um pitch and 1.4 to 1.5% at
# 16 um, against 1.1 to 1.2% with ideal supplies along the M6 straps.
set strap_width_m7 0.288
set strap_spacing_m7 0.096
set top_strap_pitch 16.0
set top_strap_offset 1.240
set top_strap_search 4.0
set top_strap_clearance 0.2
set top_strap_min_piece 5.4
