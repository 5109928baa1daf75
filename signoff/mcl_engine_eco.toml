include = ["signoff/mcl_engine.limits.toml", "signoff/mcl_engine.common.toml"]
design = "eco/design.json"
patience = 3

# the ECO's output folder, and release 1.1's final database as its start
[vars]
build = "build/mcl_engine_eco"
start = "build/mcl_engine/6_final.odb"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[frozen]
start = "$start"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
# the patch's 50 new registers join the clock tree's leaf nets, and its 30
# start cells that no endpoint reads any longer are removed
except = ["rq_threshold*", "rs_threshold*", "u_regs.g_high_water*", "_074285_", "_074290_", "_074982_", "_074983_",
  "_074984_", "_074988_", "_094013_", "_094064_", "_094143_", "_094155_", "_094309_", "_094380_", "_094410_",
  "_094446_", "_094574_", "_094584_", "_094620_", "_094660_", "_094692_", "_095443_", "_095444_", "_095535_",
  "_095674_", "_116455_", "_116456_", "place11844", "place12188", "place12199", "place12770", "place13230"]
reason = "the new registers are clock sinks of the tree as built, and the removed cells drove only logic that the patch replaced"

# The ECO's own targets, set from the patch before the layout stage ran
# (build/mcl_engine_eco/reports/patch.json on release 1.1's final netlist):
# 554 cells added, 30 removed, 847 nets touched. Repair may add half as many
# cells again as buffers, two nets each, and the detailed router reroutes some
# neighbours of the nets that it routes, counted here as many again.
[[goal]]
figure = "cells_added"
max = 831

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2802
