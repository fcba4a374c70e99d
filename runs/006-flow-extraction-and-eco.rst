006: flow timing against sign-off, the ECO stage and the cells the layout adds
==============================================================================

Run 005 ended with setup at +1.3 ps at SS in ``func`` by sign-off, while the
flow's own report after routing read -4.7 ps on three endpoints. We looked
for the difference in the flow's parasitics, moved the flow's routed
extraction onto the extractor that sign-off runs, added an ECO stage between
routing and finish, and counted the cells that the layout adds to synthesis.

All runs below used 4 threads. Sign-off ran as ``signoff run
signoff/matlock_nce.toml --only timing -j 4`` or ``--only
drc,routing,antenna -j 4``, each with its own ``--out`` under ``build/``.
The layout built from commit 163d885 (the sources of e72fab6), on which
sign-off timing gave run 005's figures again, is called the run 005 layout
below.

Cause
-----

The flow extracts the routed layout in its final report, with the
platform's rules, but in the layout tool. That extraction read 55.8 pF on
the signal nets against 50.7 pF from the sign-off extractor on the same DEF
and rules. The excess is 19% per micron on M2, 5% to 8% on M3 to M5 and
24% on the shortest nets, which make up most of the multiplier paths. Resistance
agreed within 2%. Reading sign-off's own SPEF into the flow's report
session removed almost all of the difference, so the SDC, the libraries and
the derates were not the cause. The estimates of ``flow/layer_rc.tcl`` play
no part after routing (they serve placement, clock tree and global route).

What is left with identical parasitics is the timer. The layout tool times a
few arcs slower than sign-off's timer, by up to 4.4 ps at an endpoint. The
3.3 ps case on ``product[25]`` is the AO221x2 cell ``_117956_``, whose A1
and B1 pins share one net. In the flow the path through ``_115573_`` and
``_117907_`` misses by 1.8 ps. Sign-off times the same path at +2.2 ps, and
its worst path to that endpoint runs through ``_115571_`` at +1.3 ps.

Fix
---

- The final report and the ECO extract the routed layout from its DEF with
  the open extractor that sign-off runs, with the same rules and the
  platform's via resistances (``flow/extract.tcl``, ``flow/parasitics.tcl``,
  commit accd16e). The layout tool reads the SPEF. An extraction takes 26 s.
- The final report writes the worst endpoints of setup at SS and hold at FF
  to ``reports/6_final_endpoints.tsv``, and ``scripts/compare_endpoints.py``
  pairs them with a sign-off timing folder.

Tuning the layout tool's own extraction (``-cc_model 2 -context_depth 1``)
brought the mean to -0.65 ps but left a spread of -5.6 to +2.6 ps, so it was
not used.

.. list-table:: Slack of sign-off's worst 100 endpoints, flow minus sign-off, in ps
   :header-rows: 1

   * - Layout and flow report
     - Check
     - Flow worst
     - Sign-off worst
     - Mean
     - Mean abs
     - Min
     - Max
   * - run 005, global-route estimate (5_1_grt)
     - setup SS
     - -12.04
     - +1.30
     - -9.76
     - 9.76
     - -16.03
     - -3.98
   * - run 005, layout tool's extraction (as run 005)
     - setup SS
     - -4.75
     - +1.30
     - -5.13
     - 5.13
     - -8.08
     - -3.13
   * - run 005, sign-off's extractor (accd16e)
     - setup SS
     - -1.76
     - +1.30
     - -0.71
     - 0.71
     - -4.40
     - +0.06
   * - after the ECO (2762000)
     - setup SS
     - +1.48
     - +2.25
     - -0.63
     - 0.64
     - -4.12
     - +0.06
   * - run 005, layout tool's extraction
     - hold FF
     - +9.23
     - +9.92
     - +0.22
     - 0.39
     - -2.87
     - +1.31
   * - after the ECO (2762000)
     - hold FF
     - +9.97
     - +9.92
     - +0.02
     - 0.05
     - -0.28
     - +0.73

The sign-off figures for run 005 come from ``--out build/signoff/timing-base``
(commit 163d885) and those after the ECO from ``timing-eco`` (2762000). The
flow rows on the run 005 layout are the final report's session run again on
that layout with each parasitic source. On the three other layouts built
below, the final report at 2762000 read setup 0.66 to 0.73 ps below sign-off
on average (worst single end 4.6 to 4.9 ps below) and hold within 0.3 ps:

.. code-block:: text

   python3 scripts/compare_endpoints.py build/flow/reports/6_final_endpoints.tsv build/signoff/timing-eco/timing
   check  corner  ends  flow worst  sign-off worst    mean  mean abs     min     max
   setup  SS       100       +1.48           +2.25   -0.63      0.64   -4.12   +0.06
   hold   FF       100       +9.97           +9.92   +0.02      0.05   -0.28   +0.73

