Matlock-NCE release notes
=========================

Matlock-NCE is the noise covariance estimator of an LTE/NR handset modem, one
flat hard macro on ASAP7 with six SRAMs and two lanes. Releases 1.0 to 1.3
are built for 904 ps (1,105.92 MHz) at SS, 0.63 V, 100 C, and each was
signed off with SIGNOFF PASS. Release 1.2 is the tape-out base, and 1.3 is a
metal-only change on it. Release 2.0 is the 1,228.8 MHz grade of the same
block, signed off with SIGNOFF PASS at 813.8 ps. Release 3.0 is the
three-lane derivative (LANES = 3) at 904 ps, a new macro with its own
outline and pins, signed off with SIGNOFF PASS.

Every figure below names the run that made it. The run records are in
``runs/``.

Admission mend
--------------

A clean bundle right behind a bundle with mismatched ``_last`` flags could
take up to 43 cycles from its last input to its first result beat, against
the 40 that the interface promises, in every part, and at three lanes a
lane slot was lost when the sample or channel stream started a few cycles
after the others (design review, cases M1 and M2). The RTL of every part is
mended, and 1.2, 1.3 and 3.0 were laid out anew with it and signed off again
(run 032). Release 2.0 takes the mend as a netlist ECO of its own synthesis,
laid out anew and signed off again (run 033). Their outlines, pins, ports,
budgets and registers are unchanged but for the 24 registers that the mend
adds, but their cells, scan chains, views and capture mask lists are new, and
the chip must take them from runs 032 and 033.

Changes
~~~~~~~

- The ingress judges a stream ahead from the ports' places in the element
  sequence, not from their counts, which held the beats past a mismatched
  bundle's length until it closed (specification, section Ingress).
- At three lanes the ingress keeps each open bundle's length, books an
  element and its end from it, and repacks the frame reservation from the
  elements booked and not issued (section Admission at three lanes).
- 1.3 is a new layout of revision 0x02 with the flow of 1.2, no longer a
  metal-only change of the 1.2 layout. That change stays in the tree for the
  1.2 layout of commit 6964365 (specification, section Revision 0x02).
- 3.0's ingress gate takes the LVT cell and its ready registers are clocked
  one buffer after their leaf (section Outline and floorplan of the
  derivative).
- The admission model runs the failing sequences as directed cases.
- 2.0's netlist is release 2.0's synthesis with the data cones of the three
  ready registers and the 24 ``port_index`` registers taken from a synthesis
  of the mended RTL (specification, section Speed grade 1,228.8 MHz). Every
  new synthesis of the mended RTL missed 813.8 ps and grew past the area
  limit. Its ingress gate takes the SLVT cell, its ready registers are
  clocked one buffer after their leaf, and its ECO and Vt recovery stages
  keep 8 and 9 ps of setup.

Figures
~~~~~~~

- 1.2: SIGNOFF PASS, 28 checks. Setup +7.1 ps at SS, hold +7.8 ps at FF,
  65,613 cells synthesized and 73,444 in the layout, 10,339 um2 of standard
  cells, 994 spares, SLVT 7.7% in the layout, 31.75 mW at full load and
  0.408 mW idle, IR drop 1.53% VDD and 1.35% VSS, timing model at SS
  897.0 ps, views check 1,171 passed, 300 registers in the capture mask list.
- 1.3: SIGNOFF PASS, 28 checks. Setup +7.0 ps at SS, hold +7.3 ps at FF,
  65,245 cells synthesized and 73,165 in the layout, 10,288 um2, 980 spares,
  SLVT 8.8%, 31.28 mW at full load and 0.423 mW idle, IR drop 1.52% and
  1.32%, timing model 897.1 ps, views check 1,171 passed, 2,703 registers in
  the capture mask list.
- 3.0: SIGNOFF PASS, 28 checks. Setup +7.0 ps at SS, hold +5.6 ps at FF,
  80,035 cells synthesized and 88,751 in the layout, 12,467 um2, 1,176
  spares, SLVT 11.5%, 42.99 mW at full load and 0.472 mW idle, IR drop
  2.12% and 1.81%, timing model 897.0 ps, views check 1,171
  passed, 2,703 registers in the capture mask list.
- 2.0: SIGNOFF PASS, 29 checks. Setup +9.1 ps at SS, hold +6.7 ps at FF,
  72,669 cells synthesized and 80,093 in the layout, 11,315 um2 of standard
  cells, 1,050 spares, SLVT 9.3% in the layout, 38.08 mW at full load and
  0.450 mW idle, IR drop 1.70% VDD and 1.53% VSS, timing model at SS
  804.8 ps, views check 1,171 passed, 2,701 registers in the capture mask
  list (run 033).
