# PORT BUFFERS
# Timing-driven global placement and setup repair both take out port buffers, and sign-off wants one on every port
# that switches. Missing input buffers are put back, and the nets between the ports and their buffers are kept
# as they are from here on. The buffers themselves can still be sized.
source $::env(FLOW_DIR)ports.tcl
set restored 0
foreach port [unbuffered_ports] {
    if {[$port getIoType] ne "INPUT"} {
        error "post resize: output [$port getName] meets logic without a buffer"
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$port getNet] getName] -buffer_name port_buffer \
        -net_name port_net
    incr restored
}
puts "post resize: $restored input port buffers put back"
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] eq "SIGNAL" && [$port getName] ni {clk hclk}} {
        set_dont_touch [$net getName]
    }
}

# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. Weak drivers left by the port and fan-out buffering
# are sized here, before legalization, so that the placed timing shows the logic and not the buffering. Pins
# are not swapped and no logic is rebuilt, which keeps the netlist's form for the equivalence check.
repair_timing -setup -skip_last_gasp -skip_pin_swap

# SPARE CELLS
# Added after setup repair and before legalization, so that detailed placement legalizes them with the rest.
source $::env(FLOW_DIR)spares.tcl
