# Matlock-NCE

Matlock-NCE is the noise covariance estimator of an LTE/NR handset modem. For
every resource element it rebuilds the received vector from the channel
estimate and the first-pass detector's soft symbols, subtracts it from the
four antennas' samples, and sums the weighted outer products of the residuals
into a 4x4 Hermitian covariance over bundles of up to 128 elements. It is one
flat hard macro on ASAP7 with six SRAMs, built for 904 ps (1,105.92 MHz) at
SS, 0.63 V, 100 C, with two lanes (LANES = 2).

The design is signed off and released as 1.0 at commit 1356d75: from a clean
checkout, `make signoff` rebuilds the layout and ends with SIGNOFF PASS in
both modes and at all three corners, every locked goal met and every own
check passing, and the release run on that build passes too (`runs/010`).
`signoff/pending` is empty.

![Routed layout](doc/layout.png)

## Targets and results

Routed figures come from the whole sign-off run at commit 09d55eb
(`runs/008`, `signoff run ... --record -j 8`), which the release run of
1356d75 repeated figure for figure on a byte-identical layout (`runs/010`);
the rest name their run. Runs are recorded in `runs/`.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock, setup at SS | 904 ps | +14.7 ps slack, func mode | sign-off slack, `runs/008` |
| Hold at every corner | met | +12.1 ps at FF, +19.9 at TT, +28.1 at SS | sign-off slack, `runs/008` |
| Fabric clock | 2.5 ns | met | sign-off slack, `runs/008` |
| Shift mode, 100 MHz | met | +4.83 ns setup at SS, +12.1 ps hold at FF, lockup latch step timed for setup and hold | sign-off slack, `runs/008` |
| Clock tree | built, slew at most 60 ps | 33.1 ps slew, 8.5 ps clk port skew, 253 ps mean clk arrival at SS | sign-off clocks, `runs/008` |
| Throughput, workload and every full-rate run | at least 276 M elements/s | 276.55 (workload and LLRs last) | sign-off bench and goals, `runs/008` |
| Latency, last input to first result, workload | at most 40 cycles | 34 | sign-off bench, `runs/008` |
| Latency, every bundle without backpressure | at most 40 cycles | 40 (two one-element bundles back to back), every run judged | sign-off goals and latency check (`make latency`), `runs/008` |
| Results bit-exact against the model | all beats | 16 of 16 items on the RTL, 24 of 24 on both netlists | sign-off bench and gatesim, `runs/008` |
| Cells | about 50,000 estimated (limit 100,000 planned) | 62,246 at the first synthesis, the nearest to the estimate that LANES 2 allows; 65,864 synthesized and 77,859 in the layout now | `runs/000`, `runs/008` |
| Outline | rectangle, height/width 1.25, 53% at the first synthesis, die at most 29,400 um2 | die 152.80 x 190.50 um (29,109 um2), core 150.77 x 188.19 um, 61.8% used | floorplan check, `runs/008` |
| Pins | inputs west, results east, AHB, clocks and test north | all on their edges | floorplan check, CI |
| Scan | 16 balanced chains, shift at 100 MHz | 16 chains of 642 or 643 flops (chain 0 with 67 hclk flops and a lockup latch), shift simulation passes on the placed and routed netlists | scan check and shift simulation, CI and `runs/008` |
| SLVT | at most 25% of cells | 19.0% synthesized, 21.5% in the layout | share script (CI), flow report (`runs/008`) |
| Clock-gated flops | at least 92% | 99.45% of 10,285 | share script, CI |
| Power | reported | 67.1 mW at TT on the workload; 33.35 mW of standard cells and 26 mW of counted SRAMs at full load | sign-off power, power report (`doc/power.rst`), `runs/008` |
| Idle power | at most 15% of full load | 1.82% after reset and after traffic has drained (0.607 mW against 33.35 mW, TT, worst of three seeds) | own power check (`make -f tools/power.mk power`), `runs/008` |
| Static IR drop | at most 3% per rail | 1.53% VDD, 1.36% VSS | sign-off ir, `runs/008` |
| Routing | signals M1 to M7, no violations | 0 router violations, no signal above M7, 380 mm of wire | sign-off routing, `runs/008` |
| DRC | clean | 0 violations in 258 rules | sign-off drc, `runs/008` |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | sign-off coverage, CI and `runs/008` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (2 more proved equivalent by the command) | sign-off mutants, CI and `runs/008` |
| Equivalence, placed netlist against RTL | proved | proved in 29 s | equivalence check, CI and `runs/008` |
| Hand-off views | written and read back | all eight read back, every port arc within its budget, SS model clk minimum period 889.7 ps | views check (`make views-check`), `runs/009` |

