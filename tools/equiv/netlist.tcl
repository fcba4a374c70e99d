read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# PHYSICAL CELLS
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_FEEDTHRU|ENDCAP|COVER)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(EQUIV_PLACED)

# SCAN OUTPUTS
# Only the functional mode is compared, so the chain ends leave the copy that the checker reads. The flow keeps
# port nets untouched after placement, so that mark is taken off first.
set removed 0
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        unset_dont_touch [[$port getNet] getName]
        odb::dbBTerm_destroy $port
        incr removed
    }
}
if {$removed == 0} {
    error "equivalence netlist: the placed design has no scan_out port"
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# MUTANT
# One AND gate of the copy becomes an OR gate of the same size and Vt, for the check's own failure test.
if {[info exists ::env(EQUIV_MUTANT)]} {
    set target ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^AND2x2_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt] && ($target eq "" || $name < [$target getName])} {
            set target $inst
            set target_vt $vt
        }
    }
    if {$target eq ""} {
        error "equivalence netlist: no AND2x2 gate to change"
    }
    $target swapMaster [[ord::get_db] findMaster OR2x2_ASAP7_75t_$target_vt]
    puts "mutant: [$target getName] is now OR2x2_ASAP7_75t_$target_vt"
    write_verilog -remove_cells $physical $::env(EQUIV_MUTANT)
}
