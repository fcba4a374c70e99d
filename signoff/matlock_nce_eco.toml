include = ["signoff/matlock_nce.limits.toml", "signoff/matlock_nce_common.toml"]
name = "matlock_nce-eco"
design = "build/eco/design.json"
patience = 3

# The distinct nets of eco/patch.tsv, those that pins move onto and those that they leave. make counts them and gives
# the count with -D patch_nets=N. The default matches no layout, so a run without it fails the goal on rerouted nets.
[vars]
patch_nets = "-1"

# files.synth is the synthesis of the patched RTL with the operator choices of the 1.2 build (make eco-synth), so that
# its multipliers and adders are those that the ECO netlist keeps from 1.2.
[files]
synth = "build/eco/flow/results/1_synth.v"
def = "build/eco/flow/results/6_final.def"
gds = "build/eco/flow/results/6_final.gds"

# FROZEN
# The ECO changes connections and function, so logic and netlist are not kept. The equiv and rtl checks prove the
# final netlist against the patched synthesis and RTL in their place.
[frozen]
start = "build/flow/results/6_final.def"
keep = [
    "base_layers",      # the front-end masks of 1.2 are reused, so every cell and fill stays as placed
    "placement",        # spare cells are connected where they stand, and no cell is added or moved
    "clock_tree",       # the clear opens the result gate through its enable pin, not through a new clock branch
    "ports",            # the block's boundary and its timing views keep their pins
    "pins",             # pin shapes, on which the chip's wires land
    "pin_order",        # each pin on its edge and in its place in the order that the chip's floorplan follows
    "outline",          # the die and core of 1.2, which the chip has reserved
]
layers = [
    "V5", "M6", "V6", "M7",     # signal wiring above the patch, and the west and east pins on M6
    "V7", "M8", "V8", "M9",     # the power mesh and the supply pins
]
reason = "metal-only ECO on release 1.2, routed on M1 to M5 and V1 to V4 alone, so that the masks from V5 up are reused"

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
# A metal-only change: no cell of 1.2 is added, removed, resized or moved, and only the patch's own nets are rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted_beyond_patch"
value = "nets_rerouted - $patch_nets"
min = 0
max = 0

# Setup at SS and hold at FF, over both modes, keep the margin of 1.2's targets.
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
