# Matlock-NCE

Matlock-NCE is the noise covariance estimator of an LTE/NR handset modem. For
every resource element it rebuilds the received vector from the channel
estimate and the first-pass detector's soft symbols, subtracts it from the
four antennas' samples, and sums the weighted outer products of the residuals
into a 4x4 Hermitian covariance over bundles of up to 128 elements. It is one
flat hard macro on ASAP7 with six SRAMs, built for 904 ps (1,105.92 MHz) at
SS, 0.63 V, 100 C, with two lanes (LANES = 2).

The design is released four times, each with SIGNOFF PASS: 1.0 (commit
1356d75, `runs/010`), 1.1 (e0bd9bc, `runs/014`), 1.2 (ed2814c, `runs/018`)
and 1.3 (bd51157, `runs/021`). Release 1.2 is the tape-out base: 980 spare
cells in 70 groups, ID bits 7:0 as a revision field that metal can set, and
`scan_en` switching timed at sign-off. Release 1.3 is the first change made
on that base as after tape-out, on metal and via layers alone: a word write to
BUNDLES clears the bundle count, and REVISION reads 0x02. It uses 27 spare
cells and the revision ties, reroutes 77 nets on M1 to M5 and leaves every
cell and the masks from V5 up as they are. From a clean checkout,
`make signoff` rebuilds the 1.2 layout and signs it off, then builds the ECO
on it and signs that off. In run 021 a clean checkout did both with SIGNOFF
PASS: the rebuilt 1.2 layout matched the release's digest cell for cell and
layer for layer, and the ECO passed every check and goal, its own
equivalence check and the timing of its patch. One target of 1.2 of the
project's own is not met: standard-cell power at full load is 31.61 mW
against 31.34 (`signoff/pending`, section Status).

![Routed layout](doc/layout.png) ![Nets of the 1.3 ECO](doc/eco_nets.png)

## Targets and results

The 1.2 figures come from run 018, the whole sign-off run with `--record`
inside `make signoff` on a clean checkout of 8c5183d, with the own checks
and the views check of the same build. The 1.3 figures come from run 021,
the whole sign-off run of the ECO with `--record` inside `make signoff` on a
clean checkout of 1455fec, with the own checks of the same build; its views
check is that of run 020, on the same layout. Release
1.1's figures are in `runs/014` and release 1.0's in `runs/010`. The rest
name their run. Runs are recorded in `runs/`.

