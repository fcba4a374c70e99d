Matlock-NCE power report
========================

Matlock-NCE spends most of its power in the two regeneration lanes, the term
stages and the accumulator, which switch on every element, and in the six
SRAMs that hold two bundles. Every unit sits behind its own clock gate near
the clock entry, so with no traffic the tree below the gates stops and only
the root of the tree, the free-running frame counter, the synchronizers and
leakage remain. Idle standard-cell power must stay within 15% of full load,
with at least 92% of flops behind clock gates.

All figures here come from the routed layout of run 008 (sources at commit
09d55eb), priced by the own power check ``make -f tools/power.mk power`` on
that layout.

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
     - Full load
     - Idle after reset
     - Idle after traffic
   * - logic, internal
     - 17.883
     - 0.078
     - 0.078
   * - logic, switching
     - 9.920
     - 0.005
     - 0.005
   * - logic, leakage
     - 0.174
     - 0.265
     - 0.264
   * - clock tree, internal
     - 2.029
     - 0.157
     - 0.157
   * - clock tree, switching
     - 3.339
     - 0.100
     - 0.100
   * - clock tree, leakage
     - 0.002
     - 0.003
     - 0.003
   * - standard cells
     - 33.347
     - 0.607
     - 0.606
   * - SRAMs, counted
     - 26.000
     -
     -
   * - SRAMs, Liberty (reference)
     - 14.270
     - 0.773
     - 0.773

Logic is the sequential and combinational cells together, and the clock tree
is the tree's buffers and the clock gates. With the counted SRAMs the block
takes 59.3 mW at full load. Between the seeds, the full-load figure lies
between 33.323 and 33.380 mW, idle after reset between 0.6067 and 0.6071 mW
and idle after traffic between 0.6058 and 0.6061 mW.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Idle against full-load standard-cell power
     - at most 15%
     - 1.82%, the highest idle figure of either kind over the lowest full-load
       figure
   * - Flops behind clock gates
     - at least 92%
     - 99.45%, 10,228 of 10,285 in the synthesized netlist

Per seed, idle after reset and idle after traffic come to 1.81% or 1.82% of
the same seed's full load. In idle the clock tree above the gates takes
0.26 mW and leakage 0.27 mW, and the 57 flops outside the gates add the rest. They
are the reset and crossing synchronizers, the frame counter and issue state
of ``issue_ctrl``, and registers of the handshake between the AHB slave and
the core. The gated share was counted by ``scripts/netlist_shares.py`` on
the synthesized netlist of run 008, as in CI. On the routed netlist of
run 005 it gave 99.38%, the same as that run's synthesized netlist.

Sign-off power
--------------

The sign-off power check of run 008 priced the ``workload`` run of the
testbench at TT, over its whole 4,069 ns. It found 67.10 mW, of which 38.54 mW
are the SRAMs (their Liberty figure with the counted figures added) and
28.56 mW the standard cells, 4.66 mW of them in the clock tree. Our full-load
figure is 4.8 mW higher. Its window holds only steady traffic with random data
in every field, while the workload run also covers reset, ramp-up and bundles
of mixed length. We take that to be the cause but have not measured the parts
apart. Against the sign-off figure, idle would be 2.13% of full load.

Limits of the figures
---------------------

* The activity has no glitches, since the simulation runs without cell
  delays.
* SRAM power rests on counted figures and typical-only views, and is an
  estimate.
* No register traffic runs in any window. Full load uses bundles of 128
  elements only.