## Release

Release 1.0 is commit 1356d75, rebuilt from an empty `build/` with
`make signoff` (31 minutes on 15 cores) and judged with `make release`
(`signoff run signoff/matlock_nce.toml --release`, 23 minutes), both
SIGNOFF PASS (`runs/010`).

## Status

RTL freeze was declared at commit e72fab6, whose RTL is that of commit
9965e0c. The die outline is 152.80 x 190.50 um (29,109 um2), with a core of
150.77 x 188.19 um (28,373 um2), and the flow now holds it. After the freeze
the RTL changed once, for a reason from a failing check: the latency check
found bundles of one or two elements sent back to back taking 61 cycles
against 40. The ingress now admits a beat only when its element can issue in
time (`runs/007`, design review T1 to T8), and the changed RTL was closed
again (`runs/008`).

Closed:

- specification, interface, integration notes, power report, design review
  and verification plan in `doc/`;
- bit-exact reference model, full RTL at LANES 2, the self-checking
  testbench, and a cycle model of admission and issue (`model/admission.py`);
- constraints for `func` and `shift`, with the scan lockup step timed as
  synchronous in shift, and the flow from synthesis through scan stitching,
  clock trees, routing, the ECO stage, fill and the GDS;
- the hand-off views (`make views`): GDS, abstract LEF, netlist, SPEF, the
  SDC of each mode, and timing models at SS and FF, read back by
  `make views-check` (`runs/009`);
- the whole sign-off run on the routed layout, SIGNOFF PASS with every goal
  (`runs/008`);
- equivalence, the four-state reset check, the scan check and shift
  simulation, the floorplan check and the gated and SLVT shares (all in CI),
  the scan shift simulation on the routed netlist, the idle against
  full-load power check and the latency check over every bench run
  (`make signoff`).

Open:

- five mutants survive the sign-off draw (4, 23, 93, 94 and 109). Mutant
  93 is proved equivalent by the project's mutant proofs
  (`make mutant-proofs`) on the released RTL; 23 and 109 were proved on the
  RTL of e72fab6 but gave no answer within 1,500 s on the released RTL; 4
  gave no answer and 94 is argued only (verification plan, section
  Weaknesses);
- the latency bound has no margin: two one-element bundles back to back take
  exactly 40 cycles, and LANES = 3 would take 41;
- short bundles cost throughput, since each holds a result buffer for about
  4 L + 31 cycles, and no run measures a rate below 17-element bundles;
- the flow's proposals of `runs/006` (hold margin, scan stitching within a
  clock gate's subtree, a bound on `scan_en`) were not applied.

The design is one flat level, so no flat timing across a hierarchy is needed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model and the SRAM simulation models |
| `tb/` | the self-checking top-level testbench |
| `tests/` | own checks and their cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement, scan stitching, clock tree, routing and views, as OpenROAD scripts |
| `scripts/` | floorplan, scan and share checks |
| `tools/` | everything that names the team's tools: make includes, synthesis script, versions |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |

## Build

`make finish` runs the flow from the RTL to the GDS in `build/`, restarting
from the first stage whose inputs changed, with the ECO stage between routing
and finish. `make views` writes the hand-off views to `build/flow/views/` and
`make views-check` reads them back, `make picture` draws `doc/layout.png`
from the final DEF, and `make signoff` rebuilds what changed, runs the
project's own checks, the whole sign-off run and the latency check on its
bench logs. On 15 cores a rebuild from an empty `build/` to SIGNOFF PASS takes
about 45 minutes.

## Test

The test command, which CI runs from a clean clone:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement with its own checks, the early
sign-off run on the placed DEF, the equivalence check, the four-state reset
check, the scan check and shift simulation, the gated and SLVT shares, and the
latency checker's own cases. It takes about 14 minutes on 15 cores.

The project needs the installed sign-off command `signoff`, which it uses as
it is and never copies, and the tools that `tools/README.rst` lists.
