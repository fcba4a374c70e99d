include = ["signoff/matlock_nce_lanes3.limits.toml", "signoff/matlock_nce_common.toml"]
name = "matlock_nce_lanes3"
design = "build/lanes3/design.json"
patience = 3

# The three-lane derivative of revision 0x02 (release 3.0): the patched sources of make lanes3-sources, with LANES = 3
# as the top's default, and the derivative's own layout in build/lanes3.
[files]
synth = "build/lanes3/flow/results/1_synth.v"
def = "build/lanes3/flow/results/6_final.def"
gds = "build/lanes3/flow/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "qualified"
from = ["u_regs.request_data", "u_regs.request_write", "u_regs.request_index", "u_regs.request_kind"]
reason = "register request fields are held on hclk from the request toggle until the acknowledge returns, and read on clk only when the synchronized request toggle differs from the last one seen; the BUNDLES clear of revision 0x02 takes request_write and request_kind into the bundle counter and the result gate's enable under the same arrival pulse"

# GOALS
# Setup at SS and hold at FF, over both modes, keep the margin of the releases' targets.
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
