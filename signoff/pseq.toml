include = "signoff/pseq.limits.toml"
design = "design.json"

[files]
synth = "build/pseq/synth/pseq.v"
odb = "build/pseq/final/pseq.odb"
gds = "build/pseq/final/pseq.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
