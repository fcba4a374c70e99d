023: trial of the 1,228.8 MHz grade
===================================

The RTL of revision 0x02 (1.3) was synthesized at 813.8 ps and laid out on
the 1.2 floorplan, with scan, clock gates, OCV, the uncertainties of 1.2 and
SLVT free up to its limit, to find what the grade needs. Each trial ran in a
build folder of its own under ``build/grade`` (``make grade-place``,
``grade-cts``, ``grade-grt``), and ``make unit-paths``
(``scripts/unit_paths.tcl``) counted the setup endpoints of clk at SS below
0 ps by unit, with the worst path of each unit, its cells and their Vt, and
the accumulator's loop alone. The judging stages were placement, the clock
tree (after its own repair) and global route. Slacks are the flow's own,
with placement or global-route wire estimates.

Baseline
--------

The settings of 1.2 (default effort, every cell that 1.2 allows) gave
65,657 cells, and synthesis estimated that the clock is missed by 119 ps.

.. list-table:: Setup of clk at SS after placement, by unit (1.2 settings)
   :header-rows: 1

   * - Unit
     - Endpoints below 0
     - Worst path
     - Slack (ps)
     - Cells: LVT, RVT, SLVT
   * - mapper
     - 289
     - ``outer_2[1]`` to ``big_m_3[12]`` (layer 0, axis 0)
     - -67.8
     - 22: 17, 1, 4
   * - lane 0 regeneration
     - 85
     - ``op_symbol[39]`` to ``product_ii[44]``
     - -61.2
     - 25: 16, 0, 9
   * - lane 1 regeneration
     - 86
     - ``op_symbol[1]`` to ``product_rr[21]``
     - -60.3
     - 24: 11, 3, 10
   * - lane 0 term stage
     - 70
     - ``weight[3]`` to ``unit_value[59]``
     - -64.3
     - 19: 11, 4, 4
   * - lane 1 term stage
     - 71
     - ``weight[2]`` to ``unit_value[29]``
     - -65.0
     - 23: 9, 7, 7
   * - accumulator
     - 79
     - ``g_lane[0].u_term.g_delay.delay_valid[0]`` to ``u_accum.sum[519]``
     - -36.8
     - 27: 8, 0, 19
   * - result
     - 43
     - ``g_lane[0].u_term.g_delay.delay_valid[0]`` to ``u_result.value[758]``
     - -27.0
     - 23: 11, 0, 12
   * - ingress
     - 3
     - ``u_issue.index[1]`` to ``u_ingress.u_smp_skid.in_ready``
     - -57.2
     - 29: 14, 0, 15
   * - total
     - 726
     - the flow's own summary: worst -77.5, TNS -29.2 ns
     -
     -

The accumulator's loop alone (``u_accum.sum[0]`` to ``u_accum.sum[39]``)
met by 79.9 ps with 18 cells: the accumulator's failing paths start at the
term stages' tags, not in the loop. On the failing paths of every datapath
unit the full adder ``FAx1`` took 40 to 140 ps a stage (its sum output 75 to
139 ps), and synthesis had built the adders of the products from it.

Synthesis structures
--------------------

The synthesis picks no multiplier or adder form by option: the clock, the
effort and the cells it may use decide it. The trials therefore varied the
effort and barred the full adder cell.

