set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first Vt read gives the flops and clock buffers, and the SRAMs come last because the first file sets the units.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
foreach macro $macros {
    read_liberty $library_dir/$macro.lib
}

# SYNTH_SETTINGS, where set, are commands that run before the design is read (the 1,228.8 MHz grade's aim).
if {[info exists ::env(SYNTH_SETTINGS)] && $::env(SYNTH_SETTINGS) ne ""} {
    eval $::env(SYNTH_SETTINGS)
}
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers are kept as written so that the RTL sign-off check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set options [list -top $top]
foreach macro $macros {
    lappend options -blackbox $macro
}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend options -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
    lappend options -define $define
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTH_OPTIONS, where set, are further options of synthesize (the 1,228.8 MHz grade's effort).
synthesize {*}[expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]

report_results
report_checks -path_count 10 > $reports/paths.rpt
report_estimate -path_count 4 > $reports/estimate.rpt
report_cell_usage -flat > $reports/cells.rpt
report_design_area
write_netlist -flat $netlist
