Matlock-NCE release notes
=========================

Matlock-NCE is the noise covariance estimator of an LTE/NR handset modem, one
flat hard macro on ASAP7 with six SRAMs and two lanes. Releases 1.0 to 1.3
are built for 904 ps (1,105.92 MHz) at SS, 0.63 V, 100 C, and each was
signed off with SIGNOFF PASS. Release 1.2 is the tape-out base, and 1.3 is
revision 0x02 of it, a layout of its own with the flow, outline and pins of
1.2. Release 2.0 is the 1,228.8 MHz grade of the same block, signed off with
SIGNOFF PASS at 813.8 ps. Release 3.0 is the three-lane derivative (LANES =
3) at 904 ps, a new macro with its own outline and pins, signed off with
SIGNOFF PASS.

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
the chip must take them from runs 032 and 033. A clean checkout rebuilt all
four with ``make signoff``, each SIGNOFF PASS with the lock compared and each
layout byte-identical to the one signed off (run 034). Each release's
section gives the figures of its present layout.

- The ingress judges a stream ahead from the ports' places in the element
  sequence, not from their counts, which held the beats past a mismatched
  bundle's length until it closed (specification, section Ingress).
- At three lanes the ingress keeps each open bundle's length, books an
  element and its end from it, and repacks the frame reservation from the
  elements booked and not issued (section Admission at three lanes).
- 3.0's ingress gate takes the LVT cell and its ready registers are clocked
  one buffer after their leaf (section Outline and floorplan of the
  derivative).
- 2.0's netlist is release 2.0's synthesis with the data cones of the three
  ready registers and the 24 ``port_index`` registers taken from a synthesis
  of the mended RTL (specification, section Speed grade 1,228.8 MHz). Every
  new synthesis of the mended RTL missed 813.8 ps and grew past the area
  limit. Its ingress gate takes the SLVT cell, its ready registers are
  clocked one buffer after their leaf, and its ECO and Vt recovery stages
  keep 8 and 9 ps of setup.
- The admission model runs the failing sequences as directed cases.

Open items
----------

These stand in every part, or in every two-lane part where so said. Each
release's section lists its own.

- The latency bound of 40 cycles has no margin: two one-element bundles
  back to back take exactly 40 cycles.
- Short bundles back to back run below full rate, since each holds a result
  buffer for about 4 L + 31 cycles. The rates in the specification come from
  the admission model (run 031); no bench run measures them.
