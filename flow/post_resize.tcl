# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. Weak drivers left by the port and fan-out buffering
# are sized here, before legalization, so that the placed timing shows the logic and not the buffering.
repair_timing -setup -skip_last_gasp
