# MODE
if {![info exists constraint_mode]} {
    set constraint_mode func
}
set shift [expr {$constraint_mode eq "shift"}]
set test_share 0.4

# CORE CLOCK
# 904 ps is the 1,105.92 MHz part. A speed grade's constraints set func_core_period before they read this file.
if {![info exists func_core_period]} {
    set func_core_period 904
}
set core_period [expr {$shift ? 10000 : $func_core_period}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
set fabric_period [expr {$shift ? 10000 : 2500}]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical timing view, so their delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# SAMPLES AND CHANNEL
set stream_inputs [get_ports {smp_valid smp_data[*] smp_last chn_valid chn_data[*] chn_last}]
set_input_delay {*}$core -max [expr {$shift ? $test_share * $core_period : 320}] $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set stream_outputs [get_ports {smp_ready chn_ready}]
set_output_delay {*}$core -max [expr {$shift ? $test_share * $core_period : 410}] $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# LLRS
set llr_inputs [get_ports {llr_valid llr_data[*] llr_mod[*] llr_last}]
set_input_delay {*}$core -max [expr {$shift ? $test_share * $core_period : 450}] $llr_inputs
set_input_delay {*}$core -min 0 $llr_inputs
set_output_delay {*}$core -max [expr {$shift ? $test_share * $core_period : 410}] [get_ports llr_ready]
set_output_delay {*}$core -min 0 [get_ports llr_ready]

# RESULTS
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core -max [expr {$shift ? $test_share * $core_period : 410}] $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max [expr {$shift ? $test_share * $core_period : 450}] [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# AHB
set ahb_budget [expr {$shift ? $test_share * $fabric_period : 1250}]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# TEST
set test_inputs [get_ports {test_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max [expr {$test_share * $core_period}] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
# scan_en also drives the SE pins of the hclk flops and the AHB slave's clock gate. In func, where the flow repairs
# hold, a launch on hclk within the same test budget gives them the hold check that the cut from clk to hclk takes
# from the launch on clk. Shift narrows that cut to registers and times them from the launch on clk.
if {!$shift} {
    set_input_delay {*}$fabric -max [expr {$test_share * $fabric_period}] -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
}
# Chain 0 starts on the hclk flops.
set_input_delay {*}$fabric -max [expr {$test_share * $fabric_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max [expr {$test_share * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# RESETS
set reset_budget [expr {$test_share * $core_period}]
set_input_delay {*}$core -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# rst_n and hresetn are held by case analysis in shift, so their exceptions apply in func only.
if {!$shift} {
    # rst_n is asserted without a clock and released through a reset synchronizer in each domain, so in both it is bounded like a crossing, one core period past its budget.
    set_max_delay [expr {$reset_budget + $core_period}] -ignore_clock_latency -from [get_ports rst_n]
    # The synchronizers take rst_n at any time, so no hold check applies to it in either domain.
    set_false_path -hold -from [get_ports rst_n]
    # hresetn reaches the core domain through a reset synchronizer, so there it is bounded like a crossing, one core period past its AHB budget.
    set_max_delay [expr {$ahb_budget + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
    # The core synchronizer takes hresetn at any time, so no hold check applies to it against clk.
    set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]
}

# CROSSINGS
if {!$shift} {
    # Register and weight-table writes reach clk as held data behind a toggle that a two-flop synchronizer samples. One core period keeps the held data settled before the toggle is seen.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    # The clocks are asynchronous, so the held data needs no hold check against clk.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    # Status returns to hclk the same way, as held data behind a synchronized toggle.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    # The clocks are asynchronous, so the held status needs no hold check against hclk.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
} else {
    # In shift and capture both clock pins carry the tester clock, so clk and hclk share one waveform and every path
    # between them is timed for setup. The step of scan chain 0 from the lockup latch to the first clk flop keeps its
    # hold check, for which the latch gives half a period. Every other path from an hclk flop to clk is a crossing,
    # which ends on a synchronizer or on held data behind a synchronized toggle and is live only in capture. Its hold
    # is cut as in func, so the patterns mask the clk registers that it reaches (integration notes, section Scan).
    set_false_path -hold -from [all_registers -clock hclk -edge_triggered] -to [get_clocks clk]
    # Status crosses back the same way, and no chain passes from clk to hclk. The cut starts on the clk flops alone, so
    # scan_en keeps its hold check at the hclk flops and the AHB slave's clock gate.
    set_false_path -hold -from [all_registers -clock clk -edge_triggered] -to [get_clocks hclk]
}
