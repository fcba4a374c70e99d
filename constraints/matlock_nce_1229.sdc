# The 1,228.8 MHz grade: the constraints of the 1,105.92 MHz part with the core clock at 813.8 ps, ten times the
# 122.88 Msps sample rate. Port budgets stay in picoseconds, since the neighbours' delays do not shrink.
set func_core_period 813.8
source constraints/matlock_nce.sdc
