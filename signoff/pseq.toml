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

# the workload run's sustained traffic, after its setup over the ring
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