- Every part: 276.55, 307.2 or 414.82 elements/us, 34 or 35 cycles on the
  workload and 40 at worst over every bench run, last_mismatch and llr_last
  included.

Open items
~~~~~~~~~~

- The proof of 2.0's netlist ECO against its RTL ends inconclusive in every
  form tried (run 033). Sign-off's rtl check proved all but 2,071 of its
  31,887 compare points and ran those over 20,000 random cycles, and its
  gatesim check ran the bench on the synthesized and the final netlist. CI
  leaves the proof out.
- 2.0 keeps 6.7 ps of hold at FF against 5 ps, 55 um2 of its area limit and
  0.5 mW of its full-load power limit.
- 1.2's full-load power rose to 31.75 mW against its 31.34 mW limit.
- ``make release-1.2``, ``make release-1.3`` and ``make release-3.0`` passed
  on the new layouts (SIGNOFF PASS, 29 checks each, the records compared, in
  27, 24 and 29 minutes; 1.3's in run 033), and ``make release-2.0`` on its
  layout of run 033 (30 checks, 23 minutes).
- 3.0's hold at FF is +5.6 ps against 5, and its standard-cell area is
  12,467 um2 against 12,500. Its coverage is 99.3% of lines and 97.2% of
  branches.

Release 3.0
-----------

Release 3.0 is the block at LANES = 3 for four-carrier modems, with the
function of revision 0x02. Three lanes carry 414.7 M elements/s at 904 ps.
Its level and sign-off configuration are ``matlock_nce_lanes3``, with the
locked limits of ``signoff/matlock_nce_lanes3.limits.toml``. It is a new
macro: its outline, pins, views, scan chains and capture mask list are its
own, and it does not drop in for the two-lane parts. Clocks, modes, ports,
port budgets and the latency bound of 40 cycles are those of 1.2.

.. list-table:: Limits of 3.0 that differ from 1.2 and 1.3
   :header-rows: 1

   * - Limit
     - 1.2 and 1.3
     - 3.0
   * - Lanes
     - 2
     - 3
   * - Throughput, workload and every full-rate run
     - at least 276 elements/us
     - at least 414 elements/us
   * - Cells
     - 100,000
     - 120,000
   * - Die
     - at most 29,400 um2
     - at most 35,500 um2, 53% of the first synthesis
   * - SRAM power for static IR drop, 256x128 and smaller macros
     - 5 and 3 mW
     - 7.5 and 4.5 mW, for six accesses a frame

Changes in 3.0
~~~~~~~~~~~~~~

- The RTL is that of revision 0x02 with ``lanes3/rtl.patch``: LANES = 3 as
  the top's default, and admission by a frame reservation (a worst-case copy
  of the issue schedule in the ingress), exact counts once a bundle's length
  is known and the slot release in the close cycle, all at three lanes only
  (specification, section Three-lane derivative; runs 027 and 028).
- Outline 163.386 x 204.002 um, sized at the first synthesis for 53%; the
  SRAM columns of 1.2 on the taller core; pins placed by side
  (``flow/config_lanes3.mk``, ``flow/pin_sides.tcl``); the repairs keep 5%
  inside the slew limit.
- The admission model takes the lane count and rule sets; the floorplan
  check takes each outline; the power check takes a full-load floor and mW
  limits; the unit report gives each unit's place and each SRAM's read to
  each lane.
- Design review cases L1 to L5.

Figures of 3.0
~~~~~~~~~~~~~~

From run 029: setup +7.0 ps at SS, hold +8.3 ps at FF, 414.82
elements/us in the workload and llr_last, latency 35 cycles in the workload
and 40 at worst over every bench run, 79,301 cells synthesized and 87,551 in
the layout, 12,302 um2 of standard cells, SLVT 9.1%, 99.53% of flops
gated, 42.70 mW of standard cells at full load and 0.474 mW idle (1.11%),
IR drop 2.12% VDD and 1.81% VSS, 1,134 spares (1.30%) with every register
within 13.7 um, 16 chains of 750 or 751 flops, 2,701 registers in the
capture mask list (``signoff/capture_mask_lanes3.tsv``), timing model at SS
897.0 ps, views check 1,171 passed.

Open items of 3.0
~~~~~~~~~~~~~~~~~

- Setup (+7.0 ps) and hold (+8.3 ps) are within 3.3 ps of their 5 ps
  targets, and standard-cell area is 198 um2 under its limit.
- The latency bound at three lanes rests on the admission model, the
  assertion in every bench run and a written argument, not on a proof.
- No assertion checks that SRAM writes stay out of the read phases (design
  review, case L1); the take rule keeps them out.
- Short bundles back to back run below full rate, since each holds a result
  buffer (case L4).
- A clean checkout has not yet rebuilt 1.2, 1.3, 2.0 and 3.0 with ``make
  signoff`` in one run.

