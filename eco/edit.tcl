# Metal-only edit of the 1.2 final database: each row of the patch list moves one pin to its new net.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

proc find_instance {block name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no instance $name"
}

# PATCH LIST
set rows {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5} {
        error "eco: patch line has [llength $fields] fields, not 5: $line"
    }
    lappend rows $fields
}
close $patch

# Cells stay where they are and keep their masters, so the size of each is checked before and after.
set cells_before [llength [$block getInsts]]

# EDIT
# A pin must be on the net that the patch list gives as its old one, so that the list fits only the 1.2 layout.
set changed [dict create]
set created 0
foreach row $rows {
    lassign $row name pin net_name was role
    set inst [find_instance $block $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old_name ne $was} {
        error "eco: $name/$pin is on $old_name, not on $was"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "eco: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        incr created
    }
    # Spares, their ties and the revision cells are dont_touch, which also bars a change of their pins.
    set held {}
    foreach object [list $inst $net $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    if {$old ne "NULL"} {
        dict set changed $old_name 1
    }
    dict set changed $net_name 1
}

# The patch leaves every spare that it uses with no input on its tie and with a load on its output.
foreach row $rows {
    set inst [find_instance $block [lindex $row 0]]
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 1
}

if {[llength [$block getInsts]] != $cells_before} {
    error "eco: cell count changed from $cells_before to [llength [$block getInsts]]"
}

# WIRES
# Every net whose pins changed loses its wires and is routed again on M1 to M5, so a net with wires or vias above M5
# would change the masks from V5 up and is refused. No other wire is touched.
set nets [lsort [dict keys $changed]]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net_name $nets {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > 5} {
            error "eco: net $net_name has wires on [$layer getName], above M5"
        }
    }
    odb::dbWire_destroy $wire
}

set out [open $::env(ECO_NETS) w]
puts $out [join $nets \n]
close $out
puts "eco: [llength $rows] pins moved, $created nets created, [llength $nets] nets to route"

# DEF carries no dont_touch, so the list goes to the session that reads the routed DEF back.
set out [open $::env(ECO_DONT_TOUCH) w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $out "instance\t[$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $out "net\t[$net getName]"
    }
}
close $out

write_def $::env(ECO_EDIT_DEF)
