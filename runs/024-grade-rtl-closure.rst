024: RTL changes of the grade and the first routed layout
=========================================================

Run 023 left every unit 10 to 14 ps short at global route, with the ingress
gate placed by its enable. This run took the RTL changes of the grade
(specification, section Speed grade 1,228.8 MHz) through the flow one at a
time, each on the settings of the grade (the full adder barred, the higher
effort, the ingress gate by its enable with the LVT cell, repairs closing
every end within reach). Slacks are the flow's own at SS; the unit counts
come from ``make unit-paths``.

.. list-table:: Setup of clk at SS after each change
   :header-rows: 1

   * - Build
     - After the tree (ps, failing)
     - Global route (ps, failing)
     - Routed, after the ECO stage (ps)
   * - ingress gate's activity from registers (run 023)
     - -20.6, 3
     - not run
     - not run
   * - and the accumulator's masks a cycle ahead, gate under the port
     - -43.2, 610 (the gate's enable from ``llr_valid``)
     - not run
     - not run
   * - the same with the gate by its enable
     - -13.2, 61
     - -12.7, 193
     - -11.9 (341 ends below 5 ps)
   * - and the term units' one-level operand pick
     - +7.6, 0
     - +2.6, 0
     - +7.0, no end below 5 ps

The accumulator change took the worst accumulator path at global route from
the term stages' tags (27 cells) to the tag registers of the masks, and the
result unit's from -16.1 to -4.6 ps, but the term stages stayed at -12.7.
The operand pick then took the term stages' worst path from 26 to 25 cells
with the pick at one level, and at global route only 41 endpoints were below
+10 ps: 18 in the result unit (down to -1.9 ps, ``u_result.beat[2]`` to
``res_data[3]``, by the unit report's estimate), 8 in the ingress (+4.6),
4 in each term stage (+8.5, +8.8), 3 in the accumulator (+9.4), 3 in the
mapper (+8.4) and one in lane 0's regeneration (+8.2).

The last build was routed with no router violation. After extraction its
worst setup at SS was +6.2 ps and hold at FF +8.2 ps, so the ECO stage had
nothing to repair, and Vt recovery left +7.0 ps of setup with 9.6% SLVT
(7,690 of 79,977 cells). The layout account gave 11,273.11 um2 of standard
cells (limit 11,370), 1,022 spares in 73 groups (1.28%), revision 0x02 from
the ties and its 17 checks passed. ``make grade-finish`` with 8 threads
then rebuilt the same layout in ``build/grade/flow`` from empty, with the same
slacks after the tree, global route and finish, in 5 minutes 14 seconds.

The bench of revision 0x02 passed all 12 runs on the RTL of each step
(``signoff run --only lock,design,bench`` on ``matlock_nce_1229``): 307.2
elements/us on the workload and 34 cycles of latency, with the assertions of
the registered masks, hits and one-hot selects in every run.
