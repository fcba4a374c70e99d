kind = "block"
kit = "asap7"
cells = 100000                       # twice the 50,000-cell estimate

# The 1,228.8 MHz speed grade (ten times the 122.88 Msps sample rate) of the
# same block: the outline, pins, lanes, ports and modes of the 1,105.92 MHz
# part, with the core clock at 813.8 ps and the SRAMs' power scaled with it.

[limits]
ir_drop_pct = 3                      # per rail, at the SRAM power below

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 for power

[power.macro_mw]
fakeram_256x128 = 5.56               # 5 mW at 1,105.92 MHz, scaled by 10/9
fakeram_256x64 = 3.34                # 3 mW at 1,105.92 MHz, scaled by 10/9
fakeram7_256x32 = 3.34

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138                   # 1,228.8 MHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                      # 400 MHz fabric clock
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORT BUDGETS
# The neighbours' delays stay in nanoseconds at the faster clock.
[[timing.port]]
name = ["smp_*", "chn_*"]
modes = ["func"]
input_ns = [0.0, 0.320]              # the channel estimator abuts
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["llr_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.450]              # the detector is across the modem
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]              # test ports, and every port in shift mode
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_elements_per_us"     # steady-state throughput of the workload run, 2 lanes x 1,228.8 MHz / 8
min = 307.0

[[goal]]
figure = "bench_min_elements_per_us" # every run that offers full rate, LLRs last included
min = 307.0

[[goal]]
figure = "bench_latency_cycles"      # last input of a bundle to its first result beat
max = 40

[[goal]]
figure = "bench_max_latency_cycles"  # worst bundle without backpressure, over every run that prints it
max = 40

[[goal]]
figure = "die_area_um2"              # the outline of the 1,105.92 MHz part, 152.80 x 190.50 um
max = 29400
