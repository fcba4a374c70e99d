# SCAN ENABLE
# scan_en switches between shift and capture at the 10 ns tester clock, after a 4 ns input budget, and both
# sign-off modes hold it by case analysis. The flow's SDC leaves it free at the core clock, so that shift paths get
# hold repair, and the setup repair then built its tree for 904 ps from SLVT cells. The layout bounds it at 3 ns,
# half of what a tester cycle leaves it, and the views check holds its arcs to the shift mode's budget.
set_max_delay 3000 -from [get_ports scan_en]
