# The floorplan step repairs timing before any stage has read the list of barred cells, and would move flops off
# LVT. The list is set here first.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)scan_enable.tcl

# REVISION CELLS
# Each bit of the revision field has a tie-high, a tie-low and a buffer from the RTL, and a metal change moves the
# buffer's input from one tie to the other. Without a hold, the floorplan step takes the buffers out and ties the
# read logic straight to the used tie, so the cells and the nets of their tie outputs are held from here on.
set revision_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_regs\.g_revision\\\[[0-7]\\\]\.u_bit\.u_(tie_hi|tie_lo|drive)$} [$inst getName] -> kind]} {
        continue
    }
    $inst setDoNotTouch 1
    if {$kind ne "drive"} {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                [$pin getNet] setDoNotTouch 1
            }
        }
    }
    incr revision_cells
}
if {$revision_cells != 24} {
    error "pre floorplan: $revision_cells revision cells, not 24"
}
