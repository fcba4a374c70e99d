# Matlock-NCE

Matlock-NCE is the noise covariance estimator of an LTE/NR handset modem. For
every resource element it rebuilds the received vector from the channel
estimate and the first-pass detector's soft symbols, subtracts it from the
four antennas' samples, and sums the weighted outer products of the residuals
into a 4x4 Hermitian covariance over bundles of up to 128 elements. It is one
flat hard macro on ASAP7 with six SRAMs, built for 904 ps (1,105.92 MHz) at
SS, 0.63 V, 100 C, with two lanes (LANES = 2).

The block is not signed off. It is routed at full size to a GDS, and the
whole sign-off run on that layout gives SIGNOFF PASS in both modes and at all
three corners. One of the project's own checks fails: bundles sent back to
back, or in bursts, take up to 61 cycles from their last input to their first
result against the limit of 40. It is listed in `signoff/pending`.

![Routed layout](doc/layout.png)

## Targets and results

Routed figures come from the whole sign-off run at commit e72fab6
(`runs/005`); the rest name their run. Runs are recorded in `runs/`.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock, setup at SS | 904 ps | +1.3 ps slack, func mode | sign-off slack, `runs/005` |
| Hold at every corner | met | +9.9 ps at FF, +19.6 at TT, +32.1 at SS | sign-off slack, `runs/005` |
| Fabric clock | 2.5 ns | met | sign-off slack, `runs/005` |
| Shift mode, 100 MHz | met | +195 ps setup at SS, +9.9 ps hold at FF | sign-off slack, `runs/005` |
| Clock tree | built, slew at most 60 ps | 33.7 ps slew, 10.8 ps port skew, 257 ps mean arrival at SS | sign-off clocks, `runs/005` |
| Throughput | at least 276 M elements/s | 276.55 | sign-off bench, `runs/005` |
| Latency, last input to first result, workload | at most 40 cycles | 40 | sign-off bench, `runs/005` |
| Latency, every bundle without backpressure | at most 40 cycles | **61, missed in 6 of 12 runs** | latency check (`make latency`), `runs/005` |
| Results bit-exact against the model | all beats | 16 of 16 items pass on the RTL, 24 of 24 on both netlists | sign-off bench and gatesim, `runs/005` |
| Cells | about 50,000 (limit 100,000) | 62,246 synthesized, 74,503 in the layout | `runs/000`, `runs/005` |
| Outline | rectangle, height/width 1.25, 53% | die 152.80 x 190.50 um (29,109 um2), core 150.77 x 188.19 um | floorplan check, `runs/005` |
| Pins | inputs west, results east, AHB, clocks and test north | all on their edges | floorplan check, CI |
| Scan | 16 balanced chains, shift at 100 MHz | 16 chains of 595 or 596 flops (chain 0 with 67 hclk flops and a lockup latch), shift simulation passes | scan check and shift simulation, CI |
| SLVT | at most 25% of cells | 16.8% synthesized, 16.8% in the layout | share script (CI), flow report (`runs/005`) |
| Clock-gated flops | at least 92% | 99.4% of 9,534 | share script, CI |
| Power | reported | 66.1 mW at TT on the workload | sign-off power, `runs/005` |
| Idle power | at most 15% of full load | 1.77% (0.578 mW idle against 32.71 mW standard-cell power at full load, TT) | own power check (`make -f tools/power.mk power`), `runs/005` |
| Static IR drop | at most 3% per rail | 1.52% VDD, 1.30% VSS | sign-off ir, `runs/005` |
| Routing | signals M1 to M7, no violations | 0 router violations, no signal above M7 | sign-off routing, `runs/005` |
| DRC | clean | 0 violations in 258 rules | sign-off drc, `runs/005` |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | sign-off coverage, CI and `runs/005` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants, CI and `runs/005` |
| Equivalence, placed netlist against RTL | proved | proved | equivalence check, CI |

## Status

RTL freeze is declared at commit e72fab6, whose RTL is that of commit
9965e0c. The die outline is 152.80 x 190.50 um (29,109 um2), with a core of
150.77 x 188.19 um (28,373 um2). From here on, an RTL change needs a reason
from a report, a review or a failing test, and the latency miss below is one.

Closed:

- specification, interface, integration notes, design review and
  verification plan in `doc/`;
- bit-exact reference model, full RTL at LANES 2, and the self-checking
  testbench;
- constraints for `func` and `shift`, and the flow from synthesis through scan
  stitching, clock trees, routing, fill and the GDS;
- the hand-off views (`make views`): GDS, abstract LEF, netlist, SPEF, the
  functional SDC, and timing models at SS and FF, each written in a session
  of its own from an SDC without driving cells;
- the whole sign-off run on the routed layout, SIGNOFF PASS in both modes and
  at SS, TT and FF (`runs/005`);
- equivalence, the four-state reset check, the scan check and shift
  simulation, the floorplan check and the gated and SLVT shares (all in CI),
  and the scan shift simulation on the routed netlist and the idle against
  full-load power check (`make signoff`).

Open:

- latency: bundles sent back to back, or faster than one element every 4
  cycles, miss the 40-cycle limit (worst 61). The specification's budget has
  no cycle left for a wait between a beat's acceptance and its issue, so the
  fix is an architecture change. The verification plan, section Weaknesses,
  gives the diagnosis;
- three mutants survive, argued equivalent at the ports by reasoning only
  (verification plan, section Weaknesses);
- setup at SS has 1.3 ps of margin, and the workload's latency sits exactly at
  its limit.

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
from the first stage whose inputs changed. `make views` writes the hand-off
views to `build/flow/views/`, `make picture` draws `doc/layout.png` from the
final DEF, and `make signoff` rebuilds what changed, runs the project's own
checks, the whole sign-off run and the latency check on its bench logs.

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
