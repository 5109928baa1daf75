include = ["signoff/mcl_engine.limits.toml", "signoff/mcl_engine.common.toml", "signoff/mcl_engine_eco.frozen.toml"]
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
