set block [ord::get_db_block]

# INGRESS PORT PATHS
# At three lanes the port valids reach the ingress gate's enable and the three ready registers with about 3 ps to
# spare at sign-off, against the 5 ps of the targets (run 032). The gate takes the LVT cell, whose enable setup is
# 16 ps shorter than the RVT cell's at SS, and the ready registers are clocked one buffer after their leaf. Paths
# from the ready registers start from the register, some 400 ps before the port valids, and keep that margin.
set gate [$block findInst u_ingress_gate.u_cell]
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
if {$gate eq "NULL" || $gate_master eq "NULL"} {
    error "post cts: no ingress gate, or no LVT gate cell"
}
$gate swapMaster $gate_master

set leaves {}
foreach stream {smp chn llr} {
    set name "u_ingress.u_${stream}_skid.in_ready\$_DFF_P_"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "post cts: no ready register $name"
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $name/CLK
}
dict for {net pins} $leaves {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pins] -buffer_name ingress_ready_clock \
        -net_name ingress_ready_clock
    puts "post cts: [llength $pins] ready registers of leaf $net one buffer later"
}

source $::env(FLOW_DIR)post_cts.tcl
