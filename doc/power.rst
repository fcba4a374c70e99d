Matlock-NCE power report
========================

Matlock-NCE spends most of its power in the two regeneration lanes, the term
stages and the accumulator, which switch on every element, and in the six
SRAMs that hold two bundles. Every unit sits behind its own clock gate near
the clock entry, so with no traffic the tree below the gates stops and only
the root of the tree, the free-running frame counter, the synchronizers and
leakage remain. Idle standard-cell power must stay within 15% of full load,
with at least 92% of flops behind clock gates.

The breakdown below is that of release 1.2's layout of run 018 and of
release 1.1's rebuild in run 014 (commit 6f5ad58), both priced by the same
committed check ``make -f tools/power.mk power``. The present layouts, those
of the admission mend, were priced by the same check in runs 032 and 033;
their totals stand beside the earlier ones in the tables below, and their
breakdown by part was not written out. Release 1.0's figures are in run
011.

Method
------

We simulate the routed netlist in the simulator without cell delays and dump
every cell pin over a window of 1,024 ``clk`` cycles. The layout tool's power
analysis then prices each dump with the final database, its extracted
parasitics, the functional constraints and the Liberty of every Vt at TT,
0.7 V, 25 C. TT is the corner that the sign-off power check uses. Every pin of
the netlist is annotated from the dump. On 1.2, 96 of 77,685 drivers have no
parasitics, all of them unused outputs of adder cells, besides the 980 open
outputs of the spare cells, which the check counts apart.

The kit's SRAM views are abstract and typical only. The SRAMs are therefore
counted at 5 mW for each 256x128 macro and 3 mW for each smaller one, the
figures of the limits file, which makes 26 mW for the six at full load. The
Liberty's own figure is given beside it for reference. Both are estimates.

Activity
--------

The activity comes from the testbench of the power check, which runs the
routed netlist with ``clk`` at 904 ps and ``hclk`` at 2.5 ns, ``res_ready``
high and AHB quiet. Flops start from random values, because the datapath has
no reset, and each seed gives its own start values and data. Seed n runs
1,024 + 512 n cycles after reset before its window, or before the drain when
idle follows traffic, so the three seeds measure three different windows.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Stimulus
     - Window
   * - full load
     - all three streams at full rate, bundles of 128 elements, random data
       in every field, every result beat taken
     - steady state, 256 elements taken and 12 result beats given
   * - idle after reset
     - nothing offered after reset
     - no element, no result beat, every ready high
   * - idle after traffic
     - full load as above, then each stream ends the bundle that the furthest
       one had begun and stops
     - opens 64 cycles after the last result beat, no element, no result beat
       (the DRX case)

The drain took 5, 6 and 7 bundles of traffic for seeds 1, 2 and 3.

The SRAM simulation models of the power check keep the last word read on
their outputs through write and idle cycles, as an SRAM's output latch does,
where the verification models drive X. Their arrays start at random values,
so a read before reset returns data. The bundle buffer's gate also stops the
SRAMs' clock when idle, so an output that was X would stay X through the
window. The testbench fails if an SRAM output is unknown in any cycle of a
window. A copy of the models that drives X as the verification models do made
the idle run fail with 6,144 unknown SRAM cycles (six macros over the whole
window) and the full-load run with 2,928, on the layout of run 005. The check
of run 005, which used the verification models, gave the same figures to
0.01 mW.

Results
-------

.. list-table:: Standard-cell power at TT, mean of seeds 1 to 3 (mW)
   :header-rows: 1

   * - Part
     - 1.1 full load
     - 1.1 idle after reset
     - 1.1 idle after traffic
     - 1.2 full load
     - 1.2 idle after reset
     - 1.2 idle after traffic
   * - logic, internal
     - 16.801
     - 0.077
     - 0.077
     - 17.068
     - 0.077
     - 0.077
   * - logic, switching
     - 9.503
     - 0.004
     - 0.004
     - 9.600
     - 0.004
     - 0.004
   * - logic, leakage
     - 0.085
     - 0.130
     - 0.129
     - 0.091
     - 0.140
     - 0.139
   * - clock tree, internal
     - 1.374
     - 0.092
     - 0.092
     - 1.521
     - 0.097
     - 0.097
   * - clock tree, switching
     - 3.267
     - 0.099
     - 0.099
     - 3.326
     - 0.095
     - 0.095
   * - clock tree, leakage
     - 0.001
     - 0.002
     - 0.002
     - 0.001
     - 0.002
     - 0.002
   * - standard cells
     - 31.031
     - 0.403
     - 0.403
     - 31.608
     - 0.416
     - 0.416
   * - SRAMs, counted
     - 26.000
     - not counted
     - not counted
     - 26.000
     - not counted
     - not counted
   * - SRAMs, Liberty (reference)
     - 14.268
     - 0.773
     - 0.773
     - 14.269
     - 0.773
     - 0.773

