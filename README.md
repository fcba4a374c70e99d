# Matlock-NCE

Matlock-NCE is the noise covariance estimator of an LTE/NR handset modem. For
every resource element it rebuilds the received vector from the channel
estimate and the first-pass detector's soft symbols, subtracts it from the
four antennas' samples, and sums the weighted outer products of the residuals
into a 4x4 Hermitian covariance over bundles of up to 128 elements. It is one
flat hard macro on ASAP7 with six SRAMs, built for 904 ps (1,105.92 MHz) at
SS, 0.63 V, 100 C, with two lanes (LANES = 2).

The block is not signed off. It is routed at full size to a GDS, and the
whole sign-off run on that layout passes 26 checks in both modes and at all
three corners, with setup and hold met. Two DRC rules fail in the power grid's
via stacks, and are listed in `signoff/pending`.

![Routed layout](doc/layout.png)

## Targets and results

Routed figures come from the whole sign-off run on the layout of commit
03d5713 (`runs/004`); the rest name their run. Runs are recorded in `runs/`.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock, setup at SS | 904 ps | +5.7 ps slack, func mode | sign-off slack, `runs/004` |
| Hold at every corner | met | +10.6 ps at FF, +20.2 at TT, +29.3 at SS | sign-off slack, `runs/004` |
| Fabric clock | 2.5 ns | met | sign-off slack, `runs/004` |
| Shift mode, 100 MHz | met | +197 ps setup at SS, +10.6 ps hold at FF | sign-off slack, `runs/004` |
| Clock tree | built, slew at most 60 ps | 20.8 ps skew, 26.7 ps slew, 257 ps mean arrival at SS | sign-off clocks, `runs/004` |
| Throughput | at least 276 M elements/s | 276.55 | sign-off bench, `runs/004` |
| Latency, last input to first result | at most 40 cycles | 40 | sign-off bench, `runs/004` |
| Results bit-exact against the model | all beats | 16 of 16 items pass, RTL and gate-level | sign-off bench and gatesim, `runs/004` |
| Cells | about 50,000 (limit 100,000) | 62,246 synthesized, 74,869 routed | `runs/000`, `runs/004` |
| Outline | rectangle, height/width 1.25, 53% | die 152.80 x 190.50 um (29,109 um2), core 150.77 x 188.19 um | floorplan check, `runs/004` |
| Pins | inputs west, results east, AHB, clocks and test north | all on their edges | floorplan check, CI |
| Scan | 16 balanced chains, shift at 100 MHz | 16 chains of 595 or 596 flops (chain 0 with 67 hclk flops and a lockup latch), shift simulation passes | scan check and shift simulation, CI |
| SLVT | at most 25% of cells | 16.8% synthesized, 15.5% routed | share script (CI), flow report (`runs/004`) |
| Clock-gated flops | at least 92% | 99.4% of 9,534 | share script, CI |
| Power | reported | 66.6 mW at TT on the workload, 38.5 mW of it SRAM | sign-off power, `runs/004` |
| Idle power | at most 15% of full load | 1.52% (0.506 mW idle against 33.26 mW standard-cell power at full load, TT) | own power check (`make -f tools/power.mk power`) on the layout of 03d5713 |
| Static IR drop | at most 3% per rail | 0.90% VDD, 0.87% VSS | sign-off ir, `runs/004` |
| Routing | signals M1 to M7, no violations | M2 to M7 used, 0 router violations | sign-off routing, `runs/004` |
| DRC | clean | 1,195 markers in two rules (M7.W.2, V6.S.1-2-3) | sign-off drc, `runs/004` |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | sign-off coverage, `runs/004` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | sign-off mutants, `runs/004` |
| Equivalence, placed netlist against RTL | proved | proved | equivalence check, CI |

## Status

Closed:

- specification, interface, integration notes, design review and
  verification plan in `doc/`;
- bit-exact reference model, full RTL at LANES 2, and the self-checking
  testbench;
- constraints for `func` and `shift`, and the flow from synthesis through scan
  stitching, clock trees, routing and the GDS;
- the hand-off views (`make views`): GDS, abstract LEF, netlist, SPEF, the
  functional SDC, and timing models at SS and FF, each written in a session
  of its own from an SDC without driving cells;
- the whole sign-off run on the routed layout, in both modes and at SS, TT
  and FF, apart from the two DRC rules below;
- equivalence, the four-state reset check, the scan check and shift
  simulation, the floorplan check and the gated and SLVT shares, all in CI.

Open:

- two DRC rules in the power grid's M6-to-M9 via stacks (`runs/004`,
  `signoff/pending`);
- four mutants survive (see the verification plan, section Weaknesses);
- latency is exactly at its limit of 40 cycles, with no margin;
- RTL freeze is not declared, because the DRC fix and the power check may
  still call for RTL changes.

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
checks and then the whole sign-off run.

## Test

The test command, which CI runs from a clean clone:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement with its own checks, the early
sign-off run on the placed DEF, the equivalence check, the four-state reset
check, the scan check and shift simulation, and the gated and SLVT shares. It
takes about 14 minutes on 15 cores.

The project needs the installed sign-off command `signoff`, which it uses as
it is and never copies, and the tools that `tools/README.rst` lists.
