# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

set constraint_mode func
source constraints/matlock_nce.sdc