Release 2.0
-----------

Release 2.0 is the 1,228.8 MHz speed grade (813.8 ps at SS, ten times the
122.88 Msps sample rate), a new layout of the block with the function of
revision 0x02. Its level and sign-off configuration are ``matlock_nce_1229``,
with the locked limits of ``signoff/matlock_nce_1229.limits.toml``. It must
drop in for the 1,105.92 MHz part, so the outline, the pins, the port budgets
in nanoseconds, the modes and the latency bound of 40 core cycles are those
of 1.2 and 1.3.

.. list-table:: Limits of 2.0 that differ from 1.2 and 1.3
   :header-rows: 1

   * - Limit
     - 1.2 and 1.3
     - 2.0
   * - Core clock at SS
     - 904 ps
     - 813.8 ps
   * - Throughput, workload and every full-rate run
     - at least 276 elements/us
     - at least 307 elements/us
   * - SRAM power for static IR drop, 256x128 and smaller macros
     - 5 and 3 mW
     - 5.56 and 3.34 mW, scaled with the clock

Changes in 2.0
~~~~~~~~~~~~~~

- The grade's RTL is the RTL of revision 0x02 with ``grade/rtl.patch``: the
  ingress gate opens on an offered last result beat instead of
  ``res_ready``, the accumulator registers its lane masks and slot hits a
  cycle ahead from the term stages' next tags, and the term units pick each
  multiplier operand by one level of AND-OR. No pipeline cycle moves
  (specification, section Speed grade 1,228.8 MHz).
- Synthesis bars the full adder cell and takes the higher effort; the
  ingress gate stands by its enable's driver with the LVT cell; the repairs
  close every end within reach (runs 023 and 024).
- The constraints take the functional core period as a parameter; the
  grade's files set 813.8 ps and read those of 1.2. The sign-off
  configurations of 1.2, 1.3 and 2.0 share ``signoff/matlock_nce_common.toml``.
- The grade's own power check runs a copy of the power bench at 813.8 ps
  and holds each window's period to the SDC's. ``scripts/compare_lef.py``
  holds the grade's abstract to the outline and pins of 1.2.
- Design review cases G1 to G17.

Figures of 2.0
~~~~~~~~~~~~~~

From run 025 (the whole sign-off run with ``--record``, the release run, the
own checks and the views check of the grade's build):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - Target
   * - Sign-off
     - SIGNOFF PASS, 29 passed; release run SIGNOFF PASS
     - SIGNOFF PASS of ``matlock_nce_1229``
   * - Setup at SS in func
     - +6.1 ps (``llr_valid`` to ``u_ingress.u_chn_skid.in_ready``)
     - at least +5 ps at 813.8 ps
   * - Hold at FF in func and shift
     - +8.2 ps (``u_buffer.chn_wd[171]`` to ``chn_wd[199]`` SI)
     - at least +5 ps
   * - Throughput, workload and every full-rate run
     - 307.2 elements/us
     - at least 307
   * - Latency, every bundle without backpressure
     - 40 cycles, workload 34
     - at most 40
   * - SLVT share of the layout's cells
     - 9.6% (7,690 of 79,977)
     - at most 25%
   * - Standard-cell area
     - 11,273 um2
     - at most 11,370 um2
   * - Standard-cell power at full load, TT, three seeds
     - 37.95 mW (37.92 to 37.97)
     - at most 38.6 mW
   * - Idle standard-cell power
     - 0.478 mW, 1.26%
     - at most 0.55 mW and 15%
   * - Clock-gated flops
     - 99.45% of 10,324
     - at least 92%
   * - Static IR drop
     - 1.70% VDD, 1.48% VSS
     - at most 3%
   * - Spare cells
     - 1,022 (1.28%), every register within 15.2 um
     - 1% to 2%, within 20 um
   * - Outline and pins
     - frozen check against 1.2 passed; LEF outline and 946 pins equal to
       1.2's
     - the same as 1.2
   * - Timing model at SS, clk minimum period
     - 806.8 ps
     - at most 813.8 ps

Open items of 2.0
~~~~~~~~~~~~~~~~~

- Setup (+6.1 ps) and hold (+8.2 ps) are within 3.2 ps of their targets, and
  full-load power within 2% of its limit.
- No sequential proof ties the grade's RTL to that of 1.3 (design review,
  G3); the extra edges of the ingress gate are not proved harmless (G6); no
  assertion ties ``column_im`` to the column select (G8).
- The grade's power bench changes the bench's time precision as well as its
  clock period, since 406.9 ps does not fit a 1 ps precision.
- The coverage lost to the grade's capture mask (2,705 registers) is not
  measured.

Release 1.3
-----------

