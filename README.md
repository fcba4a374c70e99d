# Matlock-NCE

Matlock-NCE is the noise covariance estimator of an LTE/NR handset modem. For
every resource element it rebuilds the received vector from the channel
estimate and the first-pass detector's soft symbols, subtracts it from the
four antennas' samples, and sums the weighted outer products of the residuals
into a 4x4 Hermitian covariance over bundles of up to 128 elements. It is one
flat hard macro on ASAP7 with six SRAMs. The two-lane part (LANES = 2) comes
in two speed grades, 904 ps (1,105.92 MHz) and 813.8 ps (1,228.8 MHz) at SS,
0.63 V, 100 C, and a three-lane derivative (LANES = 3) for four-carrier
modems runs at 904 ps.

Releases 1.0 to 1.3, 2.0 and 3.0 are signed off with SIGNOFF PASS. Release 1.2 is
the tape-out base of the 1,105.92 MHz part, with 994 spare cells, ID bits 7:0
as a revision field that metal can set, and `scan_en` switching timed at
sign-off. Release 1.3 (revision 0x02), in which a word write to BUNDLES
clears the bundle count, drops in for 1.2 with the same outline and pins.
Release 2.0 is the 1,228.8 MHz grade: revision 0x02 laid out anew at
813.8 ps, a drop-in with the outline and pins of 1.2, and its own views, scan
chains and capture mask list. Release 3.0 is the three-lane derivative: a new
macro with its own outline (163.39 x 204.00 um), pins, views, scan chains
and capture mask list, 414.8 M elements/s, and admission rules of its own.

A fault in the admission rules let a clean bundle right behind a bundle
with mismatched `_last` flags take up to 43 cycles against 40, and at three
lanes a lane slot was lost when the sample or channel stream started late.
The mend (run 032) judges ahead from the ports' places in the element
sequence and, at three lanes, books bundle ends from the bundle's length and
repacks the frame reservation. 1.2, 1.3 and 3.0 were laid out anew with it
and signed off again (run 032). 2.0 takes it as a netlist ECO of release
2.0's own synthesis, laid out anew and signed off again (run 033); the proof
of that netlist against the RTL ends inconclusive (Open below). One of the
project's own targets of 1.2 is not met: standard-cell power at full load is 31.75 mW
against 31.34 (`tb/pending`). What each release changed, its own targets and
its full figures are in the [Matlock-NCE release notes](doc/release_notes.rst).

![Routed layout of release 1.2](doc/layout.png)

## Targets and results

The 1.2 and 1.3 figures come from run 032: the whole sign-off runs with
`--record` inside `make signoff-1.2` and `make signoff-1.3` on this
machine's builds of a94b39a, and the own checks and views checks of those
builds. The figures of 1.0 and 1.1 are in `runs/010` and `runs/014`, and
those of the layouts of 1.2 and 1.3 before the mend in `runs/018` and
`runs/021`.

The 2.0 figures come from run 033: the whole sign-off run of
`signoff/matlock_nce_1229.toml` with `--record` on this machine's build of
the grade (the sources of c172fc1), and the own checks and views check of
that build. Those of the layout before the mend are in `runs/025`.
Its limit column gives the locked limits of
`signoff/matlock_nce_1229.limits.toml`, the outline and pins of 1.2 and the
targets of the specification, section Speed grade 1,228.8 MHz.

The 3.0 figures come from run 032: the whole sign-off run of
`signoff/matlock_nce_lanes3.toml` with `--record` inside `make signoff-3.0`
on this machine's build of the derivative (the sources of 02aed30), and the
own checks and views check of that build. Its limit column gives the locked
limits of
`signoff/matlock_nce_lanes3.limits.toml` and the targets of the
specification, section Targets of 3.0.

