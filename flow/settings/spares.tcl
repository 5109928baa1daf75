# Spare cells for metal-only fixes (flow/spares.tcl). A group serves the
# usual small fixes: an inverted or added term in a decode or an enable
# (inverters, NAND2, NOR2, AOI and OAI), a missing qualifier on a counter or a
# register write (AOI21, OAI21), a register bit (the scan flop, with an AOI22
# and an inverter as its hold mux, since the kit has no MUX2 cell), a parity or
# compare term (XOR2), a slow wire (the buffer) and a hold miss once a spare
# flop is wired (the delay cell). Kind, cell and count:
set spare_group {
  nand2 NAND2xp5_ASAP7_75t_R 2
  nor2  NOR2xp33_ASAP7_75t_R 2
  inv   INVx1_ASAP7_75t_R 2
  buf   BUFx2_ASAP7_75t_R 1
  aoi21 AOI21xp5_ASAP7_75t_R 1
  oai21 OAI21xp5_ASAP7_75t_R 1
  aoi22 AOI22xp5_ASAP7_75t_R 1
  oai22 OAI22xp5_ASAP7_75t_R 1
  xor2  XOR2xp5_ASAP7_75t_R 1
  delay HB1xp67_ASAP7_75t_R 1
  flop  SDFHx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

# A lane's groups take their flop on the lane's clock, for its FIFO write
# side; every other group's flop is on core_clk.
set spare_clock core_clk

# Each unit gets a group for every this many of its flops, and at least one,
# so that control and register-heavy logic holds more spares.
set spare_flops_per_group 300

# No point of a placement row may lie farther than this from a spare of each
# kind (um, straight line). Groups are placed to a closer bound, which leaves
# room for half a group's width (2.6 um), the legalizer and the check's sampling.
set spare_distance 20.0
set spare_placement_distance 15.5
