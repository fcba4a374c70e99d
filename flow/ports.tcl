# PORT BUFFERS
# A signal port is unbuffered when its net meets logic without a buffer between. Clock ports feed the tree, and
# ports held by a tie cell never switch, so both are left out.
proc unbuffered_ports {} {
    set block [ord::get_db_block]
    set found {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$net getSigType] ne "SIGNAL" || [$port getName] in {clk hclk}} {
            continue
        }
        set pins [$net getITerms]
        if {![llength $pins]} {
            continue
        }
        set master [[[lindex $pins 0] getInst] getMaster]
        if {[llength $pins] == 1 && [string match TIE* [$master getName]]} {
            continue
        }
        if {[llength $pins] != 1 || ![string match BUF* [$master getName]]} {
            lappend found $port
        }
    }
    return $found
}
