# SCAN ENABLE
# scan_en switches between shift and capture at the 10 ns tester clock, after a 4 ns input budget, and sign-off times
# it in shift mode. The flow's SDC leaves it free at the core clock, so that its loads get hold repair on both clocks,
# and the setup repair would then build its tree for 904 ps from SLVT cells. The layout bounds it at 3 ns, half of
# what a tester cycle leaves it.
set_max_delay 3000 -from [get_ports scan_en]
