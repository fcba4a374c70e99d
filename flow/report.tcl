# STAGE REPORT
proc report_stage {stage} {
    set reports $::env(REPORTS_DIR)
    set summary [open $reports/${stage}_summary.rpt w]
    foreach corner $::env(CORNERS) {
        foreach {check delay} {setup max hold min} {
            set worst ""
            set total 0.0
            set failing 0
            foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                             -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
                set slack [get_property $end slack]
                set total [expr {$total + $slack}]
                incr failing
            }
            foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts $summary [format "%-6s %-5s worst %8.1f ps  tns %10.1f ps  failing %d" $corner $check $worst $total $failing]
        }
        report_checks -path_delay max -corner $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_hold_$corner.rpt
    }
    close $summary

    # CLOCKS
    file delete $reports/${stage}_clocks.rpt
    foreach corner $::env(CORNERS) {
        report_clock_latency -corner $corner -digits 1 >> $reports/${stage}_clocks.rpt
        report_clock_skew -corner $corner -digits 1 >> $reports/${stage}_clocks.rpt
    }

    # SLVT SHARE
    set cells 0
    set fastest 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        incr cells
        if {[string match *_SL $master]} {
            incr fastest
        }
    }
    set summary [open $reports/${stage}_summary.rpt a]
    puts $summary [format "SLVT cells %d of %d (%.1f%%)" $fastest $cells [expr {100.0 * $fastest / $cells}]]
    close $summary
    report_design_area >> $reports/${stage}_summary.rpt
    puts [string trim [exec cat $reports/${stage}_summary.rpt]]
}