| Target | Limit | 1.2 | 1.3 | Source |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS | 904 ps | +6.6 ps | +5.7 ps | sign-off slack |
| Hold at every corner | met | +6.8 ps at FF, +12.8 at TT, +24.3 at SS | +6.8 ps at FF, +12.8 at TT, +24.3 at SS | sign-off slack |
| Fabric clock | 2.5 ns | met | met | sign-off slack |
| Shift mode, 100 MHz | met | +4.82 ns setup at SS, +6.8 ps hold at FF, `scan_en` switching timed for setup and hold at every SE pin and gate test enable | +4.82 ns setup at SS, +6.8 ps hold at FF, `scan_en` switching timed as in 1.2 | sign-off slack |
| Clock tree | built, slew at most 60 ps | 34.1 ps slew, 9.5 ps clk port skew, 254 ps mean clk arrival at SS | the 1.2 tree unchanged (frozen clock_tree); the clear opens the result gate through its enable | sign-off clocks |
| Throughput, workload and every full-rate run | at least 276 M elements/s | 276.55 | 276.55 | sign-off bench and goals |
| Latency, last input to first result, workload | at most 40 cycles | 34 | 34 | sign-off bench |
| Latency, every bundle without backpressure | at most 40 cycles | 40, every run judged | 40, every run judged | sign-off goals and latency check (`make latency`) |
| Results bit-exact against the model | all beats | the same | the same, with the clears of the patched bench | sign-off bench and gatesim |
| Cells | about 50,000 estimated (limit 100,000 planned) | 66,154 synthesized, 73,367 in the layout (980 spares and 70 ties among them) | 65,442 synthesized from the patched RTL with the operator choices of 1.2; the 73,367 cells of 1.2, 27 spares of them in use | sign-off size and placement; `runs/000` for the first synthesis (62,246) |
| Outline | rectangle, height/width 1.25, die at most 29,400 um2 | the same outline, 60.4% used | the same outline, 60.4% used | sign-off placement and goals |
| Pins | inputs west, results east, AHB, clocks and test north | every signal pin in its 1.0 box | the pins of 1.2 (frozen pins and pin_order) | floorplan check, CI; pin map (`flow/pin_map.tsv`) |
| Scan | 16 balanced chains, shift at 100 MHz | 16 chains of 642 or 643, ordered clock gate by clock gate; 140 spare flops outside the chains | the chains of 1.2 in the same order; 2,703 registers to mask in capture (`signoff/capture_mask_eco.tsv`) | scan check and shift simulation on the placed and routed netlists |
| SLVT | at most 25% of cells | 19.0% synthesized, 8.5% in the layout | 18.2% synthesized (patched RTL), 8.5% in the layout | share script (CI), layout account |
| Clock-gated flops | at least 92% | 99.45% of 10,285 | 99.45% of 10,285 | share script, CI |
| Power | reported | 65.5 mW at TT on the workload; 31.61 mW of standard cells at full load | 65.5 mW at TT on the workload; 31.61 mW of standard cells at full load | sign-off power; Matlock-NCE power report |
| Idle power | at most 15% of full load | 1.32% (0.416 mW), worst of three seeds | 1.32% (0.416 mW), worst of three seeds | own power check (`make -f tools/power.mk power`) |
| Static IR drop | at most 3% per rail | 1.52% VDD, 1.31% VSS | 1.52% VDD, 1.31% VSS | sign-off ir |
| Routing | signals M1 to M7, no violations | 0 router violations, no signal above M7, 386 mm of wire | 0 router violations in the ECO, 77 nets rerouted on M1 to M5, 386.5 mm of wire | sign-off routing |
| DRC | clean | 0 violations in 258 rules | 0 violations in 258 rules | sign-off drc |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | 100% of lines, 99.4% of branches, with the patched bench | sign-off coverage, CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off mutants, CI |
| Equivalence, placed netlist against RTL | proved | proved in 46 s | routed ECO netlist against the patched RTL: proved in 29 s; sign-off equiv and rtl pass | equivalence check, CI (1.2), `make eco-equiv` (1.3) |
| Hand-off views | written and read back | all eight read back, every port arc within its budget, `scan_en` on `clk` and `hclk`, SS model clk minimum period 898.8 ps | all eight read back (1,171 checks), every port arc within its budget, SS model clk minimum period 898.8 ps | views check (`make views-check`) |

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

Release 1.2 had targets of its own against 1.1, each measured on both
layouts by the same committed account script and power check (`runs/016`,
`runs/018`):

| Target of 1.2 | Limit | 1.1 | 1.2 | Source |
| --- | --- | --- | --- | --- |
| Setup at SS in func | at least +5 ps | +7.1 ps | +6.6 ps | sign-off slack |
| Hold at FF in func and shift | at least +5 ps | +6.4 ps | +6.8 ps in both modes | sign-off slack |
| Spare cells | 1.0% to 2.0% of the layout's cells, every register within 20 um of a group | none | 980 (1.34% of 73,367) in 70 groups, every register within 13.8 um | layout account (`make account`) |
| Cells other than spares and their ties | at most 72,580 | 71,861 | 72,317 (1,050 spares and ties besides) | layout account |
| Standard-cell area other than spares and their ties | at most 10,270 um2 | 10,167.86 um2 | 10,214.86 um2 (10,338.36 with them) | layout account |
| Standard-cell power at full load, TT, mean of three seeds | at most 31.34 mW | 31.03 mW | 31.61 mW, not met (`signoff/pending`); spares 0.156 mW of it | own power check, `power-spares` |
| Idle standard-cell power | at most 0.443 mW, within 15% of full load | 0.403 mW, 1.30% | 0.416 mW, 1.32%; spares 1.1 uW, all leakage, their clock pins still | own power check, `power-spares` |
| Standard-cell leakage at SS and TT | reported | 0.667 and 0.084 mW | 0.710 and 0.091 mW, spares and ties 0.0096 and 0.0011 mW of it | layout account |
| SLVT share of the layout's cells | at most 25% | 7.73% | 8.48% | layout account |

