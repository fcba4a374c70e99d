set_thread_count $env(POWER_THREADS)

# DESIGN
foreach liberty $env(POWER_LIBERTY) {
    read_liberty $liberty
}
read_db $env(POWER_ODB)
set clock_tree_built 1
read_sdc $env(POWER_SDC)
read_spef $env(POWER_SPEF)
read_vcd -scope $env(POWER_SCOPE) $env(POWER_VCD)

# SPARE CELLS
# The spares and their ties, then the spare flops alone, whose clock pins toggle while their unit's gate is open
set spares [get_cells spare_*]
set flops [get_cells spare_*_dff*]
if {[llength $spares] == 0 || [llength $flops] == 0} {
    error "spare power: no spare cells in $env(POWER_ODB)"
}
puts "spare power: $env(POWER_VCD), [llength $spares] spare and tie cells, [llength $flops] spare flops"
foreach {label cells pattern} [list spares $spares spare_* flops $flops spare_*_dff*] {
    lassign {0 0 0 0} internal switching leakage rows
    set listing [file rootname $env(POWER_VCD)].spares_$label.txt
    tee -quiet -file $listing [list report_power -instances $pattern -digits 6]
    set channel [open $listing]
    set table [read $channel]
    close $channel
    foreach line [split $table \n] {
        if {[regexp {^\s*([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+(\S+)$} $line -> a b c d name]} {
            set internal [expr {$internal + $a}]
            set switching [expr {$switching + $b}]
            set leakage [expr {$leakage + $c}]
            incr rows
        }
    }
    if {$rows != [llength $cells]} {
        error "spare power: $rows rows read for [llength $cells] $label"
    }
    puts [format "spare power: %s internal %.4f switching %.4f leakage %.4f total %.4f mW" $label \
              [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
              [expr {1e3 * ($internal + $switching + $leakage)}]]
}
