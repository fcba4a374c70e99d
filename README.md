# Matlock-NCE

Matlock-NCE is the noise covariance estimator of an LTE/NR handset modem. For
every resource element it rebuilds the received vector from the channel
estimate and the first-pass detector's soft symbols, subtracts it from the
four antennas' samples, and sums the weighted outer products of the residuals
into a 4x4 Hermitian covariance over bundles of up to 128 elements. It is one
flat hard macro on ASAP7 with six SRAMs, built for 904 ps (1,105.92 MHz) at
SS, 0.63 V, 100 C, with two lanes (LANES = 2).

The design is signed off and released twice. Release 1.0 is commit 1356d75
(`runs/010`). Release 1.1 is commit e0bd9bc, whose layout sources are those
of 6f5ad58 (`runs/014`): the same RTL, outline, pins, macro placement and
constraints, with the layout's repair cut back, 7.7% fewer cells, 5.4% less
cell area and 7.0% less standard-cell power. From a clean checkout, `make signoff` rebuilds the 1.1 layout and
ends with SIGNOFF PASS in both modes and at all three corners, every locked
goal met and every own check passing, and the release run on that build
passes too. `signoff/pending` is empty.

![Routed layout](doc/layout.png)

## Targets and results

The 1.1 figures come from run 014, the whole sign-off run with `--record`
inside `make signoff` on a clean checkout of 6f5ad58, and its release run.
The 1.0 figures come from the whole sign-off run of run 008, which release
1.0 repeated figure for figure (`runs/010`). The rest name their run. Runs
are recorded in `runs/`.

| Target | Limit | 1.0 | 1.1 | Source |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS | 904 ps | +14.7 ps slack, func mode | +7.1 ps | sign-off slack |
| Hold at every corner | met | +12.1 ps at FF, +19.9 at TT, +28.1 at SS | +6.4 ps at FF, +13.4 at TT, +23.9 at SS | sign-off slack |
| Fabric clock | 2.5 ns | met | met | sign-off slack |
| Shift mode, 100 MHz | met | +4.83 ns setup at SS, +12.1 ps hold at FF | +4.81 ns setup at SS, +6.4 ps hold at FF, lockup latch step timed for setup and hold | sign-off slack |
| Clock tree | built, slew at most 60 ps | 33.1 ps slew, 8.5 ps clk port skew, 253 ps mean clk arrival at SS | 34.4 ps slew, 7.3 ps clk port skew, 244 ps mean clk arrival at SS | sign-off clocks |
| Throughput, workload and every full-rate run | at least 276 M elements/s | 276.55 | 276.55 | sign-off bench and goals |
| Latency, last input to first result, workload | at most 40 cycles | 34 | 34 | sign-off bench |
| Latency, every bundle without backpressure | at most 40 cycles | 40 (two one-element bundles back to back) | 40, every run judged | sign-off goals and latency check (`make latency`) |
| Results bit-exact against the model | all beats | 16 of 16 items on the RTL, 24 of 24 on both netlists | the same | sign-off bench and gatesim |
| Cells | about 50,000 estimated (limit 100,000 planned) | 65,864 synthesized, 77,859 in the layout | 65,864 synthesized, 71,861 in the layout | sign-off size and placement; `runs/000` for the first synthesis (62,246) |
| Outline | rectangle, height/width 1.25, die at most 29,400 um2 | die 152.80 x 190.50 um (29,109 um2), core 150.77 x 188.19 um, 61.8% used | the same outline, 59.7% used | sign-off placement and goals |
| Pins | inputs west, results east, AHB, clocks and test north | all on their edges | every signal pin in its 1.0 box | floorplan check, CI; pin map (`flow/pin_map.tsv`) |
| Scan | 16 balanced chains, shift at 100 MHz | 16 chains of 642 or 643 flops (chain 0 with 67 hclk flops and a lockup latch) | the same chains in length, ordered clock gate by clock gate, 12 hops between gates' subtrees in place of 1,482 | scan check and shift simulation on the placed and routed netlists |
| SLVT | at most 25% of cells | 19.0% synthesized, 21.5% in the layout | 19.0% synthesized, 7.7% in the layout | share script (CI), layout account |
| Clock-gated flops | at least 92% | 99.45% of 10,285 | 99.45% of 10,285 | share script, CI |
| Power | reported | 67.1 mW at TT on the workload; 33.35 mW of standard cells at full load | 65.0 mW at TT on the workload; 31.03 mW of standard cells at full load | sign-off power; Matlock-NCE power report |
| Idle power | at most 15% of full load | 1.82% (0.607 mW) | 1.30% (0.403 mW), after reset and after traffic has drained, worst of three seeds | own power check (`make -f tools/power.mk power`) |
| Static IR drop | at most 3% per rail | 1.53% VDD, 1.36% VSS | 1.52% VDD, 1.39% VSS | sign-off ir |
| Routing | signals M1 to M7, no violations | 0 router violations, 380 mm of wire | 0 router violations, no signal above M7, 384 mm of wire | sign-off routing |
| DRC | clean | 0 violations in 258 rules | 0 violations in 258 rules | sign-off drc |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | the same RTL and testbench, the same figures | sign-off coverage, CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 (2 more proved equivalent by the command) | the same | sign-off mutants, CI |
| Equivalence, placed netlist against RTL | proved | proved in 29 s | proved in 21 s | equivalence check, CI |
| Hand-off views | written and read back | all eight read back, every port arc within its budget, SS model clk minimum period 889.7 ps (`runs/009`) | all eight read back, every port arc within its budget (`scan_en` and `test_mode` against the shift budget), SS model clk minimum period 897.0 ps | views check (`make views-check`) |

Release 1.1 had targets of its own against 1.0, each measured on both
layouts by the same committed script (`runs/011`, `runs/014`):

