# Repairs on the extracted wires see no wires on the nets that they add. A
# setup margin of 20 ps made them add more such nets and left -55.7 ps where
# none left -9.2 ps (run r06), so the setup repair has no margin, the slew
# repair a small one, and a second round repairs on the new nets' wires.
set eco_setup_margin 0
set eco_slew_margin 10

# clock buffers whose sinks see more slew than this at SS (ps) grow one size
set clock_upsize_slew 60
set clock_upsize {4 BUFx8_ASAP7_75t_SL 8 BUFx12_ASAP7_75t_SL 12 BUFx16f_ASAP7_75t_SL}
