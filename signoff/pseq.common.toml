# What release 1.1 and its ECO builds share: macros, power, modes, ports,
# scan, crossings and allowances. Each build's own file names its design,
# its files and, for an ECO, its frozen start.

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

# Feed points at the bumps
# The bumps are assumed on a 50 um array for each rail, each over the crossing
# of its rail's M8 and M9 straps, with VSS 25 um from VDD both ways. A pad is
# taken as 16 um across, so each bump feeds its M9 strap at five points 4 um
# apart. Points past the end of a strap are left out.
sources.VDD = [
  ["M9", 36.08, 28.08], ["M9", 36.08, 32.08], ["M9", 36.08, 36.08], ["M9", 36.08, 40.08], ["M9", 36.08, 44.08],
  ["M9", 36.08, 78.08], ["M9", 36.08, 82.08], ["M9", 36.08, 86.08], ["M9", 36.08, 90.08], ["M9", 36.08, 94.08],
  ["M9", 36.08, 128.08], ["M9", 36.08, 132.08], ["M9", 36.08, 136.08], ["M9", 36.08, 140.08], ["M9", 36.08, 144.08],
  ["M9", 36.08, 178.08], ["M9", 36.08, 182.08], ["M9", 36.08, 186.08], ["M9", 36.08, 190.08], ["M9", 36.08, 194.08],
  ["M9", 86.08, 28.08], ["M9", 86.08, 32.08], ["M9", 86.08, 36.08], ["M9", 86.08, 40.08], ["M9", 86.08, 44.08],
  ["M9", 86.08, 78.08], ["M9", 86.08, 82.08], ["M9", 86.08, 86.08], ["M9", 86.08, 90.08], ["M9", 86.08, 94.08],
  ["M9", 86.08, 128.08], ["M9", 86.08, 132.08], ["M9", 86.08, 136.08], ["M9", 86.08, 140.08], ["M9", 86.08, 144.08],
  ["M9", 86.08, 178.08], ["M9", 86.08, 182.08], ["M9", 86.08, 186.08], ["M9", 86.08, 190.08], ["M9", 86.08, 194.08],
  ["M9", 136.08, 28.08], ["M9", 136.08, 32.08], ["M9", 136.08, 36.08], ["M9", 136.08, 40.08], ["M9", 136.08, 44.08],
  ["M9", 136.08, 78.08], ["M9", 136.08, 82.08], ["M9", 136.08, 86.08], ["M9", 136.08, 90.08], ["M9", 136.08, 94.08],
  ["M9", 136.08, 128.08], ["M9", 136.08, 132.08], ["M9", 136.08, 136.08], ["M9", 136.08, 140.08], ["M9", 136.08, 144.08],
  ["M9", 136.08, 178.08], ["M9", 136.08, 182.08], ["M9", 136.08, 186.08], ["M9", 136.08, 190.08], ["M9", 136.08, 194.08],
]
sources.VSS = [
  ["M9", 11.08, 3.08], ["M9", 11.08, 7.08], ["M9", 11.08, 11.08], ["M9", 11.08, 15.08], ["M9", 11.08, 19.08],
  ["M9", 11.08, 53.08], ["M9", 11.08, 57.08], ["M9", 11.08, 61.08], ["M9", 11.08, 65.08], ["M9", 11.08, 69.08],
  ["M9", 11.08, 103.08], ["M9", 11.08, 107.08], ["M9", 11.08, 111.08], ["M9", 11.08, 115.08], ["M9", 11.08, 119.08],
  ["M9", 11.08, 153.08], ["M9", 11.08, 157.08], ["M9", 11.08, 161.08], ["M9", 11.08, 165.08], ["M9", 11.08, 169.08],
  ["M9", 11.08, 203.08], ["M9", 11.08, 207.08], ["M9", 11.08, 211.08], ["M9", 11.08, 215.08],
  ["M9", 61.08, 3.08], ["M9", 61.08, 7.08], ["M9", 61.08, 11.08], ["M9", 61.08, 15.08], ["M9", 61.08, 19.08],
  ["M9", 61.08, 53.08], ["M9", 61.08, 57.08], ["M9", 61.08, 61.08], ["M9", 61.08, 65.08], ["M9", 61.08, 69.08],
  ["M9", 61.08, 103.08], ["M9", 61.08, 107.08], ["M9", 61.08, 111.08], ["M9", 61.08, 115.08], ["M9", 61.08, 119.08],
  ["M9", 61.08, 153.08], ["M9", 61.08, 157.08], ["M9", 61.08, 161.08], ["M9", 61.08, 165.08], ["M9", 61.08, 169.08],
  ["M9", 61.08, 203.08], ["M9", 61.08, 207.08], ["M9", 61.08, 211.08], ["M9", 61.08, 215.08],
  ["M9", 111.08, 3.08], ["M9", 111.08, 7.08], ["M9", 111.08, 11.08], ["M9", 111.08, 15.08], ["M9", 111.08, 19.08],
  ["M9", 111.08, 53.08], ["M9", 111.08, 57.08], ["M9", 111.08, 61.08], ["M9", 111.08, 65.08], ["M9", 111.08, 69.08],
  ["M9", 111.08, 103.08], ["M9", 111.08, 107.08], ["M9", 111.08, 111.08], ["M9", 111.08, 115.08], ["M9", 111.08, 119.08],
  ["M9", 111.08, 153.08], ["M9", 111.08, 157.08], ["M9", 111.08, 161.08], ["M9", 111.08, 165.08], ["M9", 111.08, 169.08],
  ["M9", 111.08, 203.08], ["M9", 111.08, 207.08], ["M9", 111.08, 211.08], ["M9", 111.08, 215.08],
  ["M9", 161.08, 3.08], ["M9", 161.08, 7.08], ["M9", 161.08, 11.08], ["M9", 161.08, 15.08], ["M9", 161.08, 19.08],
  ["M9", 161.08, 53.08], ["M9", 161.08, 57.08], ["M9", 161.08, 61.08], ["M9", 161.08, 65.08], ["M9", 161.08, 69.08],
  ["M9", 161.08, 103.08], ["M9", 161.08, 107.08], ["M9", 161.08, 111.08], ["M9", 161.08, 115.08], ["M9", 161.08, 119.08],
  ["M9", 161.08, 153.08], ["M9", 161.08, 157.08], ["M9", 161.08, 161.08], ["M9", 161.08, 165.08], ["M9", 161.08, 169.08],
  ["M9", 161.08, 203.08], ["M9", 161.08, 207.08], ["M9", 161.08, 211.08], ["M9", 161.08, 215.08],
]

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

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.meta"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters its two-flop synchronizer in the core clock domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.meta"]
modes = ["func"]
reason = "the ring reset pin is asynchronous and enters its two-flop synchronizer in the ring clock domain"