| Target of 1.1 | Limit | 1.0 | 1.1 | Source |
| --- | --- | --- | --- | --- |
| Hold buffers in the layout | at most half of 1.0's (3,578) | 7,157 | 2,036 | layout account (`make account`) |
| Cells in the layout | at most 72,000 | 77,859 | 71,861 | sign-off `placed_cells` |
| Standard-cell area | at most 10,214 um2 | 10,752.09 um2 | 10,167.86 um2 | sign-off `cell_area_um2` |
| Standard-cell power at full load, TT | at most 31.7 mW | 33.35 mW | 31.03 mW | own power check, mean of three seeds |
| Idle standard-cell power | not above 1.0's, within 15% of full load | 0.607 mW, 1.82% | 0.403 mW, 1.30% | own power check |
| Standard-cell leakage at SS and TT | below 1.0 | 1.171 and 0.166 mW | 0.667 and 0.084 mW | layout account |
| SLVT share of the layout's cells | below 1.0 | 21.54% | 7.73% | layout account |
| Setup at SS in func | at least +5 ps | +14.7 ps | +7.1 ps | sign-off slack |
| Hold at FF in func | at least +5 ps | +12.1 ps | +6.4 ps | sign-off slack |

## Release

| Release | Commit | Layout | Run record | Rebuild and release run |
| --- | --- | --- | --- | --- |
| 1.0 | 1356d75 | the flow of 09d55eb (run 008) | `runs/010` | `make signoff` in 31 minutes on 15 cores, `make release` in 23 minutes, both SIGNOFF PASS |
| 1.1 | e0bd9bc | the flow of 6f5ad58 | `runs/014` | `make signoff` in 31 minutes on 15 cores, with `--record` and the lock compared, and `make release` in 20 minutes, both SIGNOFF PASS |

Release 1.0 stays buildable from its commit. Release 1.1 keeps the RTL, the
SDC, the outline, the pins and the macro placement of 1.0, and changes the
layout flow only. Its scan chains hold different flops in a different order,
so patterns written for 1.0 do not apply (Matlock-NCE integration notes,
section Scan).

## Status

RTL freeze was declared at commit e72fab6, whose RTL is that of commit
9965e0c. The die outline is 152.80 x 190.50 um (29,109 um2), with a core of
150.77 x 188.19 um (28,373 um2), and the flow holds it. After the freeze the
RTL changed once, for a reason from a failing check: the latency check found
bundles of one or two elements sent back to back taking 61 cycles against
40. The ingress now admits a beat only when its element can issue in time
(`runs/007`, design review T1 to T8), and the changed RTL was closed again
(`runs/008`).

Release 1.1 took back area and power that the 1.0 layout spent on repair
(`runs/011` to `runs/013`):

- hold is repaired once, on the global routes, with RVT delay cells, to a
  9 ps margin set from the measured difference between that estimate and
  sign-off at FF;
- scan chains are stitched clock gate by clock gate, which took the hold
  buffers on scan paths from 4,742 to 202;
- the wire values of placement and global route are fitted to sign-off's
  extraction, and `scan_en` is bounded at 3 ns for its tree;
- cells with slack take a smaller drive on the global routes and a slower Vt
  on the routed layout, and the clock tree is built without its two largest
  buffers;
- every signal pin keeps its 1.0 box (`flow/pin_map.tsv`).

Closed:

- specification, interface, integration notes, power report, design review
  and verification plan in `doc/`;
- bit-exact reference model, full RTL at LANES 2, the self-checking
  testbench, and a cycle model of admission and issue (`model/admission.py`);
- constraints for `func` and `shift`, with the scan lockup step timed as
  synchronous in shift, and the flow from synthesis through scan stitching,
  clock trees, routing, the ECO and Vt recovery stages, fill and the GDS;
- the hand-off views (`make views`): GDS, abstract LEF, netlist, SPEF, the
  SDC of each mode, and timing models at SS and FF, read back by
  `make views-check`;
- the whole sign-off run on the routed layout, SIGNOFF PASS with every goal;
- equivalence, the four-state reset check, the scan check and shift
  simulation, the floorplan check and the gated and SLVT shares (all in CI),
  the scan shift simulation on the routed netlist, the idle against
  full-load power check and the latency check over every bench run
  (`make signoff`), and the layout account (`make account`).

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
- hold at FF has 6.4 ps and setup at SS 7.1 ps in 1.1, both within 2.1 ps
  of the release's 5 ps targets;
- `scan_en` is held constant in both sign-off modes, so no sign-off check
  times its switching between shift and capture. The flow bounds it, and the
  views check holds its model arcs to the shift budget;
- the input ports into the ingress skid buffers still take about 700 delay
  cells for hold, because the ingress subtree is clocked 26 ps after the mean
  arrival that the port delays count from.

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
from the first stage whose inputs changed, with the ECO and Vt recovery
stages between routing and finish. `make account` counts the cells, area, Vt
shares and leakage of the final database. `make views` writes the hand-off
views to `build/flow/views/` and `make views-check` reads them back,
`make picture` draws `doc/layout.png` from the final DEF, and `make signoff`
rebuilds what changed, runs the project's own checks, the whole sign-off run
and the latency check on its bench logs. On 15 cores a rebuild from an empty
`build/` to SIGNOFF PASS takes about 31 minutes (`runs/014`).

## Test

The test command, which CI runs from a clean clone:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement with its own checks, the early
sign-off run on the placed DEF, the equivalence check, the four-state reset
check, the scan check and shift simulation, the gated and SLVT shares, and the
latency checker's own cases. It takes about 8 minutes on 15 cores.

The project needs the installed sign-off command `signoff`, which it uses as
it is and never copies, and the tools that `tools/README.rst` lists.