- Mutants survive the sign-off draw of every part, within its limits (each
  release's figures). The verification plan, section Weaknesses, gives
  their proofs and arguments.
- The crossing check takes ``scan_en`` as 0 in both modes, so capture paths
  between ``hclk`` and ``clk`` are timed for setup only. Their hold is cut,
  and the pattern generator must mask the registers that capture them
  (integration notes, section Scan). The masks of 1.3, 2.0 and 3.0 also take
  the flops behind the result unit's clock gate, about 2,400, out of every
  capture pattern, and the coverage lost is not measured.
- A spare flop has no reset and no scan, and runs only while its unit's gate
  is open. A fix that uses one must settle both (integration notes, section
  ECO provisions).
- The input ports into the ingress skid buffers take delay cells for hold
  (about 700 in 1.1), because the ingress subtree is clocked after the mean
  arrival that the port delays count from.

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

From run 032, the whole sign-off run with ``--record`` inside ``make
signoff-3.0`` on the build of 02aed30, and the own checks and views check of
that build: SIGNOFF PASS with 28 checks, setup +7.0 ps at SS, hold +5.6 ps
at FF, 414.82 elements/us in the workload and llr_last, latency 35 cycles in
the workload and 40 at worst over every bench run, 80,035 cells synthesized
and 88,751 in the layout, 12,467 um2 of standard cells, SLVT 11.5%, 99.53%
of 12,115 flops gated, 42.99 mW of standard cells at full load and 0.472 mW
idle (1.10%), IR drop 2.12% VDD and 1.81% VSS, 1,176 spares (1.33%) with
every register within 13.8 um, 16 chains of 756 or 757 flops, 2,703
registers in the capture mask list (``signoff/capture_mask_lanes3.tsv``),
the routed netlist proved equivalent in 38 s, 99.3% of lines and 97.2% of
branches covered, 28 of 30 mutants and 16 of 20 in control caught, timing
model at SS 897.0 ps, views check 1,171 passed. ``make release-3.0`` passed
with 29 checks, the record compared, in 29 minutes (run 032).

Open items of 3.0
~~~~~~~~~~~~~~~~~

- Hold at FF is +5.6 ps against 5 ps, and standard-cell area 12,467 um2
  against 12,500.
- The bench leaves 0.7% of the lines and 2.8% of the branches unreached: the
  place of a port still inside a bundle that issue has closed, and two cases
  of the repacking (run 032).
- The latency bound at three lanes rests on the admission model, the
  assertion in every bench run and a written argument, not on a proof.
- No assertion checks that SRAM writes stay out of the read phases (design
  review, case L1); the take rule keeps them out.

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

From run 033: the whole sign-off run with ``--record`` on the build of
c172fc1, the release run, and the own checks and views check of that build.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - Target
   * - Sign-off
     - SIGNOFF PASS, 29 passed; ``make release-2.0`` SIGNOFF PASS, 30
       passed, in 23 minutes
     - SIGNOFF PASS of ``matlock_nce_1229``
   * - Setup at SS in func
     - +9.1 ps (``g_lane[1].u_term.column[2]`` to ``product[27]``)
     - at least +5 ps at 813.8 ps
   * - Hold at FF in func and shift
     - +6.7 ps (``u_ingress.u_llr_skid.spare_data[18]`` to
       ``spare_data[42]`` SI)
     - at least +5 ps
   * - Throughput, workload and every full-rate run
     - 307.2 elements/us
     - at least 307
   * - Latency, every bundle without backpressure
     - 40 cycles, workload 34
     - at most 40
   * - Cells
     - 72,669 synthesized (the netlist ECO), 80,093 in the layout
     - at most 100,000
   * - SLVT share of the layout's cells
     - 9.3% (7,474 of 80,093)
     - at most 25%
   * - Standard-cell area
     - 11,315 um2
     - at most 11,370 um2
   * - Standard-cell power at full load, TT, three seeds
     - 38.08 mW (38.05 to 38.10)
     - at most 38.6 mW
   * - Idle standard-cell power
     - 0.450 mW, 1.18%
     - at most 0.55 mW and 15%
   * - Clock-gated flops
     - 99.45% of 10,348
     - at least 92%
   * - Static IR drop
     - 1.70% VDD, 1.53% VSS
     - at most 3%
   * - Spare cells
     - 1,050 (1.31%) in 75 groups, every register within 13.8 um
     - 1% to 2%, within 20 um
   * - Scan
     - 16 chains of 646 or 647 flops, 2,701 registers in the capture mask
       list (``signoff/capture_mask_1229.tsv``)
     - 16 balanced chains, own mask list
   * - Coverage and mutants
     - 100% of lines, 99.45% of branches; 28 of 30 and 18 of 20 in control
     - 90%; 26 of 30 and 14 of 20
   * - Equivalence with the RTL
     - inconclusive (Open items of 2.0)
     - proved
   * - Outline and pins
     - frozen check against 1.2 passed; LEF outline and 946 pins equal to
       1.2's
     - the same as 1.2
   * - Timing model at SS, clk minimum period
     - 804.8 ps; views check 1,171 passed
     - at most 813.8 ps

Open items of 2.0
~~~~~~~~~~~~~~~~~

- The proof of the netlist ECO against its RTL ends inconclusive in every
  form tried (run 033), so ``make grade-equiv`` fails and CI leaves it out.
  Sign-off's rtl check proved all but 2,071 of the 31,887 compare points and
  ran those over 20,000 random cycles, and its gatesim check ran the bench on
  the synthesized and the final netlist.
- Hold at FF is +6.7 ps against 5 ps, standard-cell area 55 um2 under its
  limit and full-load power 0.5 mW under its limit.
- No sequential proof ties the grade's RTL to that of 1.3 (design review,
  G3); the extra edges of the ingress gate are not proved harmless (G6); no
  assertion ties ``column_im`` to the column select (G8).
