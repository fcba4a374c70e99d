019: the metal-only ECO stage of revision 0x02
==============================================

Revision 0x02 is built on the final database of 1.2 (specification, section
Revision 0x02). The 1.2 database here is a rebuild of the 1.2 sources with
``make finish THREADS=8`` (5 min 19 s), and ``scripts/layout_digest.py
compare`` found it equal to the committed digest of release 1.2 (160,514
instances in 9,381 groups and 42 GDS layers). ``eco/layout.mk`` then edits
it, routes the changed nets alone and runs the finish stage, in about a
minute and a half on 8 threads.

Choosing the taps
-----------------

We read the 1.2 sign-off timing (``signoff run --only slack``) before
placing the patch. The counter's D pins had 11.9 to 17.4 ps of setup slack
at SS, all of it on the AO32 inputs that carry the step and hold enables, and
the result clock gate's enable had 10.9 ps on one input of its AND5 and about
360 to 390 ps on the other four. The RTL's ``arrived`` also arrives late,
because it holds the core reset term, which comes down a long buffered path.
The patch therefore decodes the clear from flop outputs alone (the core reset
is already in the counter's and the gate's own cones), ANDs it into the
hold input (B1, 650 to 720 ps of slack) and the step input of each AO32, and
into AND5 input A of the gate enable.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - bit 15's step gated on A3 (``net6123``, a copy of the core reset)
     - routed, but ``net6123`` had wires on M6 and M7, so rerouting it on
       M1 to M5 changed V5, M6, V6 and M7 of the GDS
   * - 2
     - bit 15's step gated on A1 instead, through ``spare_g68_mux`` 15 um
       away
     - flow's final report: setup -33.2 ps at ``u_result.bundles[15]`` D
   * - 3
     - bit 15's step through ``spare_g57_oa21`` (OA21x2) beside the flops;
       the hold terms, which have hundreds of picoseconds, take the groups
       around them
     - flow's final report: setup +5.2 ps and hold +6.8 ps, as on 1.2

After trial 1, ``eco/edit.tcl`` refuses a patch net that has a wire or via
above M5. Given trial 1's rows for bit 15 again, it stopped with ``eco: net
net6123 has wires on M7, above M5``.

Result of trial 3
-----------------

.. code-block:: text

   eco: 113 pins moved, 27 nets created, 77 nets to route
   eco: 78302 nets held as special wiring, 1361859 shapes
   [INFO GRT-0014] Routed nets: 75
   [INFO GRT-0018] Total wirelength: 1178 um
   [INFO DRT-0199]   Number of violations = 0.
   splice: 77 nets replaced, 75 of them with wires
   layers: 9 of 42 differ (19/0 M1, 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5)
   PASS  frozen       15 of 15 items passed
   PASS  slack        48 of 48 items passed
   figures: period_ns=0.904 setup_slack_ns=0.005672 hold_slack_ns=0.006814
   eco timing: func SS worst setup of the patch's nets 11.5 ps, through _000049_ to u_result.bundles[15]$_DFFE_PP_/D
   eco timing: func FF worst hold of the patch's nets 11.9 ps, through _010144_ to u_regs.u_request_sync.q$_DFF_PP0_/RESETN
   eco timing: func SS setup 340.2 ps at the result clock gate enable, from u_regs.request_kind[0]$_DFFE_PP_/QN
   eco timing: func FF hold 152.4 ps at the result clock gate enable, from u_result.closed[36]$_DFFE_PP_/QN

The two nets that route nothing are the ties that revision bits 0 and 1 left.
``scripts/eco_timing.tcl`` fails with its limit raised to 12 ps (``eco
timing: FAIL, a path through the patch is below 12 ps``) and stops on a patch
list that names a net the layout lacks. Sign-off's worst setup fell from
+6.60 to +5.67 ps. That path, from ``u_accum.holding[10]`` to
``u_result.value[1158]``, has no net of the patch, and why its slack moved by
0.9 ps was not traced. The worst path through the patch's nets is the
counter's carry into bit 15 through ``_000049_``, which the step AND of bit 0
now loads. The router left every other wire as it was, and the
frozen check found no change in the kept items or in V5 to M9.

Checks of the trial layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Layout account with the patch list, revision 0x02
     - 19 passed; 27 spares in use, 953 left (63 AO21, 64 OA21, 64 AO22,
       67 BUFx2, 68 and 69 NAND2, 69 and 69 NOR2 among them)
   * - Scan check, shift simulation on the routed netlist
     - 0 failures, 83,253 checks passed
   * - Own power check at TT, three seeds
     - full load 31.591 to 31.635 mW, mean 31.609; idle 0.416 mW, 1.32%
   * - Floorplan check on the ECO DEF
     - 0 failures
   * - Four-state reset check, patched RTL and its synthesis
     - pass, with ID 0x4E43_4502
   * - Sign-off crossings and structure
     - pass, 102 new crossing paths from the request fields into the
       counter and the gate enable, under the existing qualified entry
   * - Sign-off rtl (ECO netlist against the patched RTL)
     - pass
   * - Sign-off equiv (ECO netlist against the patched synthesis)
     - fails: 22 registers undecided, ``g_lane[1].u_term.product[36]`` to
       ``[57]``
   * - Own equivalence check (ECO netlist against the patched RTL)
     - no answer (exit 2) with the hints of the patched synthesis (1,466 s)
       and with those of the 1.2 synthesis (594 s)

Equivalence
-----------

The undecided registers are the upper product bits of one lane's multiplier,
whose RTL the change does not touch. Synthesis is not incremental: REVISION
set to 0x02 alone moves the synthesized netlist from 66,160 to 65,783 cells,
and the patched synthesis builds that multiplier another way than the 1.2
synthesis from which the ECO netlist comes. Sign-off's equiv compares the
two register by register and leaves those bits undecided; its rtl check,
against the patched RTL, passes.

The fall of sign-off's worst setup slack is traced in run record 022, Trace
of the ECO setup path.
