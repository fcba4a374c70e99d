027: trial of the three-lane derivative
=======================================

The RTL of revision 0x02 (1.3) was built at ``LANES = 3`` with the settings
of 1.2, to size the derivative's outline, see where its timing stands and
find what its function needs. The sources are those of ``make
lanes3-sources`` at commit 98ebbc7 (the 1.3 RTL with ``LANES = 3`` as the
top's default), the build folder is ``build/lanes3``, and every stage ran on
8 threads.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (two lanes)
     - Trial (three lanes)
   * - Cells
     - 65,448
     - 77,570 (1.185 times)
   * - Registers
     - 10,285
     - 11,984
   * - Cells and SRAMs, synthesis report
     - 15,448.6 um2
     - 17,114.3 um2
   * - Cells and SRAMs, LEF sizes
     - 15,632.3 um2 (1.2)
     - 17,249.8 um2
   * - Synthesis estimate of the worst slack
     - -331 ps
     - -230 ps

The outline is sized from the LEF sizes, which the placer and the floorplan
check count. At 53% the core needs 17,249.8 / 0.53 = 32,547 um2, and with an
aspect of 1.25 that is 161.37 x 201.71 um. On the kit's grid (0.054 um sites,
0.27 um rows) the core is 2,988 sites by 747 rows, 161.352 x 201.690 um
(32,543 um2), which the first synthesis fills to 53.01% at an aspect of
1.2500. The die keeps the 1.2 margins around the core (1.026 and 1.008 um
left and right, 1.08 and 1.232 um below and above): 163.386 x 204.002 um,
33,331 um2, under the locked ceiling of 35,500 um2.

Floorplan
---------

The SRAM columns are those of 1.2 (``flow/macros.tcl``), centred on the
taller core: column A flush with the west core edge and mirrored, column B
across a 20 um channel, column C back to back with B. The pins are placed by
side (``flow/pin_sides.tcl``): 689 west, 131 east and 124 north. The
placer then laid the units out along the data flow, as the unit report's
places show (mean centre and the middle 80% of each unit's named cells, um):

.. code-block:: text

   g_lane[0].u_regen   1112    60.6   88.8  x   26.1 to   92.0  y   41.4 to  122.2
   g_lane[1].u_regen   1112    56.6   64.8  x   27.1 to   82.4  y   34.7 to  120.0
   g_lane[2].u_regen   1112    53.7   47.6  x   26.1 to   80.1  y   10.7 to  120.3
   g_lane[0].u_term     586   110.7   96.0  x   97.1 to  122.9  y   63.6 to  128.4
   g_lane[1].u_term     472   102.1   47.7  x   81.0 to  119.3  y   28.2 to   67.4
   g_lane[2].u_term     358   112.7   28.9  x  100.0 to  127.1  y    3.9 to   61.7
   u_accum              738   139.7   71.9  x  121.3 to  151.2  y   31.2 to  110.0
   u_result            2380   145.0   71.6  x  127.7 to  159.4  y   25.2 to  114.3
   u_ingress           1495    43.1  144.4  x   20.5 to  102.1  y   68.2 to  196.4
   u_mapper            1596   101.6  176.9  x   56.7 to  135.9  y  151.1 to  197.5

The lanes' regeneration registers lie in the A-B channel and east of column
C, in three overlapping bands one above the other, the term stages east of
them, the accumulator and the result buffers along the east edge by the
result pins, the mapper along the north edge by the soft-symbol SRAM, and the
ingress by the SRAM columns' upper half. No fence was needed.

Timing at placement and global route
------------------------------------

``make lanes3-unit-paths UNIT_MARGIN=40`` on the placed database: no setup
endpoint of clk at SS below 0 ps, and 574 below 40 ps.

.. list-table:: Setup of clk at SS after placement, ends below 40 ps by unit
   :header-rows: 1

   * - Unit
     - Ends
     - Worst path
     - Slack (ps)
     - Cells: LVT, RVT, SLVT
   * - lane 0 regeneration
     - 43
     - ``op_symbol[26]`` to ``product_ir[46]``
     - 8.3
     - 26: 18, 0, 8
   * - lane 1 regeneration
     - 49
     - ``op_symbol[1]`` to ``product_ir[19]``
     - 6.9
     - 26: 12, 0, 14
   * - lane 2 regeneration
     - 44
     - ``op_symbol[3]`` to ``product_ir[21]``
     - 9.7
     - 27: 9, 0, 18
   * - lane 0 term stage
     - 50
     - ``row[9]`` to ``product[51]``
     - 13.0
     - 28: 9, 2, 17
   * - lane 1 term stage
     - 47
     - ``g_lane[1].u_regen.res_re[12]`` to ``product[27]``
     - 11.6
     - 31: 7, 0, 24
   * - lane 2 term stage
     - 46
     - ``row[7]`` to ``product[55]``
     - 10.4
     - 30: 6, 0, 24
   * - accumulator
     - 82
     - ``g_lane[0].u_term.g_delay.delay_last[3]`` to ``u_accum.sum[198]``
     - 17.1
     - 32: 4, 0, 28
   * - result
     - 43
     - ``g_lane[0].u_term.g_delay.delay_valid[5]`` to ``u_result.value[2118]``
     - 25.6
     - 31: 5, 0, 26
   * - mapper
     - 167
     - ``sign_3[1]`` to ``amplitude_4[11]`` (layer 2, axis 0)
     - 7.6
     - 27: 9, 0, 18
   * - ingress
     - 3
     - ``u_issue.index[0]`` to ``u_llr_skid.in_ready``
     - 14.9
     - 24: 16, 0, 8

The accumulator's loop alone (``u_accum.sum[400]`` to ``u_accum.sum[439]``,
now a four-input 40-bit add and the restart choice) met by 198.2 ps with 21
cells (6 LVT, 1 RVT, 14 SLVT). Its closest paths start at the term stages'
tags, as at two lanes. The SRAM reads to the lanes' capture registers had
more than 538 ps to spare from every SRAM to every lane:

.. code-block:: text

   chn_ram0      lane 0   545.8 ps  lane 1   544.8 ps  lane 2   545.8 ps
   chn_ram1      lane 0   550.6 ps  lane 1   546.8 ps  lane 2   547.9 ps
   chn_ram2      lane 0   542.0 ps  lane 1   539.2 ps  lane 2   538.1 ps
   soft_ram      lane 0   552.5 ps  lane 1   547.2 ps  lane 2   547.0 ps

The far channel SRAMs of column A reach all three lanes' capture registers,
which the placer put in the A-B channel, with the read's 240 ps, one AO32
select and a short wire. After the clock tree and global route the flow read
+0.9 ps of setup at SS and +9.0 ps of hold at FF, with an overflow of 2 on M6
and 21.4% SLVT before Vt recovery.

Routed trial
------------

``make lanes3-finish`` routed the trial in 4 min 24 s: the ECO stage resized
6 cells, Vt recovery brought SLVT from 21.4% to 8.7%, and the flow's final
report read +7.0 ps of setup at SS and +7.4 ps of hold at FF, with no router
or antenna violation. A whole sign-off run of it (``signoff run
signoff/matlock_nce_lanes3.toml``, 35 min on 8 threads) passed 21 checks,
among them slack (setup +7.1 ps, hold +7.4 ps), drc, lvs, equiv, routing,
grid, crossings and the goals, with 12,178 um2 of standard cells. It failed:

* bench, and with it coverage, mutants, gatesim, power and ir, which run the
  bench: the function misses the targets at three lanes (below);
* electrical: 29 pins of one 40-load net read 321.2 ps of slew at SS, against
  320 ps. The derivative's repairs now keep 5% inside the limit
  (``SLEW_MARGIN`` in ``flow/config_lanes3.mk``);
* record: no record of the derivative yet.

Function at three lanes
-----------------------

The bench of revision 0x02 reads ``LANES`` from CONFIG and judges at three
lanes. On this RTL (``signoff run ... --only lock,design,bench``) 9 of its 12
runs passed, and three failed:

.. code-block:: text

   llr_last: window of 618 elements over 1648 cycles   (414.82 elements/us, passes)
   workload: window of 897 elements over 2393 cycles
   TB ERROR clk 2713: workload: 897 elements took 2393 cycles, full rate is 2392
   LATENCY MISS bundle 32 length 1 latency 44 limit 40 clk 1280        (backpressure)
   LATENCY MISS bundle 67 length 1 latency 41 limit 40 clk 2656        (backpressure)
   LATENCY judged 56 worst 44 misses 2 limit 40                        (backpressure)
   LATENCY judged 65548 worst 43 misses 31 limit 40                    (weights)

The two-lane admission, issue and slot-release rules therefore do not carry
over. Their causes and the rules of the derivative are the subject of run
028.