Release 1.3 (commit bd51157, run 021) is the first change made on the 1.2
layout as after tape-out, on metal and via layers alone. A word write to
``BUNDLES`` clears the bundle count, and ``REVISION`` reads 0x02. The change
uses 27 spare cells and the revision ties, reroutes 77 nets on M1 to M5, and
leaves every cell and the masks from V5 up as they are. It follows the design
review, cases E1 to E8, and runs 019 to 021.

Changes in 1.3
~~~~~~~~~~~~~~

- The RTL change and the testbench change are patches in ``eco/``. Make
  applies them to a copy under ``build/eco/src/``. The RTL, constraints,
  layout scripts and sign-off configuration of 1.2 are as they were, and make
  still rebuilds the 1.2 database, which the ECO stage checks against the
  committed digest of release 1.2 before it starts.
- The gate-level patch (``eco/patch.tsv``, specification, section Revision
  0x02) decodes the clear from flop outputs in 5 spare gates and buffers it
  in 3. It ANDs the clear into the counter's D gates in 18 and into the
  result gate's enable in 1, and moves the inputs of revision bits 0 and 1 to
  their other ties.
- The stage routes the 77 changed nets alone on M1 to M5, with every other
  net held as special wiring, and splices their wires back. The router
  therefore re-lays nothing else.
- The ECO has its own sign-off configuration
  (``signoff/matlock_nce_eco.toml``) with the locked limits, a frozen table
  and goals on the cells and nets changed. The own checks know it. The
  layout account names the spares in use and reads the revision from the
  ties, the patch's paths are timed (``make eco-timing``), and the ECO has
  its own capture mask list.
- The patched RTL is synthesized with the operator choices of the 1.2
  synthesis, so that its multipliers and adders are those that the ECO
  netlist keeps. Sign-off's equiv and the own equivalence check prove the
  ECO netlist against it and against the patched RTL (run 021).

.. figure:: eco_nets.png
   :width: 60%

   The wires of the 77 nets of the patch by layer, and the 27 spares in use,
   over the die and the SRAMs (``make eco-picture``).

Compatibility of 1.3
~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps every cell, the clock tree, the pins and the masks from V5
up of 1.2. Its scan chains are those of 1.2 in the same order, so the shift
and chain tests of 1.2 apply. Capture patterns of 1.2 apply only with the
1.3 mask list, because the clear reaches the counter and the result unit's
clock gate from fields held on ``hclk`` (integration notes, section Release
1.3). Software tells the revisions apart by ID bits 7:0.

Targets of 1.3
~~~~~~~~~~~~~~

Each target is measured by the same committed scripts on both layouts (runs
019 to 021).

.. list-table::
   :header-rows: 1

   * - Target of 1.3
     - Limit
     - 1.2
     - 1.3
     - Source
   * - Base layers
     - the 1.2 layout, with no cell added, removed, resized or moved
     - the release layout, equal to its committed digest
       (``eco/release-1.2.digest``)
     - start equal to the digest, frozen base_layers, placement and
       clock_tree pass, and cells added, removed, resized and moved are 0
     - layout digest, sign-off frozen and goals
   * - Masks
     - V5 and above unchanged, and the changed ones listed
     -
     - V5 to M9 unchanged, M1 to M5 and V1 to V4 changed (9 of 42 GDS
       layers)
     - sign-off frozen layers, layout digest ``layers``
   * - Nets rerouted
     - only the patch's own nets
     -
     - 77, the count of the nets of ``eco/patch.tsv`` (27 new)
     - sign-off ``nets_rerouted``, goal
   * - Spares used
     - each named with the net it serves, and the rest tied, open and
       dont_touch
     - none
     - 27 in 7 groups, each named in the account, and 953 left
     - layout account with the patch list
   * - Setup at SS in func, worst new path reported
     - at least +5 ps
     - +6.60 ps
     - +5.67 ps, through the patch's nets +11.5 ps, through the gate enable
       +340.2 ps
     - sign-off slack, ``make eco-timing``
   * - Hold at FF in func and shift, worst new path reported
     - at least +5 ps
     - +6.81 ps
     - +6.81 ps, through the patch's nets +11.9 ps, through the gate enable
       +152.4 ps
     - sign-off slack, ``make eco-timing``
   * - Standard-cell power at full load, TT, mean of three seeds
     - at most 31.77 mW
     - 31.61 mW
     - 31.61 mW
     - own power check
   * - Idle standard-cell power
     - at most 0.443 mW, within 15% of full load
     - 0.416 mW, 1.32%
     - 0.416 mW, 1.32%
     - own power check
   * - REVISION, ID
     - 0x02, 0x4E43_4502
     - 0x01, 0x4E43_4501
     - 0x02, 0x4E43_4502 in the bench on the ECO netlist and in the account
     - sign-off gatesim, layout account

