# The tester holds test mode through scan shift and capture.
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n high through shift and capture, and the patterns keep it at 1. With test_mode set it passes
# the synchronizers to the core's synchronous resets, so a pulse on it in capture would clear the core.
set_case_analysis 1 [get_ports rst_n]
# The tester holds hresetn high through shift and capture, and the patterns keep it at 1. It reaches the AHB slave's
# synchronous reset and the unscanned core synchronizer.
set_case_analysis 1 [get_ports hresetn]

set constraint_mode shift
source constraints/matlock_nce.sdc