Release 1.3 has targets of its own against 1.2, each measured by the same
committed scripts on both layouts (`runs/019` to `runs/021`):

| Target of 1.3 | Limit | 1.2 | 1.3 | Source |
| --- | --- | --- | --- | --- |
| Base layers | the 1.2 layout; no cell added, removed, resized or moved | the release layout, equal to its committed digest (`eco/release-1.2.digest`) | start equal to the digest; frozen base_layers, placement and clock_tree pass; cells added, removed, resized and moved 0 | layout digest, sign-off frozen and goals |
| Masks | V5 and above unchanged; the changed ones listed | | V5 to M9 unchanged; M1 to M5 and V1 to V4 changed (9 of 42 GDS layers) | sign-off frozen layers, layout digest `layers` |
| Nets rerouted | only the patch's own nets | | 77, the count of `eco/patch.tsv`'s nets (27 new) | sign-off `nets_rerouted`, goal |
| Spares used | each named with the net it serves; the rest tied, open and dont_touch | none | 27 in 7 groups, each named in the account; 953 left | layout account with the patch list |
| Setup at SS in func, worst new path reported | at least +5 ps | +6.60 ps | +5.67 ps; through the patch's nets +11.5 ps, the gate enable +340.2 ps | sign-off slack, `make eco-timing` |
| Hold at FF in func and shift, worst new path reported | at least +5 ps | +6.81 ps | +6.81 ps; through the patch's nets +11.9 ps, the gate enable +152.4 ps | sign-off slack, `make eco-timing` |
| Standard-cell power at full load, TT, mean of three seeds | at most 31.77 mW | 31.61 mW | 31.61 mW | own power check |
| Idle standard-cell power | at most 0.443 mW, within 15% of full load | 0.416 mW, 1.32% | 0.416 mW, 1.32% | own power check |
| REVISION, ID | 0x02, 0x4E43_4502 | 0x01, 0x4E43_4501 | 0x02, 0x4E43_4502 in the bench on the ECO netlist and in the account | sign-off gatesim, layout account |

## Release

| Release | Commit | Layout | Run record | Rebuild and release run |
| --- | --- | --- | --- | --- |
| 1.0 | 1356d75 | the flow of 09d55eb (run 008) | `runs/010` | `make signoff` in 31 minutes on 15 cores, `make release` in 23 minutes, both SIGNOFF PASS |
| 1.1 | e0bd9bc | the flow of 6f5ad58 | `runs/014` | `make signoff` in 31 minutes on 15 cores, with `--record` and the lock compared, and `make release` in 20 minutes, both SIGNOFF PASS |
| 1.2 | ed2814c | the sources of 8c5183d | `runs/018` | `make signoff` in 75 minutes on 15 cores, with `--record` and the lock compared, and `make release` in 53 minutes, both SIGNOFF PASS; `make release-1.2` again on this machine's rebuild in 24 minutes, SIGNOFF PASS (`runs/020`); `make signoff-1.2` and `make release-1.2` again from a clean checkout of 1455fec, both SIGNOFF PASS (`runs/021`) |
| 1.3 | bd51157 | the 1.2 layout with `eco/patch.tsv` | `runs/021` (`runs/020` before the equivalence fix) | `make signoff` from an empty `build/` in 84 minutes on 15 cores (36 for 1.2, 48 for 1.3), with the lock compared and `--record` for 1.3, both SIGNOFF PASS; `make release-1.2` in 32 minutes and `make release-1.3` in 27 minutes, both SIGNOFF PASS |