Figures of 1.3
~~~~~~~~~~~~~~

The figures come from run 021, the whole sign-off run of the ECO with
``--record`` inside ``make signoff`` on a clean checkout of 1455fec, and from
the own checks of the same build. The views check is that of run 020, on the
same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.3
     - Source
   * - Core clock, setup at SS
     - 904 ps
     - +5.7 ps
     - sign-off slack
   * - Hold at every corner
     - met
     - +6.8 ps at FF, +12.8 at TT, +24.3 at SS
     - sign-off slack
   * - Fabric clock
     - 2.5 ns
     - met
     - sign-off slack
   * - Shift mode, 100 MHz
     - met
     - +4.82 ns setup at SS, +6.8 ps hold at FF, ``scan_en`` switching timed
       as in 1.2
     - sign-off slack
   * - Clock tree
     - built, slew at most 60 ps
     - the 1.2 tree unchanged (frozen clock_tree), and the clear opens the
       result gate through its enable
     - sign-off clocks
   * - Throughput, workload and every full-rate run
     - at least 276 M elements/s
     - 276.55
     - sign-off bench and goals
   * - Latency, last input to first result, workload
     - at most 40 cycles
     - 34
     - sign-off bench
   * - Latency, every bundle without backpressure
     - at most 40 cycles
     - 40, every run judged
     - sign-off goals and latency check (``make latency``)
   * - Results bit-exact against the model
     - all beats
     - the same, with the clears of the patched bench
     - sign-off bench and gatesim
   * - Cells
     - about 50,000 estimated (limit 100,000 planned)
     - 65,442 synthesized from the patched RTL with the operator choices of
       1.2, and the 73,367 cells of 1.2 in the layout, 27 spares of them in
       use
     - sign-off size and placement
   * - Outline
     - rectangle, height/width 1.25, die at most 29,400 um2
     - the outline of 1.2, 60.4% used
     - sign-off placement and goals
   * - Pins
     - inputs west, results east, AHB, clocks and test north
     - the pins of 1.2 (frozen pins and pin_order)
     - floorplan check, CI, pin map (``flow/pin_map.tsv``)
   * - Scan
     - 16 balanced chains, shift at 100 MHz
     - the chains of 1.2 in the same order, with 2,703 registers to mask in
       capture (``signoff/capture_mask_eco.tsv``)
     - scan check and shift simulation on the placed and routed netlists
   * - SLVT
     - at most 25% of cells
     - 18.2% synthesized (patched RTL), 8.5% in the layout
     - share script, layout account
   * - Clock-gated flops
     - at least 92%
     - 99.45% of 10,285
     - share script
   * - Power
     - reported
     - 65.5 mW at TT on the workload, and 31.61 mW of standard cells at full
       load
     - sign-off power, Matlock-NCE power report
   * - Idle power
     - at most 15% of full load
     - 1.32% (0.416 mW), worst of three seeds
     - own power check (``make -f tools/power.mk power``)
   * - Static IR drop
     - at most 3% per rail
     - 1.52% VDD, 1.31% VSS
     - sign-off ir
   * - Routing
     - signals M1 to M7, no violations
     - 0 router violations in the ECO, 77 nets rerouted on M1 to M5, 386.5 mm
       of wire
     - sign-off routing
   * - DRC
     - clean
     - 0 violations in 258 rules
     - sign-off drc
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 99.4% of branches, with the patched bench
     - sign-off coverage
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 27 of 30, 17 of 20
     - sign-off mutants
   * - Equivalence
     - proved
     - routed ECO netlist against the patched RTL proved in 29 s, and
       sign-off equiv and rtl pass
     - ``make eco-equiv``
   * - Hand-off views
     - written and read back
     - all eight read back (1,171 checks), every port arc within its budget,
       SS model clk minimum period 898.8 ps
     - views check of run 020 (``make eco-views-check``)

Release runs of 1.3
~~~~~~~~~~~~~~~~~~~

The layout of 1.3 is the 1.2 layout with ``eco/patch.tsv``. The release is
recorded in run 021, and run 020 records it before the equivalence fix.

From a clean checkout, ``make signoff`` rebuilds the 1.2 layout and signs it
off, then builds the ECO on it and signs that off. In run 021 a clean
checkout did both with SIGNOFF PASS. The rebuilt 1.2 layout matched the
release's digest cell for cell and layer for layer, and the ECO passed every
check and goal, its own equivalence check and the timing of its patch.

- ``make signoff`` from an empty ``build/`` took 84 minutes on 15 cores, 36
  for 1.2 and 48 for 1.3. The lock was compared and ``--record`` given for
  1.3, and both parts gave SIGNOFF PASS.
