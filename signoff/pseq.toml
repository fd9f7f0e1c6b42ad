include = ["signoff/pseq.limits.toml", "signoff/pseq.common.toml"]
design = "design.json"

# The ECO stage reads the routed database's extraction before the finish
# stage, with -D stage=route.
[vars]
build = "build/pseq"
stage = "final"

[files]
synth = "$build/synth/pseq.v"
odb = "$build/$stage/pseq.odb"
gds = "$build/final/pseq.gds"
