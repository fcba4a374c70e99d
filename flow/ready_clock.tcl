# READY REGISTERS ONE BUFFER LATER
# The port valids reach the three ready registers of the ingress with little to spare, since those registers sit on
# the ingress gate's shallow subtree and port budgets count from the registers' mean clock arrival. Each is clocked
# one BUFx2 after its leaf. Paths from the ready registers start from the register, some 400 ps before the port
# valids, and keep that margin. Sourced by the tree hooks of the three-lane derivative and the 1,228.8 MHz grade.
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
