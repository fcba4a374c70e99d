# PIN MAP
# Every signal pin keeps the box that release 1.0 gave it, so that the top's routes to the block still land. The
# map lists each pin's layer and box in database units, and the stock I/O placement is skipped.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel [open $::env(FLOW_DIR)pin_map.tsv]
set header [gets $channel]
if {![regexp {, ([0-9]+) units a micron$} $header -> units] || $units != [$block getDbUnitsPerMicron]} {
    error "pin map: the map's units do not match the design's"
}
set placed {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name layer x0 y0 x1 y1
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "pin map: the design has no port $name"
    }
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    dict set placed $name 1
}
close $channel

foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] ni {POWER GROUND} && ![dict exists $placed [$port getName]]} {
        error "pin map: port [$port getName] has no place"
    }
}
puts "pin map: [dict size $placed] pins placed"