.. list-table:: Synthesis trials, placement on the 1.2 floorplan
   :header-rows: 1

   * - Synthesis
     - Cells
     - Estimate of synthesis
     - Placement worst (ps)
     - Endpoints below 0
   * - 1.2 settings
     - 65,657
     - missed by 119 ps
     - -77.5
     - 726
   * - higher effort
     - 65,657 (the default effort's build stood)
     - missed by 119 ps
     - -77.5
     - 726
   * - full adder barred
     - 72,599
     - missed by 162 ps
     - -49.5
     - 273
   * - full adder barred, higher effort
     - 69,765
     - missed by 93 ps
     - -17.2
     - 45
   * - full adder barred, highest effort
     - 70,394
     - missed by 92 ps
     - -28.1
     - 82

The higher effort with the full adder barred was kept. After the clock tree
that build had 602 failing endpoints down to -83.9 ps: 307 in the result
unit, 124 in the accumulator, 47 in the mapper, 35 to 48 in each lane unit,
and the worst on ``u_ingress_gate``'s enable from ``res_ready``. The
repair after the tree goes by the worst end, and with a miss over 4% of the
period it stopped and left the rest (its own note). Global route then stopped
in size recovery on a fan-in cell without a database instance, which
``flow/size_recovery.tcl`` now skips.

Ingress gate
------------

``res_ready`` has 450 ps of its budget spent outside, counted from the
registers' mean clock arrival (274 ps), while ``u_ingress_gate`` stands
under the clock port with its clock at 75 ps, and its RVT cell needs 48 to
57 ps of enable setup. It reached the gate through ``credit_return``. With
the ingress unit's activity taken from ``res_valid_q && res_last`` instead
(specification, section Speed grade 1,228.8 MHz), the same settings gave
-20.6 ps and 3 failing endpoints after the tree, all from ``llr_valid``: the
port valids remain in the enable. With the accumulator change of run 024 the
same enable missed by 43.2 ps, since the gate stood 40 um from its OR gates
(its enable's last wire took 45 ps), and the repair stopped again with 610
failing. Placing the gate by its enable's driver with the LVT cell brought
the tree's result to -13.2 ps and 61 failing, none on the gate.

Other settings
--------------

.. list-table:: Settings tried on the build with the gate by its enable
   :header-rows: 1

   * - Setting
     - After the tree (ps, failing)
     - Global route (ps, failing)
   * - as built (reference)
     - -13.2, 61
     - -12.7, 193
   * - synthesis with 40 ps more setup uncertainty
     - -63.2, 869
     - not run
   * - synthesis with the functional constraints
     - -16.9, 297
     - -19.6, 382
   * - synthesis with a free period, trade-off 1, least 813.8 ps
     - -34.3, 749
     - -39.3, 841
   * - synthesis with wires at 0.7 of the estimate
     - placement -21.9 (26 below 0 by unit)
     - not run
   * - tree skew bounded at 25 ps
     - -23.7, 80
     - not run
   * - tree with useful skew 40 ps and latency for late inputs
     - -13.2, 61 (no change)
     - not run

The reference build was routed to see how far routing and the ECO stage
carry it: -13.8 ps after extraction, -11.9 ps after the ECO stage (48 cells
resized, 341 ends below 5 ps), with 0 router violations. At global route its
failing endpoints were spread over every unit: lane 1's term stage -12.7 (25),
lane 0's -11.9 (34), regeneration -10.3 and -4.8, the accumulator -10.2, the
ingress -10.1 (``llr_valid`` to ``in_ready``), the mapper -9.4 (52) and the
result unit -4.6. The term stages' worst path (``res_im[4]`` to
``product[50]``) spent 300 ps picking the operands (ten levels of AND-OR and
the Re/Im choice) before its multiplier began. The regeneration's worst
(``product_ri[26]`` to ``difference_im[27]``) ends in a carry chain of
eleven majority gates, which the synthesis built for the period that it
estimated it could reach. The clock tree showed 62.8 ps of skew, and the
worst path lost 44 ps between the regeneration gate's branch (277 ps) and
the term gate's (233 ps).

Decision
--------

The synthesis settings and the place of the ingress gate leave the paths
short by 10 to 14 ps in every unit, with no setting of synthesis or of the
tree that gains. The plan (specification, section Speed grade 1,228.8 MHz)
therefore changes the RTL where the paths show logic that a cycle ahead can
take: the accumulator's masks, and the term units' operand pick. Run 024
takes those changes through routing.
