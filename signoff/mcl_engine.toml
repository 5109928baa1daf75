include = ["signoff/mcl_engine.limits.toml", "signoff/mcl_engine.common.toml"]
design = "design.json"
patience = 3

# the flow's output folder; another run's with -D build=FOLDER
[vars]
build = "build/mcl_engine"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

