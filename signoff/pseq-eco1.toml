# ECO 1 on release 1.1: a lane's result is 1 at or above its threshold
# The patched copy of the frozen sources and the ECO's databases lie in the
# ECO's build folder; release 1.1's final database is the frozen start.
include = ["signoff/pseq.limits.toml", "signoff/pseq.common.toml"]
design = "$eco/src/design.json"

[vars]
build = "build/pseq"
eco = "build/pseq-eco1"
stage = "final"

[files]
synth = "$eco/synth/pseq.v"
odb = "$eco/$stage/pseq.odb"
gds = "$eco/final/pseq.gds"

# Frozen items
# The old compare gates of the four built lanes are swept once their result
# registers read the new cones.
[frozen]
start = "$build/final/pseq.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the compare gates that only drove the lanes' result registers are removed with the change"
except = [
# Removed cells: written by eco/frozen_except.py from the ECO's changes.json
  "gen_lane[*].u_lane._4883_", "gen_lane[*].u_lane._4884_", "gen_lane[*].u_lane._4885_", "gen_lane[*].u_lane._4886_",
  "gen_lane[*].u_lane._4887_", "gen_lane[*].u_lane._4888_", "gen_lane[*].u_lane._4889_", "gen_lane[*].u_lane._4890_",
  "gen_lane[*].u_lane._4891_", "gen_lane[*].u_lane._4892_", "gen_lane[*].u_lane._4893_", "gen_lane[*].u_lane._4894_",
  "gen_lane[*].u_lane._4895_", "gen_lane[*].u_lane._4896_", "gen_lane[*].u_lane._4897_", "gen_lane[*].u_lane._4898_",
  "gen_lane[*].u_lane._4899_", "gen_lane[*].u_lane._4900_", "gen_lane[*].u_lane._4901_", "gen_lane[*].u_lane._4902_",
  "gen_lane[*].u_lane._4903_", "gen_lane[*].u_lane._4904_", "gen_lane[*].u_lane._4905_", "gen_lane[*].u_lane._4906_",
  "gen_lane[*].u_lane._4907_", "gen_lane[*].u_lane._4908_", "gen_lane[*].u_lane._4909_", "gen_lane[*].u_lane._4910_",
  "gen_lane[*].u_lane._4911_", "gen_lane[*].u_lane._4912_", "gen_lane[*].u_lane._4913_", "gen_lane[*].u_lane._4914_",
  "gen_lane[*].u_lane._4915_", "gen_lane[*].u_lane._4916_", "gen_lane[*].u_lane._4917_", "gen_lane[*].u_lane._4918_",
  "gen_lane[*].u_lane._4919_", "gen_lane[*].u_lane._4920_", "gen_lane[*].u_lane._4921_", "gen_lane[*].u_lane._4922_",
  "gen_lane[*].u_lane._4923_", "gen_lane[*].u_lane._4924_", "gen_lane[*].u_lane._4925_", "gen_lane[*].u_lane._4926_",
  "gen_lane[*].u_lane._4927_", "gen_lane[*].u_lane._4928_", "gen_lane[*].u_lane._4929_", "gen_lane[*].u_lane._4930_",
  "gen_lane[*].u_lane._4931_", "gen_lane[*].u_lane._4932_", "gen_lane[*].u_lane._4933_", "gen_lane[*].u_lane._4934_",
  "gen_lane[*].u_lane._4935_", "gen_lane[*].u_lane._4936_", "gen_lane[*].u_lane._4937_", "gen_lane[*].u_lane._4938_",
  "gen_lane[*].u_lane._4939_", "gen_lane[*].u_lane._4940_", "gen_lane[*].u_lane._4941_", "gen_lane[*].u_lane._4942_",
  "gen_lane[*].u_lane._4943_", "gen_lane[*].u_lane._4944_", "gen_lane[*].u_lane._4945_", "gen_lane[*].u_lane._4946_",
  "gen_lane[*].u_lane._4947_", "gen_lane[*].u_lane._4948_", "gen_lane[*].u_lane._4949_", "gen_lane[*].u_lane._4950_",
  "gen_lane[*].u_lane._4951_", "gen_lane[*].u_lane._4952_", "gen_lane[*].u_lane._4953_", "gen_lane[*].u_lane._4954_",
  "gen_lane[*].u_lane._4955_", "gen_lane[*].u_lane._4956_", "gen_lane[*].u_lane._4957_", "gen_lane[*].u_lane._4958_",
  "gen_lane[*].u_lane._4959_", "gen_lane[*].u_lane._4960_", "gen_lane[*].u_lane._4961_", "gen_lane[*].u_lane._4962_",
  "gen_lane[*].u_lane._4963_", "gen_lane[*].u_lane._4964_", "gen_lane[*].u_lane._4965_", "gen_lane[*].u_lane._4966_",
  "gen_lane[*].u_lane._4967_", "gen_lane[*].u_lane._4968_", "gen_lane[*].u_lane._4969_", "gen_lane[*].u_lane._4970_",
  "gen_lane[*].u_lane._4971_", "gen_lane[*].u_lane._4972_", "gen_lane[*].u_lane._4973_", "gen_lane[*].u_lane._4974_",
  "gen_lane[*].u_lane._4975_", "gen_lane[*].u_lane._4976_", "gen_lane[*].u_lane._4977_", "gen_lane[*].u_lane._4978_",
  "gen_lane[*].u_lane._4979_", "gen_lane[*].u_lane._4980_", "gen_lane[*].u_lane._4981_", "gen_lane[*].u_lane._4982_",
  "gen_lane[*].u_lane._4983_", "gen_lane[*].u_lane._4984_", "gen_lane[*].u_lane._4985_",
# End of the removed cells
]

# Size of the ECO
# Derived in the ECO's document from the patch: 151 cone cells a lane for
# four lanes, 103 old compare gates a lane, and the nets whose pins change.
[[goal]]
figure = "cells_added"
max = 640

[[goal]]
figure = "cells_removed"
max = 412

[[goal]]
figure = "nets_rerouted"
max = 2000