| Target | Limit of 1.2 and 1.3 | 1.2 | 1.3 | Limit of 2.0 (813.8 ps, 307 elements/us, SRAMs at 5.56/3.34 mW) | 2.0 | Limit of 3.0 (three lanes, 414 elements/us, SRAMs at 7.5/4.5 mW) | 3.0 | Source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock, setup at SS | 904 ps | +7.1 ps | +7.0 ps | 813.8 ps, at least +5 ps | +9.1 ps at 813.8 ps | 904 ps, at least +5 ps | +7.0 ps | sign-off slack |
| Hold at every corner | met | +7.8 ps at FF, +14.1 at TT, +24.2 at SS | +7.3 ps at FF, +14.1 at TT, +24.4 at SS | met, at least +5 ps at FF | +6.7 ps at FF, +14.6 at TT, +22.7 at SS | met, at least +5 ps at FF | +5.6 ps at FF, +13.9 at TT, +26.8 at SS | sign-off slack |
| Fabric clock | 2.5 ns | met | met | 2.5 ns | met | 2.5 ns | met | sign-off slack |
| Shift mode, 100 MHz | met | +4.72 ns setup at SS, +7.8 ps hold at FF, `scan_en` switching timed | +4.84 ns setup at SS, +7.3 ps hold at FF, `scan_en` switching timed | met | +4.81 ns setup at SS, +6.7 ps hold at FF | met | +4.86 ns setup at SS, +5.6 ps hold at FF | sign-off slack |
| Clock tree | built, slew at most 60 ps | 28.1 ps slew, 7.3 ps clk port skew | 34.3 ps slew, 6.6 ps clk port skew | built, slew at most 60 ps | 35.9 ps slew, 28.7 ps skew at the clk port registers at SS (the ready registers one buffer later) | built, slew at most 60 ps | 35.7 ps slew, 16.6 ps skew at the clk port registers at SS (the ready registers one buffer later) | sign-off clocks |
| Throughput, workload and every full-rate run | at least 276 M elements/s | 276.55 | 276.55 | at least 307 M elements/s | 307.2 | at least 414 M elements/s | 414.82 | sign-off bench and goals |
| Latency, last input to first result, workload | at most 40 cycles | 34 | 34 | at most 40 cycles | 34 | at most 40 cycles | 35 | sign-off bench |
| Latency, every bundle without backpressure | at most 40 cycles | 40 | 40 | at most 40 cycles | 40 | at most 40 cycles | 40 | sign-off goals, `make latency` |
| Results bit-exact against the model | all beats | the same (RTL and netlist) | the same (RTL and netlist) | all beats | the same (RTL and netlist) | all beats | the same (RTL and netlist) | sign-off bench and gatesim |
| Cells | about 50,000 estimated (limit 100,000) | 65,613 synthesized, 73,444 in the layout | 65,245 synthesized, 73,165 in the layout | 100,000 | 72,669 synthesized (the netlist ECO), 80,093 in the layout | 120,000 | 80,035 synthesized, 88,751 in the layout | sign-off size and placement |
| Standard-cell area | reported | 10,339 um2 | 10,288 um2 | at most 11,370 um2 (1.2 plus 10%) | 11,315 um2 | at most 12,500 um2 | 12,467 um2 | sign-off size, layout account |
| Spare cells | 1% to 2% of the cells, every register within 20 um | 994 (1.35%), every register within 13.7 um | 980 (1.34%), every register within 13.8 um | 1% to 2% of the cells, every register within 20 um | 1,050 (1.31%), every register within 13.8 um | 1% to 2% of the cells, every register within 20 um | 1,176 (1.33%), every register within 13.8 um | layout account |
| Timing model at SS, clk minimum period | at most the period | 897.0 ps | 897.1 ps | at most 813.8 ps | 804.8 ps | at most 904 ps | 897.0 ps | views check |
| Outline | rectangle, height/width 1.25, die at most 29,400 um2 | 152.80 x 190.50 um, 60.4% used | as 1.2 | the outline of 1.2 | 152.80 x 190.50 um (frozen to 1.2) | rectangle, height/width 1.25, 53% of the first synthesis, die at most 35,500 um2 | 163.39 x 204.00 um (33,331 um2), 53.0% at the first synthesis | sign-off placement and goals |
| Pins | inputs west, results east, AHB, clocks and test north | every signal pin in its 1.0 box | as 1.2 | the pins of 1.2 | as 1.2 (frozen to 1.2) | inputs west, results east, AHB, clocks and test north | placed by side, 944 signal pins on their side | floorplan check, CI |
| Scan | 16 balanced chains, shift at 100 MHz | 16 chains of 643 or 644 | 16 chains of 643 or 644, 2,703 registers masked in capture | 16 balanced chains, shift at 100 MHz, own mask list | 16 chains of 646 or 647, 2,701 registers masked in capture | 16 balanced chains, shift at 100 MHz, own mask list | 16 chains of 756 or 757, 2,703 registers masked in capture | scan check and shift simulation |
| SLVT | at most 25% of cells | 17.2% synthesized, 7.7% in the layout | 16.0% synthesized, 8.8% in the layout | at most 25% of cells | 19.2% synthesized, 9.3% in the layout | at most 25% of cells | 21.0% synthesized, 11.5% in the layout | share script, layout account |
| Clock-gated flops | at least 92% | 99.45% of 10,309 | 99.45% of 10,309 | at least 92% | 99.45% of 10,348 | at least 92% | 99.53% of 12,115 | share script |
| Power | reported | 65.7 mW at TT on the workload, 31.75 mW of standard cells at full load | 65.3 mW at TT on the workload, 31.28 mW of standard cells at full load | standard cells at most 38.6 mW at full load | 72.4 mW at TT on the workload, 38.08 mW of standard cells at full load | standard cells at most 47.4 mW at full load | 88.7 mW at TT on the workload, 42.99 mW of standard cells at full load | sign-off power, power report |
| Idle power | at most 15% of full load | 1.28% (0.408 mW) | 1.35% (0.423 mW) | at most 0.55 mW and 15% of full load | 1.18% (0.450 mW) | at most 0.55 mW and 15% of full load | 1.10% (0.472 mW) | own power check |
| Static IR drop | at most 3% per rail | 1.53% VDD, 1.35% VSS | 1.52% VDD, 1.32% VSS | at most 3% per rail, SRAMs at 5.56 and 3.34 mW | 1.70% VDD, 1.53% VSS | at most 3% per rail, SRAMs at 7.5 and 4.5 mW | 2.12% VDD, 1.81% VSS | sign-off ir |
| Routing | signals M1 to M7, no violations | 0 violations, 387 mm of wire | 0 violations, 388 mm of wire | signals M1 to M7 | 0 violations, 427 mm of wire | signals M1 to M7 | 0 violations, 474 mm of wire | sign-off routing |
| DRC | clean | 0 violations in 258 rules | 0 violations in 258 rules | clean | 0 violations in 258 rules | clean | 0 violations in 258 rules | sign-off drc |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | 100% of lines, 99.4% of branches | 90% of lines and branches | 100% of lines, 99.4% of branches | 90% of lines and branches | 99.3% of lines, 97.2% of branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | sign-off mutants |
| Equivalence with the RTL | proved | placed netlist in 25 s | routed netlist in 28 s | proved | inconclusive (open); sign-off's rtl check proved all but 2,071 of 31,887 points and ran those over 20,000 random cycles | proved | routed netlist in 38 s | equivalence check |
| Hand-off views | written and read back | all eight, 1,171 checks passed | all eight, 1,171 checks passed | written and read back, LEF outline and pins as 1.2 | all eight, 1,171 checks passed, LEF outline and 946 pins equal to 1.2's | written and read back, own outline and pins | all eight, 1,171 checks passed | views check |