- The grade's power bench changes the bench's time precision as well as its
  clock period, since 406.9 ps does not fit a 1 ps precision.

Release 1.3
-----------

Release 1.3 is revision 0x02 of the 1,105.92 MHz part: a word write to
``BUNDLES`` clears the bundle count, and ``REVISION`` reads 0x02
(specification, section Revision 0x02; design review, cases E1 to E8). It
is laid out from its own RTL with the flow and settings of 1.2 (run 032).

Changes in 1.3
~~~~~~~~~~~~~~

- The RTL change and the testbench change are patches in ``eco/``. Make
  applies them to a copy under ``build/eco/src/`` and runs the flow of 1.2
  on it in ``build/eco/flow/`` (``make eco-finish``). The RTL, constraints,
  layout scripts and sign-off configuration of 1.2 stay as they are.
- 1.3 has its own sign-off configuration (``signoff/matlock_nce_eco.toml``)
  with the locked limits, its own capture mask list, and the own checks,
  views and equivalence of its routed netlist (``make signoff-1.3``).

Up to commit 6964365, 1.3 was a change on metal and via layers alone of the
1.2 layout of that time, released at commit bd51157 (runs 019 to 021): 27
spare cells and the revision ties in use, 77 nets rerouted on M1 to M5, and
every cell and the masks from V5 up kept. Its stage (``eco/layout.mk``,
``eco/patch.tsv`` and the scripts that they name) stays in the tree, runs at
that commit, and is the worked example of a metal change of the present
layouts.

.. figure:: eco_nets.png
   :width: 60%

   The metal-only change of commit 6964365: the wires of the 77 nets of its
   patch by layer, and the 27 spares in use, over the die and the SRAMs.

Compatibility of 1.3
~~~~~~~~~~~~~~~~~~~~

Release 1.3 drops in for 1.2: its outline, pins, supply straps, port budgets
and the constraints of both modes are those of 1.2. Its cells, clock tree,
spares and routing are its own, and so are its scan chains, their order and
its capture mask list (``signoff/capture_mask_eco.tsv``), so patterns of
1.2 do not apply to it (integration notes, section Release 1.3). Software
tells the revisions apart by ID bits 7:0.

Figures of 1.3
~~~~~~~~~~~~~~

