# PIN SIDES
# Streams come in on the west and results leave on the east. Clocks, resets, AHB and test go north.
set block [ord::get_db_block]
set west {}
set east {}
set north {}
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    if {[regexp {^(smp|chn|llr)_} $name]} {
        lappend west $name
    } elseif {[regexp {^res_} $name]} {
        lappend east $name
    } elseif {[regexp {^(clk|hclk|rst_n|hresetn|h[a-z]+|test_mode|scan_[a-z]+)(\[[0-9]+\])?$} $name]} {
        lappend north $name
    } else {
        error "pins: no side is planned for port $name"
    }
}

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:*
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"