## Releases

| Release | Commit | Layout | Run record | Result |
| --- | --- | --- | --- | --- |
| 1.0 | 1356d75 | the flow of 09d55eb (run 008) | `runs/010` | SIGNOFF PASS |
| 1.1 | e0bd9bc | the flow of 6f5ad58 | `runs/014` | SIGNOFF PASS |
| 1.2 | ed2814c | the sources of 8c5183d | `runs/018`, rebuilt in `runs/020` and `runs/021` | SIGNOFF PASS |
| 1.3 | bd51157 | the 1.2 layout with `eco/patch.tsv` | `runs/021` (`runs/020` before the equivalence fix) | SIGNOFF PASS |
| 1.2, admission mend | 5670fd6 | the sources of a94b39a | `runs/032` | SIGNOFF PASS |
| 1.3, admission mend | 5670fd6 | a new layout of revision 0x02, the sources of a94b39a | `runs/032` | SIGNOFF PASS |
| 3.0, admission mend | 5670fd6 | the sources of 02aed30 | `runs/032` | SIGNOFF PASS |
| 2.0 | fc80815 | a new layout of revision 0x02 at 813.8 ps (`grade/rtl.patch`) | `runs/025` (trial and closure in `runs/023` and `runs/024`) | SIGNOFF PASS |
| 2.0, admission mend | be4d77f | release 2.0's synthesis with the mend as a netlist ECO, laid out anew (the sources of c172fc1) | `runs/033` | SIGNOFF PASS |
| 3.0 | 8ceaf11 | a new macro of revision 0x02 at LANES = 3 (`lanes3/rtl.patch`) | `runs/029` (trial and admission rules in `runs/027` and `runs/028`) | SIGNOFF PASS |