ECO stage
---------

``make eco`` (``flow/eco.tcl``, commit 2762000) reads the routed and filled
layout, extracts it, reads the functional SDC again on the routed tree and
counts the setup ends below zero at SS and the hold ends below zero at FF.
With none, ``5_route.odb`` is a copy of ``5_3_fillcell.odb``. Otherwise it
removes the fill, sizes cells, adds buffers where sizing falls short, repairs
hold, legalizes, strips the wires of every net on a changed cell, routes
them again from incremental global routes, refills, extracts again and
writes ``reports/5_4_eco.rpt``. Router or antenna violations stop the stage.

.. code-block:: text

   before  setup slow  worst     -1.8 ps  tns     -1.8 ps  failing 1
   before  hold  fast  worst      9.3 ps  tns      0.0 ps  failing 0
   after   setup slow  worst      1.5 ps  tns      0.0 ps  failing 0
   after   hold  fast  worst      9.3 ps  tns      0.0 ps  failing 0
   cells resized 10
   buffers added 0
   nets rerouted 25
   router violations 0
   antenna violations 0

.. list-table:: ECO runs
   :header-rows: 1

   * - Case
     - Setup SS before, after
     - Hold FF before, after
     - Changed
     - Router, antenna
   * - run 005 layout, ``make finish`` (2762000)
     - -1.8 ps (1 end), +1.5 ps
     - +9.3 ps, +9.3 ps
     - 10 resized, 25 nets rerouted
     - 0, 0
   * - same layout, scratch SDC with clk at 900 ps and 18 ps hold uncertainty
     - -5.8 ps (3 ends, -7.6 ps TNS), -2.6 ps (5 ends, -9.5 ps TNS)
     - -0.7 ps (1 end), +2.2 ps
     - 30 resized, 9 hold buffers, 109 nets rerouted
     - 0, 0
   * - hold margin layout (Settings tried), ``make finish``
     - +0.2 ps, unchanged
     - +5.6 ps, unchanged
     - none, ``5_route.odb`` equal to its input
     - not routed again
   * - layer RC and both layouts (Settings tried)
     - +8.1 ps, unchanged
     - +12.8 ps and +5.4 ps, unchanged
     - none
     - not routed again

On the run 005 layout sign-off then read setup +2.25 ps at SS (from +1.3)
and hold +9.9 ps at FF, and the routing check passed 6 of 6 items and DRC 3
of 3 (``--out build/signoff/layout-eco``). On the layout of the tightened
case, built on to a GDS with ``make finish BUILD=build/demo
FLOW_SDC=build/demo/tight.sdc``, routing and DRC passed the same way
(``layout-demo``, configuration copied to point at the scratch build).
Antenna was not applicable in both. Run a second time, the stage gave the
same DEF in both cases. Sign-off's equivalence and structure checks passed
on the netlist after the ECO of the run 005 layout (``--only
equiv,structure``, ``equiv-eco``), compared with ``scan_en`` and
``test_mode`` at 0. CI's own equivalence check still reads the placed
netlist.

With the tightened scratch SDC, sizing took the worst end from -5.8 ps to
-2.8 ps in the repair's own estimate and then stopped: the cells on these
paths are mostly SLVT already, flops may not change size or Vt, and no logic
is rebuilt. Buffering found nothing to gain. Hold was repaired in full.

Worst setup paths
-----------------

The ten worst setup paths at SS in ``func`` of the run 005 layout, from
sign-off's timing session repeated on its database and SPEF
(``timing-base``). All end in the first term unit's ``product`` register of
``term_stage`` (bits 19 to 28 of the sum of the two 14 x 14 products and the
correction). All start at the residual registers of ``regen_lane``, which
reach the multipliers through the ``pick`` select of an arriving residual.

======  =================  =========================  ======  ======  ======  =====  ======
Slack   Start              End                        Cells   Wire    Skew    Depth  Wire C
======  =================  =========================  ======  ======  ======  =====  ======
+1.30   lane 0 res_im[8]   lane 0 product[25]         750.3   4.8     -51.2   31     14%
+4.38   lane 0 res_im[8]   lane 0 product[22]         740.1   4.6     -51.1   28     15%
+4.92   lane 0 res_im[8]   lane 0 product[19]         739.6   4.6     -50.7   29     14%
+4.93   lane 0 res_im[8]   lane 0 product[28]         740.2   4.7     -50.8   28     15%
+5.06   lane 0 res_im[8]   lane 0 product[26]         739.7   4.4     -51.0   28     15%
+5.23   lane 1 res_re[7]   lane 1 product[24]         735.8   7.7     -48.1   30     15%
+5.48   lane 0 res_im[8]   lane 0 product[27]         738.0   5.1     -51.3   31     14%
+5.88   lane 1 res_re[7]   lane 1 product[21]         742.1   7.8     -48.1   30     15%
+6.58   lane 1 res_re[7]   lane 1 product[26]         741.5   7.7     -48.1   31     15%
+7.07   lane 1 res_re[7]   lane 1 product[28]         733.8   7.7     -48.1   30     15%
======  =================  =========================  ======  ======  ======  =====  ======

