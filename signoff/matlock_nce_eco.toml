include = ["signoff/matlock_nce.limits.toml", "signoff/matlock_nce_common.toml"]
name = "matlock_nce-eco"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/flow/results/1_synth.v"
def = "build/eco/flow/results/6_final.def"
gds = "build/eco/flow/results/6_final.gds"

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
# Setup at SS and hold at FF, over both modes, keep the margin of 1.2's targets.
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