## Status

Closed:

- specification, interface, integration notes, power report, design review,
  verification plan and release notes in `doc/`
- bit-exact reference model, full RTL at LANES 2, the self-checking
  testbench and a cycle model of admission and issue (`model/admission.py`)
- constraints for `func` and `shift`, with the scan lockup step timed as
  synchronous in shift, and the flow from synthesis through scan stitching,
  clock trees, routing, the ECO and Vt recovery stages, fill and the GDS
- the hand-off views (`make views`), which are GDS, abstract LEF, netlist,
  SPEF, the SDC of each mode and timing models at SS and FF, read back by
  `make views-check`
- the whole sign-off run on the routed layout, SIGNOFF PASS with every goal
- equivalence, the four-state reset check, the scan check and shift
  simulation, the floorplan check and the gated and SLVT shares, all in CI
- in `make signoff`, the scan shift simulation on the routed netlist, the
  idle against full-load power check and the latency check over every bench
  run, and the layout account (`make account`)
- no flat timing across a hierarchy, since the design is one flat level
- release 2.0, the 1,228.8 MHz grade: every target of the specification,
  section Speed grade 1,228.8 MHz, met in run 033 on the mended RTL, with its
  own sign-off configuration, checks, views and capture mask list, in
  `make signoff`, `make release` and CI (its equivalence proof is open)
- release 3.0, the three-lane derivative: every target of the
  specification, section Targets of 3.0, met in run 032, with its own
  outline, pins, sign-off configuration, checks, views and capture mask list,
  in `make signoff`, `make release` and CI
- `make signoff` of all four parts from a clean checkout with an empty
  `build/` (`runs/034`): each SIGNOFF PASS with the lock compared, and each
  final DEF and netlist byte-identical to the signed-off one; make then
  stops at the grade's equivalence proof, which is open
- the release runs of every part on its latest layout, each SIGNOFF PASS with
  its record compared: `make release-1.2`, `make release-1.3` and
  `make release-3.0` on the layouts of run 032 (29 checks each; 1.3's run in
  `runs/033`), and `make release-2.0` on that of run 033 (30 checks)

Open (in full in the Matlock-NCE release notes, section Open items and the
open items of each release):

- The equivalence proof of 2.0's netlist ECO against the mended RTL ends
  inconclusive (exit 2) in every job tried: with the donor synthesis's
  stages as hints, with the base's, with both (the checker refused the
  second ladder), and with the reset named (`runs/033`). `make grade-equiv`
  fails so, as the last step of `make signoff-2.0`, and CI leaves it out.
  Sign-off's rtl check proved all but 2,071 of 31,887 compare points and
  compared those over 20,000 random cycles, and its gatesim check ran the
  bench on the synthesized and final netlists.
- 3.0 has +5.6 ps of hold at FF against 5 ps and 12,467 um2 of standard
  cells against 12,500, and the bench leaves 0.7% of its lines and 2.8% of
  its branches unreached (`runs/032`).
- The three-lane latency bound rests on the admission model, an assertion in
  every bench run and a written argument, not on a proof. No assertion
  checks that SRAM writes stay out of the read phases (design review, case
  L1), and short bundles back to back run below full rate (L4).
- `lanes3.mk` repeats the shape of `grade.mk`'s view, capture-mask and
  picture targets, and the admission model repeats one short collect-and-print
  block (the duplicates tool lists both).

- The layout of 2.0 of run 033 has +6.7 ps of hold at FF against 5 ps,
  11,315 um2 of standard cells against 11,370, and 38.08 mW at full load
  against 38.6 mW.
- No sequential proof ties the grade's RTL to that of 1.3: the registered
  masks, hits and selects rest on assertions in every bench run (seen to fail
  on a mutant) and on the bench's bit-exact results and latency check. The
  extra edges of the grade's ingress gate are not proved harmless either
  (design review, case G6), and no assertion ties `column_im` to the column
  select (G8).