Logic is the sequential and combinational cells together, and the clock tree
is the tree's buffers and the clock gates. With the counted SRAMs the block
takes 57.6 mW at full load in 1.2 (57.0 mW in 1.1). In 1.2 the full-load
figure lies between 31.590 and 31.634 mW over the seeds, and idle after reset
and after traffic between 0.4154 and 0.4159 mW.

Release 1.2 takes 1.9% more standard-cell power than 1.1 at full load and
3.2% more in idle:

- the revision field changed the RTL, and synthesis gave another netlist
  (66,304 cells in place of 65,870). A layout of it without spares took
  31.34 mW at full load (run 015);
- the 140 spare flops hang below the nearest unit gate, so their clock pins
  switch while that unit runs: 0.156 mW at full load and nothing in idle
  (``make -f tools/power.mk power-spares``). The 980 spares and 70 ties add
  1.1 uW of leakage;
- the clock tree holds 378 buffers against 463 in 1.1, but its internal
  power rose to 1.521 mW from 1.374. The spare flops' pins and wires load the
  gated branches; we have not measured how much of the rise is theirs.

The 1.2 limit of 31.34 mW (1.1 plus 1%) is missed by 0.27 mW. Run 016 gives
the three ways of clocking the spare flops that were tried. A spare clock
gate in every group would cost 0.46 mW more in idle, since its clock pin and
the tree to it never stop.

The layout account (``make account``, default activity, no SDC) gives the
standard-cell leakage of each corner:

.. list-table:: Standard-cell leakage, layout account (mW)
   :header-rows: 1

   * - Corner
     - 1.1 (run 014)
     - 1.2 (run 018)
     - spares and ties in 1.2
   * - SS, 0.63 V, 100 C
     - 0.667
     - 0.710
     - 0.0096
   * - TT, 0.7 V, 25 C
     - 0.084
     - 0.091
     - 0.0011

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Idle against full-load standard-cell power
     - at most 15%
     - 1.32% in 1.2 of run 018 and 1.29% in that of run 032 (1.30% in
       1.1), the highest idle figure of either kind over the lowest
       full-load figure
   * - Standard-cell power at full load, release 1.2
     - at most 31.34 mW (1.1 plus 1%)
     - 31.608 mW in run 018, 31.748 mW on the layout of run 032, not met
   * - Idle standard-cell power, release 1.2
     - at most 0.443 mW (1.1 plus 10%)
     - 0.416 mW in run 018, of which the spares take 1.1 uW of leakage,
       and 0.408 mW in run 032
   * - Flops behind clock gates
     - at least 92%
     - 99.45%, 10,228 of 10,285 in the synthesized netlist

In 1.2, per seed, idle after reset and idle after traffic come to 1.31% to
1.32% of the same seed's full load (1.30% in 1.1). In idle the clock tree
above the gates takes 0.19 mW and leakage 0.14 mW (0.19 and 0.13 mW in 1.1),
and the 57 flops outside the gates add the rest. They
are the reset and crossing synchronizers, the frame counter and issue state
of ``issue_ctrl``, and registers of the handshake between the AHB slave and
the core. The gated share was counted by ``scripts/netlist_shares.py`` on
the synthesized netlist of run 018, as in CI. On the routed netlist of
run 005 it gave 99.38%, the same as that run's synthesized netlist.

Sign-off power
--------------

The sign-off power check priced the ``workload`` run of the testbench at TT,
over its whole 4,069 ns. On 1.2 (run 018) it found 65.54 mW, 4.21 mW of it
in the clock tree. On 1.1 (run 014) it found 65.02 mW, of which 38.53
mW are the SRAMs (their Liberty figure with the counted figures added) and
26.49 mW the standard cells, 4.03 mW of them in the clock tree. On 1.0 (run
008) it found 67.10 mW, 28.56 mW of it in the standard cells and 4.66 mW in
the clock tree. Our full-load figure is 4.5 mW higher on 1.1 and 4.8 mW on
1.0. Its window holds only steady traffic with random data
in every field, while the workload run also covers reset, ramp-up and bundles
of mixed length. We take that to be the cause but have not measured the parts
apart. Against the sign-off figure, idle would be 1.52% of full load on 1.1
(2.13% on 1.0).

Release 1.3
-----------

Release 1.3 is revision 0x02, laid out with the flow of 1.2 (run 032). Up
to commit 6964365 it was the 1.2 layout with a metal-only patch, in which no
cell changed and 27 spare cells came into use (run 020). The same check
gave:

.. list-table:: Standard-cell power at TT, three seeds (mW)
   :header-rows: 1

   * - Figure
     - 1.2 (run 018)
     - 1.3, metal-only (run 020)
     - 1.2 (run 032)
     - 1.3 (run 032)
     - Limit of 1.3
   * - Full load, mean
     - 31.608 (31.590 to 31.634)
     - 31.609 (31.591 to 31.635)
     - 31.748 (31.729 to 31.778)
     - 31.281 (31.260 to 31.310)
     - at most 31.77 (1.2 of run 018 plus 0.5%)
   * - Idle, worst
     - 0.416, 1.32%
     - 0.416, 1.32%
     - 0.408, 1.29%
     - 0.423, 1.35%
     - at most 0.443, within 15% of full load

