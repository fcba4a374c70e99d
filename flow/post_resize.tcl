# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. Weak drivers left by the port and fan-out buffering
# are sized here, before legalization, so that the placed timing shows the logic and not the buffering. Pins
# are not swapped and no logic is rebuilt, which keeps the netlist's form for the equivalence check.
repair_timing -setup -skip_last_gasp -skip_pin_swap
