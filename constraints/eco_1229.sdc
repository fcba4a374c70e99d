# Synthesis of the donor of the 1,228.8 MHz grade's netlist ECO (grade.mk): the grade's constraints, and the stream
# ports' paths to the three ready registers held to their real budget. Synthesis only: the layout reads the grade's
# constraints.
source constraints/matlock_nce_1229.sdc

if {[info exists clock_tree_built] && $clock_tree_built} {
    error "eco_1229.sdc holds synthesis constraints, and no layout after the clock tree reads it"
}

# THE READY REGISTERS
# The ready registers sit on the ingress gate's shallow subtree, some 40 ps before the registers' mean clock arrival
# from which the port budgets count once the tree is built (run 033: 227 ps against 267 ps). Synthesis times them
# from the ideal edge, so it would take the stream ports' paths to them as 40 ps longer than they are, and the
# mended admission logic took the valids through nine gates. The paths from the stream ports and res_ready to the
# ready registers are held to the period less that lead; the exception only tightens them.
set_max_delay [expr {$func_core_period - 40}] \
    -from [get_ports {smp_valid smp_last chn_valid chn_last llr_valid llr_last res_ready}] \
    -to [get_pins {u_ingress.u_smp_skid.in_ready*/D u_ingress.u_chn_skid.in_ready*/D u_ingress.u_llr_skid.in_ready*/D}]
