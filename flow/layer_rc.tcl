source $::env(PLATFORM_DIR)/setRC.tcl

# SIGNAL WIRES
# The platform's values give 40% more resistance and 25% more capacitance per micron than sign-off's extraction of
# this block's routed layout. On the layout of release 1.0 the clock tree stage then read setup 25 ps and global
# route 13 ps below sign-off, on average over sign-off's worst 2,000 ends, and the repairs paid for the difference in
# cells. These values are fits of resistance (kohm/um) and capacitance (fF/um) to that extraction (run 006), for each
# routing layer and for the signal wire as a whole.
foreach {layer resistance capacitance} {M2 2.98e-2 1.47e-1 M3 3.13e-2 1.36e-1 M4 1.80e-2 1.36e-1 M5 1.90e-2 1.42e-1
                                        M6 1.19e-2 1.34e-1 M7 1.25e-2 1.37e-1} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance 2.31e-2 -capacitance 1.39e-1

# The platform gives the top mesh no resistance, which stops the power grid analysis (PSM-0021). These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform's clock wire value is M1's. The tree is routed on M4 and above, so it is estimated as M5.
set_wire_rc -clock -layer M5
