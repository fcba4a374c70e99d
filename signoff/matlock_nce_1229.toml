include = ["signoff/matlock_nce_1229.limits.toml", "signoff/matlock_nce_common.toml"]
name = "matlock_nce_1229"
design = "build/grade/design.json"
patience = 3

# The 1,228.8 MHz grade of revision 0x02 (release 2.0): the patched sources of make grade-sources, whose bench runs
# take the grade's clock period, and the grade's own layout in build/grade.
[files]
synth = "build/grade/flow/results/1_synth.v"
def = "build/grade/flow/results/6_final.def"
gds = "build/grade/flow/results/6_final.gds"

# FROZEN
# A drop-in for the 1,105.92 MHz part: the chip swaps one macro for the other with no change to its floorplan or
# wiring, so the boundary is held to the final layout of release 1.2, which make signoff builds first.
[frozen]
start = "build/flow/results/6_final.def"
keep = [
    "ports",            # the block's boundary and its timing views keep their pins
    "pins",             # pin shapes, on which the chip's wires land
    "pin_order",        # each pin on its edge and in its place in the order that the chip's floorplan follows
    "outline",          # the die and core of 1.2, which the chip has reserved
]
reason = "speed grade of the same block, laid out anew inside the outline and pins of release 1.2"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1229.sdc"]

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