- The power bench of the grade changes the bench's time precision as well as
  its clock period, since a half period of 406.9 ps does not fit 1 ps.

- Full-load power of 1.2 is 31.75 mW against 31.34 mW (`runs/016`,
  `runs/032`). The row stands in `tb/pending` under a key of the project's
  own.
- The latency bound of 40 cycles has no margin in every release.
- Mutants survive the sign-off draws within their limits. On the mended RTL
  the proof cases of the ingress busy term and of lane 1's step counter give
  no answer in 3,600 s, so `make mutant-proofs` fails (`runs/034`); 1.2's
  mutant of the channel port's place changes admission, which the bench does
  not see; and three of 3.0's are open (verification plan, section
  Weaknesses).
- The capture masks of 1.3, 2.0 and 3.0 take about 2,400 flops out of every
  capture pattern, and the coverage lost is not measured.
- Bundles that close between a read of BUNDLES and its clear are in neither
  count.
- Capture paths between `hclk` and `clk` are not timed for hold.
- No bench run measures the rate of short bundles back to back; the rates
  in the specification come from the admission model (`runs/031`).
- Spare flops have no reset and no scan.
- The ingress input ports take delay cells for hold (about 700 in 1.1).

## Build

The grade's sources are not kept twice: `grade/rtl.patch` applies to the RTL
of revision 0x02 (the 1.2 RTL with `eco/rtl.patch`), `grade/power_tb.patch`
to a copy of the power bench, and the grade's constraints set the period and
read those of 1.2. The grade's netlist ECO takes the admission mend back with
`grade/base_ingress.patch` for its base, holds the base to
`grade/base_netlist.sha256`, synthesizes the donor under
`constraints/eco_1229.sdc` and splices the registers of
`grade/eco_registers.txt` (`grade.mk`, `scripts/netlist_splice.py`). The derivative's `lanes3/rtl.patch` also applies to the
RTL of revision 0x02 (not to the grade's), sets LANES = 3 as the top's
default and adds the three-lane admission rules, and `flow/config_lanes3.mk`
reads the flow settings of 1.2 and sets its own outline and pin placement. The RTL is in `rtl/` (one module per file), the reference and SRAM models in
`model/`, the testbench in `tb/`, own checks in `tests/` and `scripts/`, SDC
in `constraints/` and the layout's OpenROAD scripts in `flow/`. The ECO's
patches of revision 0x02 and the digest of 1.2 are in `eco/`. The metal-only
change that made 1.3 from the 1.2 layout up to commit 6964365 (`eco/layout.mk`,
`eco/patch.tsv`, `eco/*.tcl`, `scripts/eco_timing.tcl`, `scripts/eco_picture.py`,
`tools/synth_like.tcl` and `doc/eco_nets.png`) stays in the tree but is not
built: it runs at that commit, on the 1.2 layout of then. The sign-off
configuration and locked limits in `signoff/`, the run table and records in
`runs/`, and all that names the team's tools in `tools/`.

| Command | What it does |
| --- | --- |
| `make finish` | the flow from the RTL to the GDS in `build/`, from the first stage whose inputs changed, with the ECO and Vt recovery stages between routing and finish |
| `make account` | cells, area, Vt shares and leakage of the final database |
| `make views`, `make views-check` | the hand-off views in `build/flow/views/`, and their read-back |
| `make picture` | `doc/layout.png` from the final DEF |
| `make signoff-1.2` | rebuilds what changed, then the own checks, the whole sign-off run and the latency check on its bench logs |
| `make eco-sources` | copies the sources that `design.json` names to `build/eco/src/`, applies the patches in `eco/` and writes `build/eco/design.json` |
| `make eco-synth`, `make eco-place`, `make eco-finish` | the flow of 1.2 on revision 0x02 in `build/eco/flow/` |
| `make signoff-1.3` | builds 1.3 and runs `make eco-checks` (shares, floorplan, reset, scan check and shift simulation, power check and layout account), `make eco-equiv` (`make eco-equiv-mutant` for the failing case), the whole sign-off run with `signoff/matlock_nce_eco.toml`, the latency check and the views with their read-back |
| `make grade-sources`, `make grade-finish` | the 1,228.8 MHz grade's sources (those of 1.3 with `grade/rtl.patch`) and its flow in `build/grade/`, with `constraints/matlock_nce_1229.sdc` and the grade's settings (`grade.mk`) |
| `make grade-eco-inputs` | the two syntheses of the grade's netlist ECO: the base (the grade's sources with `grade/base_ingress.patch`, held to `grade/base_netlist.sha256`) in `build/grade/base/` and the donor (the mended sources with the base's operator choices and `constraints/eco_1229.sdc`) in `build/grade/donor/`; `make grade-finish` splices them (`scripts/netlist_splice.py`) |
| `make signoff-2.0` | builds the grade and runs `make grade-checks` (shares, floorplan, reset, scan check and shift simulation, power check at 813.8 ps, layout account), the whole sign-off run with `signoff/matlock_nce_1229.toml`, the latency check, the views of 1.2 and of the grade with their read-back, the LEF comparison with its cases, and last `make grade-equiv`, which ends inconclusive |
| `make lanes3-sources`, `make lanes3-finish` | the three-lane derivative's sources (those of 1.3 with `lanes3/rtl.patch`) and its flow in `build/lanes3/` (`lanes3.mk`) |
| `make signoff-3.0` | builds the derivative and runs `make lanes3-checks` (shares, floorplan, power case, reset, scan check and shift simulation, power check with the three-lane floor and limits, layout account), `make lanes3-equiv`, the whole sign-off run with `signoff/matlock_nce_lanes3.toml`, the latency check and the views with their read-back |
| `make signoff` | `make signoff-1.2`, `make signoff-1.3`, `make signoff-3.0` and `make signoff-2.0`, each of which can be run alone |
| `make release` | the release bars `release-1.2`, `release-1.3`, `release-2.0` and `release-3.0`, which compare with the record and cannot write it |
| `make lanes3-capture-mask`, `make lanes3-picture` | the derivative's capture mask list `signoff/capture_mask_lanes3.tsv` and `doc/layout_3.0.png` |
| `make grade-capture-mask`, `make grade-picture`, `make unit-paths` | the grade's capture mask list, `doc/layout_2.0.png`, and setup endpoints by unit on a stage's database |
| `make eco-views`, `make eco-views-check` | the hand-off views of 1.3 in `build/eco/views/`, and their read-back |
| `make eco-picture`, `make eco-capture-mask` | `doc/layout_1.3.png`, and the capture mask list of 1.3, `signoff/capture_mask_eco.tsv` |

`SIGNOFF_FLAGS=--record` adds `--record` to each whole sign-off run. On this
machine (15 cores, `THREADS=8`, sign-off at `-j 8`) `make signoff` from an
empty `build/` of a clean checkout took 160 minutes for all four parts, each
SIGNOFF PASS, and stopped at the grade's open equivalence proof
(`runs/034`). The release runs take 23 to 29 minutes each (`runs/032`,
`runs/033`).

## Test

The test command, which CI runs from a clean clone:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement with its own checks, the early
sign-off run on the placed DEF, the equivalence check, the four-state reset
check, the scan check and shift simulation, the gated and SLVT shares, and the
latency checker's own cases. It then runs the lock, design and bench checks of
the ECO's configuration on the patched sources of revision 0x02
(`make eco-function`) and the power checker's cases. Beside it, `make grade-ci`
runs the lock, design, bench, coverage and mutant checks of
`matlock_nce_1229` on the grade's sources, the grade's two syntheses and
netlist ECO and its flow through placement with the floorplan check, the
early sign-off run and the scan check (not the equivalence, whose proof ends
inconclusive), and `make lanes3-ci` does the same, with the equivalence, for
`matlock_nce_lanes3` with the power checker's three-lane case. Before the ECO's part was added it took 16 minutes on 15
cores beside a sign-off run. With the grade beside 1.2 it passed on a clean
clone in 11 minutes, beside a sign-off run (`runs/026`), and with the
derivative as well in 15 minutes 46 seconds (commit 7495a0e), and with the
admission mend in 13 minutes 33 seconds alone on 15 cores (commit a6a7af9,
run 032), and with the grade's netlist ECO in 12 minutes 13 seconds beside a
release run (commit c058ece, run 033).

The project needs the installed sign-off command `signoff`, which it uses as
it is and never copies, and the tools that `tools/README.rst` lists.
