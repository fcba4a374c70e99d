include = ["signoff/matlock_nce.limits.toml", "signoff/matlock_nce_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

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
reason = "register request fields are held on hclk from the request toggle until the acknowledge returns, and read on clk only when the synchronized request toggle differs from the last one seen"
