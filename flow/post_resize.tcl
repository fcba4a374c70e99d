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

# REVISION CELLS
# The eight bits go beside the read logic that their buffers feed, four rows of two bits, with each bit's tie-high,
# buffer and tie-low side by side, so that the unused tie lies within a micron of the buffer's input. The block is
# set on legal sites clear of the fixed cells and held FIRM, so that legalization cannot part a bit's cells. It stays
# out of the rows under the north edge, which the clock tree step fills with the unit clock gates.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set bits {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.g_revision\\\[([0-7])\\\]\.u_bit\.u_(tie_hi|tie_lo|drive)$} [$inst getName] -> bit kind]} {
        dict set bits $bit $kind $inst
    }
}
set load_x 0
set load_y 0
set loads 0
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $bits $bit] || [dict size [dict get $bits $bit]] != 3} {
        error "post resize: revision bit $bit does not have its three cells"
    }
    foreach pin [[[[dict get $bits $bit drive] findITerm Y] getNet] getITerms] {
        if {[$pin isInputSignal]} {
            lassign [$pin getAvgXY] - x y
            incr load_x $x
            incr load_y $y
            incr loads
        }
    }
}
if {!$loads} {
    error "post resize: the revision buffers drive nothing"
}
set load_x [expr {$load_x / $loads}]
set load_y [expr {$load_y / $loads}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set bit_width 0
foreach kind {tie_hi drive tie_lo} {
    incr bit_width [[[dict get $bits 0 $kind] getMaster] getWidth]
}
set block_width [expr {2 * $bit_width}]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {abs([$box xMin] - $load_x) < 40 * $micron && abs([$box yMin] - $load_y) < 40 * $micron} {
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set rows_at {}
foreach row [$block getRows] {
    dict lappend rows_at [lindex [$row getOrigin] 1] $row
}
set top_limit [expr {[[$block getCoreArea] yMax] - 4 * $row_height}]

# Candidates are tried nearest first: a row to start from and a site in it
set candidates {}
foreach y [dict keys $rows_at] {
    if {abs($y + 2 * $row_height - $load_y) > 20 * $row_height || $y + 4 * $row_height > $top_limit} {
        continue
    }
    foreach row [dict get $rows_at $y] {
        lassign [$row getOrigin] row_x
        set first [expr {($load_x - $block_width / 2 - $row_x) / $site_width}]
        for {set step -150} {$step <= 150} {incr step} {
            set x [expr {$row_x + ($first + $step) * $site_width}]
            set distance [expr {abs($x + $block_width / 2 - $load_x) + abs($y + 2 * $row_height - $load_y)}]
            lappend candidates [list $distance $x $y]
        }
    }
}
set origin ""
foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - x y
    set fits 1
    for {set line 0} {$line < 4 && $fits} {incr line} {
        set row_y [expr {$y + $line * $row_height}]
        set inside 0
        if {[dict exists $rows_at $row_y]} {
            foreach row [dict get $rows_at $row_y] {
                set box [$row getBBox]
                if {$x >= [$box xMin] && $x + $block_width <= [$box xMax] && ($x - [$box xMin]) % $site_width == 0} {
                    set inside 1
                }
            }
        }
        set fits $inside
    }
    foreach box $fixed {
        lassign $box left bottom right top
        if {$left < $x + $block_width && $x < $right && $bottom < $y + 4 * $row_height && $y < $top} {
            set fits 0
        }
    }
    if {$fits} {
        set origin [list $x $y]
        break
    }
}
if {$origin eq ""} {
    error "post resize: no room for the revision cells near their read logic"
}

lassign $origin block_x block_y
for {set bit 0} {$bit < 8} {incr bit} {
    set row_y [expr {$block_y + ($bit % 4) * $row_height}]
    set x [expr {$block_x + ($bit / 4) * $bit_width}]
    set orient [[lindex [dict get $rows_at $row_y] 0] getOrient]
    foreach kind {tie_hi drive tie_lo} {
        set inst [dict get $bits $bit $kind]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
}
set offset [expr {abs($block_x + $block_width / 2 - $load_x) + abs($block_y + 2 * $row_height - $load_y)}]
puts [format "post resize: revision cells at %.2f %.2f um, %.2f um from the centre of their %d loads" \
          [expr {double($block_x) / $micron}] [expr {double($block_y) / $micron}] [expr {double($offset) / $micron}] $loads]

# SPARE CELLS
# Added after setup repair and before legalization, so that detailed placement legalizes them with the rest.
source $::env(FLOW_DIR)spares.tcl