Slack, cell delay after clock-to-output (64 to 68 ps), net delay and skew
(capture clock arrival less launch) are in ps, depth counts the cells after
the flop, and wire C is the wire's share of the load capacitance on the
path. The logic is 28 to 31 cells, nearly all SLVT, and the wire adds 5 to
8 ps. The skew costs about 40 ps after the 10.6 ps of reconvergence credit.
The residual registers sit three buffer levels below the lane's clock gate
(282 ps at SS), and the product registers two levels below the term stage's
gate (231 ps).

Cells added by the layout
-------------------------

Counted with ``scripts/count_cells.tcl`` in the layout tool, first on
``1_synth.odb`` and then on the final database of run 005 with the first
listing as its reference (``COUNT_DB``, ``COUNT_OUT`` and
``COUNT_REFERENCE``), and read against the stage logs. Fill and decap cells
are left out, as are the macros.

=============================================  =======  ===========================================
Cells                                          Count    From
=============================================  =======  ===========================================
synthesized                                     62,246  synthesis
synthesized cells removed by repairs              -779  buffer removal in the repairs
hold buffers                                     7,215  clock tree stage 5,944, global route 1,241,
                                                        placement 31, floorplan 2
timing repair buffers and inverters              3,952  ``rebuffer`` and ``split`` names
scan_en buffer tree                                614  repair buffers fed from ``scan_en``
port buffers                                       914  ``input``, ``output``, ``port_buffer``,
                                                        ``scan_out_buffer``
clock tree buffers                                 319  313 tree buffers and 6 SRAM clock buffers
tie cells                                           22  floorplan
in the layout                                   74,503
taps and end caps, outside that count            3,899  1,225 taps and 2,674 end caps
=============================================  =======  ===========================================

The repairs also changed cells in place: 13,554 took another Vt, 1,611
another size or function, and 9,524 flops became scan flops. The clock gates
(11) came from synthesis.

Hold buffers are 59% of the added cells. By what each chain of hold buffers
starts from and feeds:

- register to scan input: 4,214 with the other scan sources (58%);
- register to logic and logic to register, mostly the enable multiplexers in
  front of the data pins of short register-to-register paths: 2,061;
- input port to logic, where ports count from the mean clock arrival with a
  minimum delay of 0: 894;
- SRAM inputs: 46.

Of the 9,070 scan hops from one flop to the next, 1,568 cross from one unit
clock gate's subtree to another's, and 1,551 of those carry hold buffers
(2,248 buffers). The other 7,502 hops stay under one gate and still carry
2,560 buffers. The cause is the hold margin more than the skew: the clock
tree stage repairs hold at FF to 15 ps past the SDC's 8 ps
(``HOLD_SLACK_MARGIN``) on placement estimates, and found 5,097 ends below
it, the worst at -47.5 ps. Sign-off reads hold at FF +9.9 ps on the same
layout, so about 10 ps of that margin is still in hand at the end.

Settings tried
--------------

We built three more layouts from the same netlist with the flow scripts of
commit 2762000, each in a scratch build folder, and timed each at sign-off (``--only
timing``, configuration copied to point at the scratch build):

- hold margin: ``HOLD_SLACK_MARGIN=5`` from the clock tree on
  (``build/hold5``);
- layer RC: ``set_layer_rc`` fitted per layer to sign-off's extraction of the
  run 005 layout (M2 29.8 ohm/um and 0.147 fF/um, M3 31.3 and 0.136, M4 18.0
  and 0.136, M5 19.0 and 0.142, M6 11.9 and 0.134, M7 12.5 and 0.137, signal
  wire 23.1 and 0.139 as their mean by routed length) from the floorplan on
  (``build/rcfit``);
- both together (``build/both``).

=============================  ============  ===========  ===========  ===========
Figure                         run 005, ECO  hold margin  layer RC     both
=============================  ============  ===========  ===========  ===========
hold buffers                   7,215         4,667        7,571        5,174
of them on scan hops           4,214         2,172        4,349        1,933
cells in the layout            74,503        71,954       73,787       71,390
cell area (um2)                16,897        16,707       16,900       16,698
ECO                            10 resized    no change    no change    no change
setup SS, flow                 +1.5 ps       +0.2 ps      +8.1 ps      +8.1 ps
hold FF, flow                  +10.0 ps      +5.4 ps      +13.2 ps     +5.4 ps
setup SS, sign-off             +2.25 ps      +3.00 ps     +8.61 ps     +8.55 ps
hold FF, sign-off              +9.92 ps      +6.26 ps     +13.25 ps    +5.43 ps
global-route estimate, mean    -9.8 ps       not read     -1.2 ps      not read
scan check                     pass          pass         FAIL         FAIL
=============================  ============  ===========  ===========  ===========