From run 032, the whole sign-off run with ``--record`` inside ``make
signoff-1.3`` on the build of a94b39a, and the own checks and views check of
that build. The limits are those of 1.2 but for power, whose limits are
1.3's own (specification, section Targets of 1.3).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.3
     - Source
   * - Core clock, setup at SS
     - 904 ps
     - +7.0 ps
     - sign-off slack
   * - Hold at every corner
     - met
     - +7.3 ps at FF, +14.1 at TT, +24.4 at SS
     - sign-off slack
   * - Fabric clock
     - 2.5 ns
     - met
     - sign-off slack
   * - Shift mode, 100 MHz
     - met
     - +4.84 ns setup at SS, +7.3 ps hold at FF, ``scan_en`` switching timed
     - sign-off slack
   * - Clock tree
     - built, slew at most 60 ps
     - 34.3 ps slew, 6.6 ps clk port skew
     - sign-off clocks
   * - Throughput, workload and every full-rate run
     - at least 276 M elements/s
     - 276.55
     - sign-off bench and goals
   * - Latency, workload; every bundle without backpressure
     - at most 40 cycles
     - 34; 40, every run judged
     - sign-off bench, goals and latency check (``make latency``)
   * - Results bit-exact against the model
     - all beats
     - the same, RTL and netlist, with the clears of the patched bench
     - sign-off bench and gatesim
   * - REVISION, ID
     - 0x02, 0x4E43_4502
     - 0x02, 0x4E43_4502 in the bench on the netlist and in the account
     - sign-off gatesim, layout account
   * - Cells
     - limit 100,000
     - 65,245 synthesized, 73,165 in the layout
     - sign-off size and placement
   * - Standard-cell area
     - reported
     - 10,288 um2
     - sign-off size
   * - Spare cells
     - 1% to 2% of the cells, every register within 20 um
     - 980 (1.34%) in 70 groups, every register within 13.8 um
     - layout account
   * - Outline and pins
     - those of 1.2
     - those of 1.2
     - sign-off placement, floorplan check, pin map (``flow/pin_map.tsv``)
   * - Scan
     - 16 balanced chains, shift at 100 MHz
     - 16 chains of 643 or 644, 2,703 registers in the capture mask list
     - scan check and shift simulation on the placed and routed netlists
   * - SLVT
     - at most 25% of cells
     - 16.0% synthesized, 8.8% in the layout
     - share script, layout account
   * - Clock-gated flops
     - at least 92%
     - 99.45% of 10,309
     - share script
   * - Power
     - reported
     - 65.3 mW at TT on the workload, and 31.28 mW of standard cells at
       full load
     - sign-off power, Matlock-NCE power report
   * - Standard-cell power at full load, TT, mean of three seeds
     - at most 31.77 mW
     - 31.28 mW
     - own power check (``make -f tools/power.mk power``)
   * - Idle standard-cell power
     - at most 0.443 mW, within 15% of full load
     - 0.423 mW, 1.35%, worst of three seeds
     - own power check
   * - Static IR drop
     - at most 3% per rail
     - 1.52% VDD, 1.32% VSS
     - sign-off ir
   * - Routing
     - signals M1 to M7, no violations
     - 0 violations, 388 mm of wire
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
     - 28 of 30, 17 of 20
     - sign-off mutants
   * - Equivalence, routed netlist against the patched RTL
     - proved
     - proved in 28 s
     - ``make eco-equiv``
   * - Hand-off views
     - written and read back
     - all eight read back (1,171 checks), SS model clk minimum period
       897.1 ps
     - ``make eco-views-check``

``make release-1.3`` passed with 29 checks, the record compared, in 24
minutes (run 033).

Open items of 1.3
~~~~~~~~~~~~~~~~~

- A clear and the read before it are two accesses, so bundles that close
  between them are in neither count (interface specification). No bench run
  meets a clear with ``hresetn``, and the bench's windows for clears rest on
  the specification's result schedule with no margin.

Release 1.2
-----------

Release 1.2 is the tape-out base. It holds spare cells, makes ID bits 7:0 a
revision field that metal can set, and times ``scan_en`` switching at
sign-off. It adds what the hand-off review found missing (design review,
cases H1 to H3, runs 015 to 018). It was first released at commit ed2814c
(run 018), and its present layout is that of the admission mend (run 032).

Changes in 1.2
~~~~~~~~~~~~~~

Release 1.2 changed the RTL of 1.1 for a reason from the hand-off review
(design review, case H2), and later took the admission mend. ID bits 7:0 are now the revision field,
0x01 in release 1.2, so ID still reads 0x4E43_4501. Each bit has its own
tie-high, tie-low and buffer cells (``rtl/revision_bit.sv``), held through
synthesis and layout, so that a metal revision can set a new value. The reset
check, the mutant proofs and equivalence read the kit's models or Liberty of
these cells. A scratch build with the revision at 0x02 failed every
testbench run at its ID read (run 015).

- Groups of 14 spare cells are placed, tied off, dont_touch and within 20 um
  of every register, 71 groups within 13.7 um in the present layout. Their
  flops hang below the nearest unit clock gate (specification and
  integration notes, section ECO provisions).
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
Its scan chains are its own, so patterns are written for its layout.
Releases 1.0 and 1.1 stay buildable from their commits.

Targets of 1.2
~~~~~~~~~~~~~~