- ``make release-1.2`` took 32 minutes and ``make release-1.3`` 27 minutes,
  both SIGNOFF PASS.

Open items
~~~~~~~~~~

These items stand at release 1.3.

- The 1.3 capture mask takes the 2,390 flops behind the result clock gate
  out of every capture pattern. The coverage lost is not measured.
- A clear and the read before it are two accesses, so bundles that close
  between them are in neither count (interface specification). No bench run
  meets a clear with ``hresetn``, and the bench's windows for clears rest on
  the specification's result schedule with no margin.
- Five mutants survive the sign-off draw (4, 24, 93, 94 and 109). On the
  1.2 RTL the project's mutant proofs (``make mutant-proof``) proved 4, 24
  and 93 equivalent. Mutant 109 gave no answer within 1,800 s, and 94 is
  argued only (verification plan, section Weaknesses).
- The latency bound has no margin. Two one-element bundles back to back take
  exactly 40 cycles, and LANES = 3 would take 41.
- Short bundles cost throughput, since each holds a result buffer for about
  4 L + 31 cycles, and no run measures a rate below 17-element bundles.
- Standard-cell power at full load is 31.61 mW against the 1.2 limit of
  31.34 mW (1.1 plus 1%). The netlist of the revision field alone reached
  31.34 mW, and the spare flops' clock pins add 0.16 mW while their units
  run. Three ways of clocking the spare flops were built and none met the
  limit (run 016). The row stands in ``tb/pending`` under a key of the
  project's own.
- Hold at FF has 6.8 ps and setup at SS 6.6 ps in 1.2, within 1.8 ps of the
  5 ps targets.
- The crossing check takes ``scan_en`` as 0 in both modes, so capture paths
  between ``hclk`` and ``clk`` are timed for setup only. Their hold is cut,
  and the pattern generator must mask the registers that capture them
  (integration notes, section Scan).
- A spare flop has no reset and no scan, and runs only while its unit's gate
  is open. A fix that uses one must settle both (integration notes, section
  ECO provisions).
- The input ports into the ingress skid buffers still take about 700 delay
  cells for hold, because the ingress subtree is clocked after the mean
  arrival that the port delays count from.

Release 1.2
-----------

Release 1.2 (commit ed2814c, run 018) is the tape-out base. It holds 980
spare cells in 70 groups, makes ID bits 7:0 a revision field that metal can
set, and times ``scan_en`` switching at sign-off. It adds what the hand-off
review found missing (design review, cases H1 to H3, runs 015 to 018).

Changes in 1.2
~~~~~~~~~~~~~~

After release 1.1 the RTL changed once more, for a reason from the hand-off
review (design review, case H2). ID bits 7:0 are now the revision field,
0x01 in release 1.2, so ID still reads 0x4E43_4501. Each bit has its own
tie-high, tie-low and buffer cells (``rtl/revision_bit.sv``), held through
synthesis and layout, so that a metal revision can set a new value. The reset
check, the mutant proofs and equivalence read the kit's models or Liberty of
these cells. A scratch build with the revision at 0x02 failed every
testbench run at its ID read (run 015).

- 70 groups of 14 spare cells are placed, tied off, dont_touch and within
  13.8 um of every register. Their flops hang below the nearest unit clock
  gate (specification and integration notes, section ECO provisions).
- The cells of the revision field are placed side by side near the AHB
  slave's read logic.
- Shift mode leaves ``scan_en`` free, with a port delay on ``hclk`` as well
  as ``clk``, so its switching is timed for setup and hold at every SE pin
  and clock gate test enable at SS, TT and FF.
- The flow's fast corner reads the XOR and XNOR arcs that sign-off times
  (tool notes, section Layout).

Compatibility of 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes the RTL for the revision field, adds the spare cells and
the revision cells to the layout, and times ``scan_en`` in shift. The
outline, the pin map, the macro placement and the func SDC are those of 1.1.
Its scan chains hold the same flops as 1.1 in another order, so patterns are
written for each layout. Releases 1.0 and 1.1 stay buildable from their
commits.

Targets of 1.2
~~~~~~~~~~~~~~

Each target is measured on both layouts by the same committed account script
and power check (runs 016 and 018).

