kind = "block"
kit = "asap7"

# twice the planned 47,000 cells
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power for the drop analysis
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "f*_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

# scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "f*_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

# lanes, center-aligned DDR, timed at the pins
[[timing.port]]
name = "f*_data"
modes = ["func"]
input_ns = [0.281, 0.344]
both_edges = true
against = "pin"

[[timing.port]]
name = "f*_frame"
modes = ["func"]
input_ns = [0.281, 0.344]
both_edges = true
against = "pin"

# records
[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 0.400]

# apb
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# one request and one response descriptor per core cycle
[[goal]]
figure = "bench_rate_pct"
min = 100

# outline: 3:2 at 53% utilization of the RTL as built (synthesized cells and
# macros over the core less the keep-out). The die follows the placed cells and
# macros at the density of the layouts of releases 1.1 to 2.1's candidate
# (0.557 to 0.564 on 30,255 um2), so that a mend which adds logic grows the die,
# not the utilization. The bounds allow rounding, a run's repair and the larger
# share of cells in a larger die, not a sparser die.
[[goal]]
figure = "placed_density"
value = "(cell_area_um2 + macro_area_um2) / die_area_um2"
min = 0.550
max = 0.580
