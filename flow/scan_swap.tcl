# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same size and Vt, with SE on scan_en. SI stays open until the chains are
# stitched after global placement. Flops with an asynchronous reset have no scan twin and stay as they are.
set block [ord::get_db_block]
set database [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $plain -> size vt]} {
        continue
    }
    set scan_master [$database findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin for $plain"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        incr plain_left
    }
}
if {$plain_left} {
    error "scan swap: $plain_left DFFHQN flops were not swapped"
}
puts "scan swap: $swapped flops now SDFH"