.. list-table::
   :header-rows: 1

   * - Target of 1.2
     - Limit
     - 1.1
     - 1.2
     - Source
   * - Setup at SS in func
     - at least +5 ps
     - +7.1 ps
     - +6.6 ps
     - sign-off slack
   * - Hold at FF in func and shift
     - at least +5 ps
     - +6.4 ps
     - +6.8 ps in both modes
     - sign-off slack
   * - Spare cells
     - 1.0% to 2.0% of the layout's cells, every register within 20 um of a
       group
     - none
     - 980 (1.34% of 73,367) in 70 groups, every register within 13.8 um
     - layout account (``make account``)
   * - Cells other than spares and their ties
     - at most 72,580
     - 71,861
     - 72,317 (1,050 spares and ties besides)
     - layout account
   * - Standard-cell area other than spares and their ties
     - at most 10,270 um2
     - 10,167.86 um2
     - 10,214.86 um2 (10,338.36 with them)
     - layout account
   * - Standard-cell power at full load, TT, mean of three seeds
     - at most 31.34 mW
     - 31.03 mW
     - 31.61 mW, not met (``tb/pending``), of which the spares take
       0.156 mW
     - own power check, ``power-spares``
   * - Idle standard-cell power
     - at most 0.443 mW, within 15% of full load
     - 0.403 mW, 1.30%
     - 0.416 mW, 1.32%, of which the spares take 1.1 uW, all leakage, with
       their clock pins still
     - own power check, ``power-spares``
   * - Standard-cell leakage at SS and TT
     - reported
     - 0.667 and 0.084 mW
     - 0.710 and 0.091 mW, of which spares and ties take 0.0096 and 0.0011 mW
     - layout account
   * - SLVT share of the layout's cells
     - at most 25%
     - 7.73%
     - 8.48%
     - layout account

Figures of 1.2
~~~~~~~~~~~~~~

The figures come from run 018, the whole sign-off run with ``--record``
inside ``make signoff`` on a clean checkout of 8c5183d, and from the own
checks and the views check of the same build.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.2
     - Source
   * - Core clock, setup at SS
     - 904 ps
     - +6.6 ps
     - sign-off slack
   * - Hold at every corner
     - met
     - +6.8 ps at FF, +12.8 at TT, +24.3 at SS
     - sign-off slack
   * - Fabric clock
     - 2.5 ns
     - met
     - sign-off slack
   * - Shift mode, 100 MHz
     - met
     - +4.82 ns setup at SS, +6.8 ps hold at FF, ``scan_en`` switching timed
       for setup and hold at every SE pin and gate test enable
     - sign-off slack
   * - Clock tree
     - built, slew at most 60 ps
     - 34.1 ps slew, 9.5 ps clk port skew, 254 ps mean clk arrival at SS
     - sign-off clocks
   * - Throughput, workload and every full-rate run
     - at least 276 M elements/s
     - 276.55
     - sign-off bench and goals
   * - Latency, last input to first result, workload
     - at most 40 cycles
     - 34
     - sign-off bench
   * - Latency, every bundle without backpressure
     - at most 40 cycles
     - 40, every run judged
     - sign-off goals and latency check (``make latency``)
   * - Results bit-exact against the model
     - all beats
     - the same
     - sign-off bench and gatesim
   * - Cells
     - about 50,000 estimated (limit 100,000 planned)
     - 66,154 synthesized, 73,367 in the layout (980 spares and 70 ties
       among them)
     - sign-off size and placement, run 000 for the first synthesis (62,246)
   * - Outline
     - rectangle, height/width 1.25, die at most 29,400 um2
     - the outline of 1.0 and 1.1, 60.4% used
     - sign-off placement and goals
   * - Pins
     - inputs west, results east, AHB, clocks and test north
     - every signal pin in its 1.0 box
     - floorplan check, CI, pin map (``flow/pin_map.tsv``)
   * - Scan
     - 16 balanced chains, shift at 100 MHz
     - 16 chains of 642 or 643, ordered clock gate by clock gate, with 140
       spare flops outside the chains
     - scan check and shift simulation on the placed and routed netlists
   * - SLVT
     - at most 25% of cells
     - 19.0% synthesized, 8.5% in the layout
     - share script (CI), layout account
   * - Clock-gated flops
     - at least 92%
     - 99.45% of 10,285
     - share script, CI
   * - Power
     - reported
     - 65.5 mW at TT on the workload, and 31.61 mW of standard cells at full
       load
     - sign-off power, Matlock-NCE power report
   * - Idle power
     - at most 15% of full load
     - 1.32% (0.416 mW), worst of three seeds
     - own power check (``make -f tools/power.mk power``)
   * - Static IR drop
     - at most 3% per rail
     - 1.52% VDD, 1.31% VSS
     - sign-off ir
   * - Routing
     - signals M1 to M7, no violations
     - 0 router violations, no signal above M7, 386 mm of wire
     - sign-off routing
   * - DRC
     - clean
     - 0 violations in 258 rules
     - sign-off drc
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 99.4% of branches
     - sign-off coverage, CI
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 17 of 20
     - sign-off mutants, CI
   * - Equivalence, placed netlist against RTL
     - proved
     - proved in 46 s
     - equivalence check, CI
   * - Hand-off views
     - written and read back
     - all eight read back, every port arc within its budget, ``scan_en`` on
       ``clk`` and ``hclk``, SS model clk minimum period 898.8 ps
     - views check (``make views-check``)

