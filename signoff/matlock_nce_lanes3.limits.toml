kind = "block"
kit = "asap7"
cells = 120000                       # twice 60,000: the 50,000-cell estimate at two lanes times the 1.20 ratio
                                     # of three lanes to two at the first synthesis (74,828 and 62,252 cells)

# The three-lane derivative of the same block for a four-carrier modem: LANES = 3
# at the 1,105.92 MHz core clock, 414.7 M elements/s, in an outline of its own
# at 53% starting utilization. Clocks, modes, ports and port budgets are those
# of the two-lane part.

[limits]
ir_drop_pct = 3                      # per rail, at the SRAM power below

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 for power

[power.macro_mw]
fakeram_256x128 = 7.5                # 5 mW at two lanes, times 3/2: six accesses per 8-cycle frame instead of four
fakeram_256x64 = 4.5                 # 3 mW at two lanes, times 3/2
fakeram7_256x32 = 4.5

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.904                    # 1,105.92 MHz at SS 0.63 V 100 C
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
figure = "bench_elements_per_us"     # steady-state throughput of the workload run, 3 lanes x 1,105.92 MHz / 8
min = 414.0

[[goal]]
figure = "bench_min_elements_per_us" # every run that offers full rate, LLRs last included
min = 414.0

[[goal]]
figure = "bench_latency_cycles"      # last input of a bundle to its first result beat
max = 40

[[goal]]
figure = "bench_max_latency_cycles"  # worst bundle without backpressure, over every run that prints it
max = 40

[[goal]]
figure = "die_area_um2"              # ceiling; the outline is set at 53% of the first synthesis's cells and SRAMs
max = 35500                          # about 33,450 um2 expected: the two-lane cells at 53% (29,935 um2 die) times 1.21, plus SRAMs