Release 1.3 keeps every cell, the clock tree, the pins and the masks from V5
up of 1.2, and its scan chains are those of 1.2 in the same order, so 1.2's
shift and chain tests apply. Capture patterns of 1.2 apply only with the
1.3 mask list, since the clear reaches the counter and the result unit's
clock gate from fields held on `hclk` (integration notes, section Release
1.3). Software tells the revisions apart by ID bits 7:0.

Releases 1.0 and 1.1 stay buildable from their commits. Release 1.2 changes
the RTL for the revision field, adds the spare cells and the revision cells
to the layout and times `scan_en` in shift; the outline, the pin map, the
macro placement and the func SDC are those of 1.1. Its scan chains hold the
same flops in another order, so patterns are written for each layout.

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

After release 1.1 the RTL changed once more, for a reason from the hand-off
review (design review H2): ID bits 7:0 are now the revision field, 0x01 in
release 1.2, so ID still reads 0x4E43_4501. Each bit has its own tie-high,
tie-low and buffer cells (`rtl/revision_bit.sv`), held through synthesis and
layout, so that a metal revision can set a new value. The reset check, the
mutant proofs and equivalence read the kit's models or Liberty of these
cells, and a scratch build with the revision at 0x02 failed every testbench
run at its ID read (`runs/015`).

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

Release 1.2 added what the hand-off review found missing (design review H1
to H3, `runs/015` to `runs/018`):

- 70 groups of 14 spare cells, tied off, dont_touch and within 13.8 um of
  every register, whose flops hang below the nearest unit clock gate
  (specification and integration notes, section ECO provisions);
- the revision field above, its cells placed side by side near the AHB
  slave's read logic;
- shift mode leaves `scan_en` free, with a port delay on `hclk` as well as
  `clk`, so its switching is timed for setup and hold at every SE pin and
  clock gate test enable at SS, TT and FF;
- the flow's fast corner reads the XOR and XNOR arcs that sign-off times
  (tool notes, section Layout).

Release 1.3 is the first change made on 1.2 as after tape-out (design
review E1 to E8, `runs/019` to `runs/021`):

- the RTL change and the testbench change are patches in `eco/`, applied to
  a copy under `build/eco/src/`; 1.2's RTL, constraints, layout scripts and
  sign-off configuration are as they were, and make still rebuilds the 1.2
  database, which the ECO stage checks against the committed digest of
  release 1.2 before it starts;
- the gate-level patch (`eco/patch.tsv`, specification, section Revision
  0x02) decodes the clear from flop outputs in 5 spare gates, buffers it in
  3 and ANDs it into the counter's D gates in 18 and into the result gate's
  enable in 1, and moves the inputs of revision bits 0 and 1 to their other
  ties;
- the stage routes the 77 changed nets alone on M1 to M5, with every other
  net held as special wiring, and splices their wires back, so the router
  re-lays nothing else;
- the ECO has its own sign-off configuration (`signoff/matlock_nce_eco.toml`)
  with the locked limits, a frozen table and goals on the cells and nets
  changed, and the own checks know it: the layout account names the spares
  in use and reads the revision from the ties, the patch's paths are timed
  (`make eco-timing`) and the ECO has its own capture mask list;
- the patched RTL is synthesized with the operator choices of the 1.2
  synthesis, so that its multipliers and adders are those that the ECO
  netlist keeps, and sign-off's equiv and the own equivalence check prove
  the ECO netlist against it and against the patched RTL (`runs/021`).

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

- the 1.3 capture mask takes the 2,390 flops behind the result clock gate out
  of every capture pattern; the coverage lost is not measured;
- a clear and the read before it are two accesses, so bundles that close
  between them are in neither count (interface specification); no bench run
  meets a clear with `hresetn`, and the bench's windows for clears rest on
  the specification's result schedule with no margin;