# Handshake, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.ring_reset"]
to = ["u_ring_bridge.u_req_sync.meta", "u_ring_bridge.u_ring_reset_sync.meta"]
reason = "the ring node's request and its reset reach the core through two-flop synchronizers"

# Handshake, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ack", "u_ring_bridge.core_idle", "u_ring_bridge.core_reset"]
to = ["u_ring_node.u_ack_sync.meta", "u_ring_node.u_idle_sync.meta", "u_ring_node.u_core_reset_sync.meta"]
reason = "the acknowledge, the core's idle flag and the core's reset reach the ring node through two-flop synchronizers"

# Request bus, ring to core
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.gen_slice[*].value"]
to = ["u_ring_bridge.acc_write", "u_ring_bridge.acc_addr", "u_ring_bridge.acc_wdata"]
reason = "write flag, address and write data stay still while the request is open, and the core takes them when the synchronized request starts an access"

# Acknowledge bus, core to ring
[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.acc_wdata", "u_ring_bridge.ack_error"]
to = ["u_ring_node.gen_slice[*].value", "u_ring_node.error"]
reason = "read data and error stay still while the acknowledge is high, and the ring node takes them when it sees the synchronized acknowledge"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan chain that holds the ring clock flops passes on to core clock flops through a lockup latch, added with the chains"

# Lanes not built
# NUM_LANES is 4, so lanes 2, 3, 6 and 7 are absent while the ports stay full width.
[[allow]]
what = "unread_input"
names = [
  "ddc_sample[48]", "ddc_sample[49]", "ddc_sample[50]", "ddc_sample[51]", "ddc_sample[52]", "ddc_sample[53]",
  "ddc_sample[54]", "ddc_sample[55]", "ddc_sample[56]", "ddc_sample[57]", "ddc_sample[58]", "ddc_sample[59]",
  "ddc_sample[60]", "ddc_sample[61]", "ddc_sample[62]", "ddc_sample[63]", "ddc_sample[64]", "ddc_sample[65]",
  "ddc_sample[66]", "ddc_sample[67]", "ddc_sample[68]", "ddc_sample[69]", "ddc_sample[70]", "ddc_sample[71]",
  "ddc_sample[72]", "ddc_sample[73]", "ddc_sample[74]", "ddc_sample[75]", "ddc_sample[76]", "ddc_sample[77]",
  "ddc_sample[78]", "ddc_sample[79]", "ddc_sample[80]", "ddc_sample[81]", "ddc_sample[82]", "ddc_sample[83]",
  "ddc_sample[84]", "ddc_sample[85]", "ddc_sample[86]", "ddc_sample[87]", "ddc_sample[88]", "ddc_sample[89]",
  "ddc_sample[90]", "ddc_sample[91]", "ddc_sample[92]", "ddc_sample[93]", "ddc_sample[94]", "ddc_sample[95]",
  "ddc_sample[144]", "ddc_sample[145]", "ddc_sample[146]", "ddc_sample[147]", "ddc_sample[148]", "ddc_sample[149]",
  "ddc_sample[150]", "ddc_sample[151]", "ddc_sample[152]", "ddc_sample[153]", "ddc_sample[154]", "ddc_sample[155]",
  "ddc_sample[156]", "ddc_sample[157]", "ddc_sample[158]", "ddc_sample[159]", "ddc_sample[160]", "ddc_sample[161]",
  "ddc_sample[162]", "ddc_sample[163]", "ddc_sample[164]", "ddc_sample[165]", "ddc_sample[166]", "ddc_sample[167]",
  "ddc_sample[168]", "ddc_sample[169]", "ddc_sample[170]", "ddc_sample[171]", "ddc_sample[172]", "ddc_sample[173]",
  "ddc_sample[174]", "ddc_sample[175]", "ddc_sample[176]", "ddc_sample[177]", "ddc_sample[178]", "ddc_sample[179]",
  "ddc_sample[180]", "ddc_sample[181]", "ddc_sample[182]", "ddc_sample[183]", "ddc_sample[184]", "ddc_sample[185]",
  "ddc_sample[186]", "ddc_sample[187]", "ddc_sample[188]", "ddc_sample[189]", "ddc_sample[190]", "ddc_sample[191]",
  "ddc_strobe[2]", "ddc_strobe[3]", "ddc_strobe[6]", "ddc_strobe[7]",
]
reason = "samples and strobes of lanes 2, 3, 6 and 7, which are not built at four lanes"

[[allow]]
what = "constant_output"
names = ["nbr_result_out[2]", "nbr_result_out[3]", "nbr_result_out[6]", "nbr_result_out[7]"]
reason = "results of lanes 2, 3, 6 and 7, which are not built at four lanes and read as 0"

# Coverage
[[coverage.exclude]]
module = "ring_node"
text = ["default: begin"]
reason = "the access state is reset to ACCESS_IDLE and loaded only with the six codes of access_t, so the codes 6 and 7 that reach the default never occur"
