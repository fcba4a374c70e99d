Matlock-NCE power report
========================

Matlock-NCE spends most of its power in the two regeneration lanes, the term
stages and the accumulator, which switch on every element, and in the six
SRAMs that hold two bundles. Every unit sits behind its own clock gate near
the clock entry, so with no traffic the tree below the gates stops and only
the root of the tree, the free-running frame counter, the synchronizers and
leakage remain. Idle standard-cell power must stay within 15% of full load,
with at least 92% of flops behind clock gates.

The figures of release 1.1 come from its rebuild in run 014 (commit
6f5ad58), and those of release 1.0 from its layout (run 008, sources at
commit 09d55eb), priced again by the same committed check
``make -f tools/power.mk power`` in run 011, which gave the figures of run
008 to the last digit.

Method
------

We simulate the routed netlist in the simulator without cell delays and dump
every cell pin over a window of 1,024 ``clk`` cycles. The layout tool's power
analysis then prices each dump with the final database, its extracted
parasitics, the functional constraints and the Liberty of every Vt at TT,
0.7 V, 25 C. TT is the corner that the sign-off power check uses. Every pin of
the netlist is annotated from the dump, and 65 of 83,206 drivers have no
parasitics, all of them unused carry and sum outputs of adder cells.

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
     - 1.0 full load
     - 1.0 idle after reset
     - 1.0 idle after traffic
     - 1.1 full load
     - 1.1 idle after reset
     - 1.1 idle after traffic
   * - logic, internal
     - 17.883
     - 0.078
     - 0.078
     - 16.801
     - 0.077
     - 0.077
   * - logic, switching
     - 9.920
     - 0.004
     - 0.004
     - 9.503
     - 0.004
     - 0.004
   * - logic, leakage
     - 0.174
     - 0.265
     - 0.264
     - 0.085
     - 0.130
     - 0.129
   * - clock tree, internal
     - 2.029
     - 0.157
     - 0.157
     - 1.374
     - 0.092
     - 0.092
   * - clock tree, switching
     - 3.339
     - 0.100
     - 0.100
     - 3.267
     - 0.099
     - 0.099
   * - clock tree, leakage
     - 0.002
     - 0.003
     - 0.003
     - 0.001
     - 0.002
     - 0.002
   * - standard cells
     - 33.347
     - 0.607
     - 0.606
     - 31.031
     - 0.403
     - 0.403
   * - SRAMs, counted
     - 26.000
     -
     -
     - 26.000
     -
     -
   * - SRAMs, Liberty (reference)
     - 14.270
     - 0.773
     - 0.773
     - 14.268
     - 0.773
     - 0.773

Logic is the sequential and combinational cells together, and the clock tree
is the tree's buffers and the clock gates. With the counted SRAMs the block
takes 57.0 mW at full load in 1.1 (59.3 mW in 1.0). In 1.1 the full-load
figure lies between 31.010 and 31.059 mW over the seeds, and idle after reset
and after traffic between 0.4030 and 0.4034 mW.

Release 1.1 takes 7.0% less standard-cell power at full load and 34% less in
idle. The layout changes behind it are in runs 012 and 013:

- fewer and slower hold buffers (2,036 delay cells in place of 7,157 BUFx2
  and BUFx4), most of them no longer on the scan hops that toggle with every
  flop;
- a clock tree without BUFx16f and BUFx24, whose internal power fell by a
  third;
- 3,182 cells downsized and 14,432 moved to a slower Vt, which halves
  leakage at TT and lowers the internal power of the cells that moved.

The layout account (``make account``, default activity, no SDC) gives the
standard-cell leakage of each corner:

.. list-table:: Standard-cell leakage, layout account (mW)
   :header-rows: 1

   * - Corner
     - 1.0 (run 011)
     - 1.1 (run 014)
   * - SS, 0.63 V, 100 C
     - 1.171
     - 0.667
   * - TT, 0.7 V, 25 C
     - 0.166
     - 0.084
   * - FF, 0.77 V, 0 C
     - 0.103
     - 0.051

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Idle against full-load standard-cell power
     - at most 15%
     - 1.30% in 1.1 (1.82% in 1.0), the highest idle figure of either kind
       over the lowest full-load figure
   * - Standard-cell power at full load, release 1.1
     - at most 31.7 mW (5% below 1.0)
     - 31.031 mW
   * - Idle standard-cell power, release 1.1
     - not above 1.0's 0.607 mW
     - 0.403 mW
   * - Flops behind clock gates
     - at least 92%
     - 99.45%, 10,228 of 10,285 in the synthesized netlist

In 1.1, per seed, idle after reset and idle after traffic come to 1.30% of
the same seed's full load (1.81% or 1.82% in 1.0). In idle the clock tree
above the gates takes 0.19 mW and leakage 0.13 mW (0.26 and 0.27 mW in 1.0),
and the 57 flops outside the gates add the rest. They
are the reset and crossing synchronizers, the frame counter and issue state
of ``issue_ctrl``, and registers of the handshake between the AHB slave and
the core. The gated share was counted by ``scripts/netlist_shares.py`` on
the synthesized netlist of run 008, as in CI. On the routed netlist of
run 005 it gave 99.38%, the same as that run's synthesized netlist.

Sign-off power
--------------

The sign-off power check priced the ``workload`` run of the testbench at TT,
over its whole 4,069 ns. On 1.1 (run 014) it found 65.02 mW, of which 38.53
mW are the SRAMs (their Liberty figure with the counted figures added) and
26.49 mW the standard cells, 4.03 mW of them in the clock tree. On 1.0 (run
008) it found 67.10 mW, 28.56 mW of it in the standard cells and 4.66 mW in
the clock tree. Our full-load figure is 4.5 mW higher on 1.1 and 4.8 mW on
1.0. Its window holds only steady traffic with random data
in every field, while the workload run also covers reset, ramp-up and bundles
of mixed length. We take that to be the cause but have not measured the parts
apart. Against the sign-off figure, idle would be 1.52% of full load on 1.1
(2.13% on 1.0).

Limits of the figures
---------------------

* The activity has no glitches, since the simulation runs without cell
  delays.
* SRAM power rests on counted figures and typical-only views, and is an
  estimate.
* No register traffic runs in any window. Full load uses bundles of 128
  elements only.
