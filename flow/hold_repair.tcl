# HOLD REPAIR
# Hold repair may take the two RVT delay cells with the most delay for their area, which the weak-cell bar otherwise
# takes. At FF, HB4xp67 delays 41 ps where BUFx4 of the same area delays 25, at a fifth of its leakage, and HB3xp67
# delays 33 ps. Other steps would take them as small buffers, so they are freed for this step alone. The port buffers are held meanwhile, because the repair would size them
# into delay cells.
proc repair_hold {} {
    set held {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] &&
                ![regexp {^(spare_|u_regs\.g_revision)} [$inst getName]]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
    }
    unset_dont_use $::env(HOLD_BUFFER_CELLS)
    repair_timing_helper -hold
    set_dont_use $::env(HOLD_BUFFER_CELLS)
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    puts "hold repair: [llength $held] port buffers held"
}
