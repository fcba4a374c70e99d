set block [ord::get_db_block]

# SPARE FLOPS AND GATES
# They stay free until the tree stands, because the tree builder stops at a dont_touch flop. From here on they are
# held like the rest of the spares.
set held 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_g[0-9]+_(dff[01]|icg)$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
if {!$held} {
    error "post cts: no spare flop found"
}
puts "post cts: $held spare flops and clock gates held"

# SRAM CLOCK PINS
# Each SRAM goes back on the tree below its own clock gate, as a sibling of the register leaf nearest to its clock
# pin: a buffer of the leaf driver's size, beside the pin, takes the leaf driver's input. The SRAM is then clocked
# with the registers that feed it, and no leaf carries the pin and its wire, which had raised leaf slew to 54 ps
# at TT against a limit of 60.
proc clock_leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set input [[$pin getMTerm] getName]
            set output [$inst findITerm Y]
            if {[string match spare_* [$inst getName]]} {
                continue
            }
            if {$input eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
                incr registers
            } elseif {$input eq "A" && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

set micron [$block getDbUnitsPerMicron]
dict for {name root_name} $::sram_clocks {
    set inst [$block findInst $name]
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
        error "post cts: clock net $root_name of $name is gone"
    }
    set pin [$inst findITerm clk]
    set location [$pin getAvgXY]
    set leaf_driver ""
    set best_distance 0
    foreach net [clock_leaf_nets $root] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set place [$driver getAvgXY]
            set distance [expr {abs([lindex $place 1] - [lindex $location 1]) + abs([lindex $place 2] - [lindex $location 2])}]
            if {$leaf_driver eq "" || $distance < $best_distance} {
                set leaf_driver [$driver getInst]
                set best_distance $distance
            }
        }
    }
    if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
        error "post cts: no buffered register leaf below $root_name for $name"
    }

    # The buffer stands 3 um out from the pin's edge of the macro, past the halo.
    set box [$inst getBBox]
    set side [expr {[lindex $location 1] < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set x [expr {double([lindex $location 1]) / $micron + 3.0 * $side}]
    set y [expr {double([lindex $location 2]) / $micron}]
    $pin connect [[$leaf_driver findITerm A] getNet]
    insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -load_pins [get_pins $name/clk] \
        -location [list $x $y] -buffer_name sram_clock_buffer -net_name sram_clock]
    puts [format "post cts: %s clocked beside %s, %.1f um from the pin" $name [$leaf_driver getName] \
        [expr {double($best_distance) / $micron}]]
}

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which the SDC reads from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)scan_enable.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Hold is repaired once, on the global routes, whose estimate lies nearer sign-off.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)report.tcl
report_stage 4_cts
