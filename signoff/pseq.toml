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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pseq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pseq_shift.sdc"]

# Scan ports in the functional mode
# The specification gives them no budget. They are timed like the west
# inputs and the east outputs, the tightest of the core clock's ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.400]

# Every port in scan shift
# The tester drives and samples a fifth of the 10 ns period from the edge.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL leaves scan_in unread and scan_out at 0"
