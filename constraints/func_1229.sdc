# Functional mode of the 1,228.8 MHz grade: the functional constraints with the core clock at 813.8 ps. Shift mode
# is the same for both grades (constraints/shift.sdc).
set func_core_period 813.8
source constraints/func.sdc