Release runs of 1.2
~~~~~~~~~~~~~~~~~~~

The layout of 1.2 is built from the sources of 8c5183d.

- ``make signoff`` took 75 minutes on 15 cores, with ``--record`` and the
  lock compared, and ``make release`` 53 minutes, both SIGNOFF PASS (run
  018).
- ``make release-1.2`` ran again on this machine's rebuild in 24 minutes,
  SIGNOFF PASS (run 020).
- ``make signoff-1.2`` and ``make release-1.2`` ran again from a clean
  checkout of 1455fec, both SIGNOFF PASS (run 021).

Release 1.1
-----------

Release 1.1 (commit e0bd9bc, run 014) took back area and power that the 1.0
layout spent on repair (runs 011 to 013). It keeps the RTL, the SDC, the
outline, the pins and the macro placement of 1.0, and changes the layout
flow only.

Changes in 1.1
~~~~~~~~~~~~~~

- Hold is repaired once, on the global routes, with RVT delay cells, to a
  9 ps margin. The margin is set from the measured difference between that
  estimate and sign-off at FF.
- Scan chains are stitched clock gate by clock gate, which took the hold
  buffers on scan paths from 4,742 to 202.
- The wire values of placement and global route are fitted to sign-off's
  extraction, and ``scan_en`` is bounded at 3 ns for its tree.
- Cells with slack take a smaller drive on the global routes and a slower Vt
  on the routed layout, and the clock tree is built without its two largest
  buffers.
- Every signal pin keeps its 1.0 box (``flow/pin_map.tsv``).

Compatibility of 1.1
~~~~~~~~~~~~~~~~~~~~

The scan chains of 1.1 hold different flops from those of 1.0, in a
different order, so patterns written for 1.0 do not apply (integration
notes, section Scan). Release 1.0 stays buildable from its commit.

Targets of 1.1
~~~~~~~~~~~~~~

Each target is measured on both layouts by the same committed script (runs
011 and 014). The other figures of 1.1 are in run 014.

.. list-table::
   :header-rows: 1

   * - Target of 1.1
     - Limit
     - 1.0
     - 1.1
     - Source
   * - Hold buffers in the layout
     - at most half of 1.0's (3,578)
     - 7,157
     - 2,036
     - layout account (``make account``)
   * - Cells in the layout
     - at most 72,000
     - 77,859
     - 71,861
     - sign-off ``placed_cells``
   * - Standard-cell area
     - at most 10,214 um2
     - 10,752.09 um2
     - 10,167.86 um2
     - sign-off ``cell_area_um2``
   * - Standard-cell power at full load, TT
     - at most 31.7 mW
     - 33.35 mW
     - 31.03 mW
     - own power check, mean of three seeds
   * - Idle standard-cell power
     - not above 1.0's, within 15% of full load
     - 0.607 mW, 1.82%
     - 0.403 mW, 1.30%
     - own power check
   * - Standard-cell leakage at SS and TT
     - below 1.0
     - 1.171 and 0.166 mW
     - 0.667 and 0.084 mW
     - layout account
   * - SLVT share of the layout's cells
     - below 1.0
     - 21.54%
     - 7.73%
     - layout account
   * - Setup at SS in func
     - at least +5 ps
     - +14.7 ps
     - +7.1 ps
     - sign-off slack
   * - Hold at FF in func
     - at least +5 ps
     - +12.1 ps
     - +6.4 ps
     - sign-off slack

Release runs of 1.1
~~~~~~~~~~~~~~~~~~~

The layout of 1.1 is built by the flow of 6f5ad58. ``make signoff`` took 31
minutes on 15 cores, with ``--record`` and the lock compared, and
``make release`` 20 minutes, both SIGNOFF PASS (run 014).

Release 1.0
-----------

Release 1.0 (commit 1356d75) was signed off with SIGNOFF PASS in run 010,
which holds its figures.

RTL freeze was declared at commit e72fab6, whose RTL is that of commit
9965e0c. The die outline is 152.80 x 190.50 um (29,109 um2), with a core of
150.77 x 188.19 um (28,373 um2), and the flow holds it.

After the freeze the RTL changed once, for a reason from a failing check.
The latency check found bundles of one or two elements sent back to back
taking 61 cycles against 40. The ingress now admits a beat only when its
element can issue in time (run 007, design review, cases T1 to T8), and the
changed RTL was closed again (run 008).

The layout of 1.0 is built by the flow of 09d55eb (run 008). ``make
signoff`` took 31 minutes on 15 cores and ``make release`` 23 minutes, both
SIGNOFF PASS (run 010).