All four passed the 8 timing checks at sign-off (``timing-eco``,
``timing-hold5``, ``timing-rcfit``, ``timing-both``). With the hold margin
at 5 ps the ECO found no violation and left ``5_route.odb`` equal to its
input. The worst hold end at FF is an input port in every layout
(``llr_data[76]`` or ``llr_data[137]`` into the LLR skid buffer), in both
modes. The global-route row is the estimate of the stage's own database
against sign-off on the worst 100 setup ends.

The fitted layer RC was committed once, and the rebuild reproduced the
``rcfit`` layout exactly. The project's scan check then failed on it
(``make verify``): the placement repair built a scan_en tree of 560
repeaters whose widest net has 65 loads, against a limit of 64. We took the
commit back and rebuilt the run 005 layout, which came out equal to the
last one, and its ``make place`` and ``make verify`` passed (scan_en tree
of 629 repeaters, widest net 57 loads, equivalence proved).

Proposals
---------

- Hold: lower ``HOLD_SLACK_MARGIN`` from 15 to 5 ps, now that the ECO
  repairs hold at FF on extracted parasitics. It removes 2,548 buffers and
  keeps 6.3 ps at sign-off. The placement does not change.
- Layer RC: take the fitted values together with a bound on the scan_en
  tree's fanout, so that the scan check holds. They bring the global-route
  estimate from 9.8 ps to 1.2 ps below sign-off on average, and gave 8.6 ps
  of setup on their layout.
- Scan: stitch chains within a unit gate's subtree where the placement
  allows, which takes most of the 1,568 crossing hops off the skew between
  gates.
- scan_en: 614 of the repeaters on scan_en were added by the layout, 87% of
  them SLVT, sized for the core clock because the flow SDC leaves
  ``scan_en`` free at 904 ps although it only switches in shift mode at
  10 ns. A bound with a written reason in the flow SDC would let the repair
  build the tree from LVT cells.
- Worst paths: the 51 ps of skew between the lane and term stage gates is
  more than any ECO can buy back. Balancing the gated subtrees, or letting
  the tree builder skew the term stage later, is worth about 40 ps on these
  paths.

Checks seen to fail
-------------------

- ``scripts/compare_endpoints.py`` exits 1 on a flow list cut to 50 lines
  (50 of the worst ends unpaired), on a list with a space for a tab and on a
  missing sign-off folder.
- The ECO's count of router violations read 2,339 from a report of a route
  stopped after one iteration, the count that the router printed.
- The extraction step stops the stage on a missing DEF, with the
  extractor's log named in the error.

Not done or not checked
-----------------------

- At 900 ps the ECO repaired only part of setup (-5.8 ps to -2.6 ps) and
  raised the TNS from -7.6 ps to -9.5 ps over 5 ends. The stage runs one
  pass, and it stops neither the flow nor the make target when ends are left
  failing, which then show in its report and at sign-off.
- Sign-off's DRC on ASAP7 judges 64 of the die's 320 windows of about
  10 um. Going by the windows' extent in their GDS files, none of the 10
  cells changed on the run 005 layout and 1 of the 39 in the tightened case
  lay in a judged window, so DRC says little about the ECO's own
  changes. The router's check and sign-off's routing check cover the whole
  die.
- ASAP7 has no antenna rules: the flow's ``check_antennas`` and sign-off's
  antenna check (not applicable) cannot find a violation on this kit.
- The ECO reads the functional SDC again on the routed tree, and its hold
  figure at FF (+9.3 ps) is 0.7 ps below the final report's (+10.0 ps),
  which keeps the port delays written after the clock tree.
- The timer difference of up to 4.4 ps at an endpoint stays. The flow's
  report errs low there, so it is pessimistic.

On the layout of run 008
------------------------

The final report of the layout of run 008 (commit 09d55eb) against the whole
sign-off run of that layout, over sign-off's worst 100 endpoints:

.. code-block:: text

   python3 scripts/compare_endpoints.py build/flow/reports/6_final_endpoints.tsv build/signoff/matlock_nce/timing
   check  corner  ends  flow worst  sign-off worst    mean  mean abs     min     max
   setup  SS       100      +14.32          +14.66   -1.12      1.12   -4.78   +0.01
   hold   FF       100      +12.12          +12.11   -0.01      0.02   -0.67   +0.02

The ECO stage found no violation there and left the layout unchanged. The
proposals above (hold margin, scan stitching within a gate's subtree, a
bound on ``scan_en``, the layer RC fit) were not applied to it.

