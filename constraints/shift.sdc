# The tester holds test mode through scan shift.
set_case_analysis 1 [get_ports test_mode]
# The scan enable stays high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

set constraint_mode shift
source constraints/matlock_nce.sdc