Each target is measured on both layouts by the same committed account script
and power check, on 1.1 in runs 016 and 018 and on 1.2 in run 032.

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
     - +7.1 ps
     - sign-off slack
   * - Hold at FF in func and shift
     - at least +5 ps
     - +6.4 ps
     - +7.8 ps in both modes
     - sign-off slack
   * - Spare cells
     - 1.0% to 2.0% of the layout's cells, every register within 20 um of a
       group
     - none
     - 994 (1.35% of 73,444) in 71 groups, every register within 13.7 um
     - layout account (``make account``)
   * - Cells other than spares and their ties
     - at most 72,580
     - 71,861
     - 72,379 (1,065 spares and ties besides)
     - layout account
   * - Standard-cell area other than spares and their ties
     - at most 10,270 um2
     - 10,167.86 um2
     - 10,214.16 um2 (10,339.42 with them)
     - layout account
   * - Standard-cell power at full load, TT, mean of three seeds
     - at most 31.34 mW
     - 31.03 mW
     - 31.75 mW, not met (``tb/pending``)
     - own power check
   * - Idle standard-cell power
     - at most 0.443 mW, within 15% of full load
     - 0.403 mW, 1.30%
     - 0.408 mW, 1.28%
     - own power check
   * - Standard-cell leakage at SS and TT
     - reported
     - 0.667 and 0.084 mW
     - 0.679 and 0.086 mW, of which spares and ties take 0.0097 and 0.0011 mW
     - layout account
   * - SLVT share of the layout's cells
     - at most 25%
     - 7.73%
     - 7.68%
     - layout account

Figures of 1.2
~~~~~~~~~~~~~~

From run 032, the whole sign-off run with ``--record`` inside ``make
signoff-1.2`` on the build of a94b39a, and the own checks and views check of
that build.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.2
     - Source
   * - Core clock, setup at SS
     - 904 ps
     - +7.1 ps
     - sign-off slack
   * - Hold at every corner
     - met
     - +7.8 ps at FF, +14.1 at TT, +24.2 at SS
     - sign-off slack
   * - Fabric clock
     - 2.5 ns
     - met
     - sign-off slack
   * - Shift mode, 100 MHz
     - met
     - +4.72 ns setup at SS, +7.8 ps hold at FF, ``scan_en`` switching timed
       for setup and hold at every SE pin and gate test enable
     - sign-off slack
   * - Clock tree
     - built, slew at most 60 ps
     - 28.1 ps slew, 7.3 ps clk port skew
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
     - the same, RTL and netlist
     - sign-off bench and gatesim
   * - Cells
     - about 50,000 estimated (limit 100,000 planned)
     - 65,613 synthesized, 73,444 in the layout (994 spares and 71 ties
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
     - 16 chains of 643 or 644, ordered clock gate by clock gate, with 142
       spare flops outside the chains, and 300 registers in the capture
       mask list
     - scan check and shift simulation on the placed and routed netlists
   * - SLVT
     - at most 25% of cells
     - 17.2% synthesized, 7.7% in the layout
     - share script (CI), layout account
   * - Clock-gated flops
     - at least 92%
     - 99.45% of 10,309
     - share script, CI
   * - Power
     - reported
     - 65.7 mW at TT on the workload, and 31.75 mW of standard cells at full
       load
     - sign-off power, Matlock-NCE power report
   * - Idle power
     - at most 15% of full load
     - 1.28% (0.408 mW), mean of three seeds
     - own power check (``make -f tools/power.mk power``)
   * - Static IR drop
     - at most 3% per rail
     - 1.53% VDD, 1.35% VSS
     - sign-off ir
   * - Routing
     - signals M1 to M7, no violations
     - 0 router violations, no signal above M7, 387 mm of wire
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
     - proved in 25 s
     - equivalence check, CI
   * - Hand-off views
     - written and read back
     - all eight read back (1,171 checks), every port arc within its budget,
       ``scan_en`` on ``clk`` and ``hclk``, SS model clk minimum period
       897.0 ps
     - views check (``make views-check``)

``make release-1.2`` passed with 29 checks, the record compared, in 27
minutes (run 032).

Open items of 1.2
~~~~~~~~~~~~~~~~~

- Standard-cell power at full load is 31.75 mW against the 1.2 limit of
  31.34 mW (1.1 plus 1%). The netlist of the revision field alone reached
  31.34 mW, and the spare flops' clock pins add about 0.16 mW while their
  units run. Three ways of clocking the spare flops were built and none met
  the limit (run 016). The row stands in ``tb/pending`` under a key of the
  project's own.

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