In the metal-only change the spares in use switch only when the clear's
decode does, which no power window exercises, so their figures moved by
1 uW, within the spread of the seeds. In run 032 each part was synthesized
and laid out anew, and the two differ by 0.47 mW at full load; the
difference has not been traced.

Release 2.0
-----------

Release 2.0 is the 1,228.8 MHz grade: a new layout of revision 0x02 whose
clock runs at 813.8 ps and whose two lanes carry 307.2 M elements/s. Its
power bench is a copy of the locked bench with the clock period changed by
``grade/power_tb.patch`` (the time precision goes to 100 fs as well, so that
a half period of 406.9 ps is exact), and the check holds every window's
period, from its span and cycle count, to the SDC's 813.8 ps. The same
scripts on the 2.0 layout of run 025, and on its layout with the admission
mend of run 033, gave:

.. list-table:: Standard-cell power at TT, three seeds (mW)
   :header-rows: 1

   * - Figure
     - 1.3 (run 020)
     - 2.0 (run 025)
     - 2.0 (run 033)
     - Limit of 2.0
   * - Full load, mean
     - 31.609 (31.591 to 31.635)
     - 37.947 (37.922 to 37.971)
     - 38.078 (38.054 to 38.102)
     - at most 38.6 (1.3's energy per element plus 10%, at 307.2 M
       elements/s)
   * - Energy per element at full load
     - 114.3 pJ (31.609 mW at 276.48 M elements/s)
     - 123.5 pJ (37.947 mW at 307.2 M elements/s)
     - 124.0 pJ (38.078 mW at 307.2 M elements/s)
     - at most 125.7 pJ
   * - Idle, worst
     - 0.416, 1.32%
     - 0.478, 1.26%
     - 0.450, 1.18%
     - at most 0.55, within 15% of full load

The energy per element rose by 8% against 1.3: the grade has 9% more cells
(79,977 against 73,367), since the full adder cell is barred and the
synthesis builds faster adders, and its cells are sized for the shorter
period; SLVT is 9.6% of the cells against 8.5%. Idle power rose by 15%, most
of it in leakage (0.176 mW of logic leakage against the clock's 0.208 mW of
internal and switching power), which follows the cell count and Vt mix. On
the workload, sign-off priced 2.0 at 72.27 mW at TT, SRAMs included. The
layout of run 033 adds the mend's 24 registers and 635 cells to the
netlist; its full-load power is 0.3% higher, and its idle power 6% lower, with
9.3% of its cells SLVT against 9.6%. Sign-off priced it at 72.36 mW on
the workload.

Release 3.0
-----------

Release 3.0 is the three-lane derivative at 904 ps, whose lanes carry
414.7 M elements/s. It runs the locked power bench unchanged, since its
clock is that of 1.2, and the check holds every full-load window to at least
365 elements (95% of the 384 that three lanes take in 1,024 cycles), which
the full-load logs of a two-lane netlist (256 and 252 elements) fail
(``make lanes3-power-case``). The same scripts on the 3.0 layout of run
029, and on its layout with the admission mend of run 032, gave:

.. list-table:: Standard-cell power at TT, three seeds (mW)
   :header-rows: 1

   * - Figure
     - 1.3 (run 020)
     - 3.0 (run 029)
     - 3.0 (run 032)
     - Limit of 3.0
   * - Full load, mean
     - 31.609 (31.591 to 31.635)
     - 42.697 (42.666 to 42.724)
     - 42.987 (42.950 to 43.021)
     - at most 47.4 (1.3's 114.3 pJ per element at 414.7 M elements/s)
   * - Elements in each full-load window
     - 256
     - 384
     - 384
     - at least 365
   * - Energy per element at full load
     - 114.3 pJ (31.609 mW at 276.48 M elements/s)
     - 103.0 pJ (42.697 mW at 414.72 M elements/s)
     - 103.7 pJ (42.987 mW at 414.72 M elements/s)
     - at most 114.3 pJ
   * - Idle, worst
     - 0.416, 1.32%
     - 0.474, 1.11%
     - 0.472, 1.10%
     - at most 0.55, within 15% of full load

The energy per element fell by 10% against 1.3: the third lane adds the
datapath of a lane and a term stage, but the mapper, the ingress, the
accumulator's registers, the result buffers and the clock tree's trunk are
shared by more elements. Idle power rose by 14%, most of it in leakage
(0.177 mW of logic leakage against the clock's 0.206 mW of internal and
switching power), which follows the cell count (87,551 against 73,367). On
the workload, sign-off priced 3.0 at 88.51 mW at TT, SRAMs included. The
layout of run 032 takes 0.7% more at full load, and sign-off priced it at
88.70 mW on the workload.

Limits of the figures
---------------------

* The activity has no glitches, since the simulation runs without cell
  delays.
* SRAM power rests on counted figures and typical-only views, and is an
  estimate.
* No register traffic runs in any window. Full load uses bundles of 128
  elements only.