- five mutants survive the sign-off draw (4, 24, 93, 94 and 109). On the
  1.2 RTL the project's mutant proofs (`make mutant-proof`) proved 4, 24 and
  93 equivalent; 109 gave no answer within 1,800 s and 94 is argued only
  (verification plan, section Weaknesses);
- the latency bound has no margin: two one-element bundles back to back take
  exactly 40 cycles, and LANES = 3 would take 41;
- short bundles cost throughput, since each holds a result buffer for about
  4 L + 31 cycles, and no run measures a rate below 17-element bundles;
- standard-cell power at full load is 31.61 mW against the 1.2 limit of
  31.34 mW (1.1 plus 1%). The netlist of the revision field alone reached
  31.34 mW, and the spare flops' clock pins add 0.16 mW while their units
  run. Three ways of clocking the spare flops were built and none met it
  (`runs/016`); the row stands in `signoff/pending` under a key of the
  project's own;
- hold at FF has 6.8 ps and setup at SS 6.6 ps in 1.2, within 1.8 ps of the
  5 ps targets;
- the crossing check takes `scan_en` as 0 in both modes, so capture paths
  between `hclk` and `clk` are timed for setup only; their hold is cut, and
  the pattern generator must mask the registers that capture them
  (integration notes, section Scan);
- a spare flop has no reset and no scan, and runs only while its unit's gate
  is open, so a fix that uses one must settle both (integration notes,
  section ECO provisions);
- the input ports into the ingress skid buffers still take about 700 delay
  cells for hold, because the ingress subtree is clocked after the mean
  arrival that the port delays count from.

The design is one flat level, so no flat timing across a hierarchy is needed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `eco/` | the RTL and testbench patches of revision 0x02, its gate-level patch list, the ECO stage and the digest of release 1.2 |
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
and the latency check on its bench logs, for 1.2 and then for 1.3. On this
machine (15 cores, `THREADS=8`, sign-off at `-j 8`) `make signoff` from an
empty `build/` took 84 minutes: 36 for `make signoff-1.2` and 48 for
`make signoff-1.3`, of which the ECO's whole sign-off run is about 30
(`runs/021`).

Release 1.3 is built in `build/eco/` on the final database of 1.2.
`make eco-sources` copies the sources that `design.json` names to
`build/eco/src/` and applies the patches in `eco/`, and writes the ECO's
design file `build/eco/design.json`. `make eco-synth` synthesizes the patched
RTL with the script and constraints of 1.2 and with the operator choices
that a second run of the 1.2 synthesis writes (`build/eco/base/`), and
`make eco-layout` runs the
metal-only ECO stage. `make signoff` runs `make signoff-1.2`, the part above,
and then `make signoff-1.3`, which builds the ECO and runs the scan check,
shift simulation, power check and layout account on its layout (`make
eco-checks`), the equivalence of its routed netlist with the patched RTL
(`make eco-equiv`, and `make eco-equiv-mutant` for the failing case), its
whole sign-off run with `signoff/matlock_nce_eco.toml` and
the latency check on that run's bench logs. Either part can be run alone.
`make release` runs the release bars of both (`release-1.2`, `release-1.3`),
and `SIGNOFF_FLAGS=--record` adds `--record` to each whole run; a release
run compares with the record and cannot write it.
`make eco-views` and `make eco-views-check` write the hand-off views of 1.3
to `build/eco/views/` and read them back, and `make eco-capture-mask` writes
the ECO's capture mask list, `signoff/capture_mask_eco.tsv`.

## Test

The test command, which CI runs from a clean clone:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement with its own checks, the early
sign-off run on the placed DEF, the equivalence check, the four-state reset
check, the scan check and shift simulation, the gated and SLVT shares, and the
latency checker's own cases. It then runs the lock, design and bench checks of
the ECO's configuration on the patched sources of revision 0x02
(`make eco-function`). Before that part was added it took 16 minutes on 15
cores beside a sign-off run.

The project needs the installed sign-off command `signoff`, which it uses as
it is and never copies, and the tools that `tools/README.rst` lists.
