# SCAN ENABLE
# scan_en switches only in shift mode, where sign-off times it against the 10 ns tester clock after a 4 ns input
# budget, and func mode holds it low. The flow's SDC leaves it free at the core clock, so that shift paths get hold
# repair, and the setup repair then built its tree for 904 ps from SLVT cells. The layout bounds it at 3 ns, half
# of what shift leaves it. Sign-off's shift mode times the tree as built.
set_max_delay 3000 -from [get_ports scan_en]
