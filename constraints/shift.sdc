# The tester holds test mode through scan shift.
set_case_analysis 1 [get_ports test_mode]
# The scan enable stays high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n high through scan shift. With scan_en high every scan flop takes its scan input, so only the
# unscanned synchronizers could see the reset.
set_case_analysis 1 [get_ports rst_n]
# The tester holds hresetn high through scan shift. It reaches only functional inputs of scan flops, which scan_en
# deselects, and the unscanned core synchronizer.
set_case_analysis 1 [get_ports hresetn]

set constraint_mode shift
source constraints/matlock_nce.sdc
