source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the top mesh no resistance, which stops the power grid analysis (PSM-0021). These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform's clock wire value is M1's. The tree is routed on M4 and above, so it is estimated as M5.
set_wire_rc -clock -layer M5
