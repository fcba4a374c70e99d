015: fast-corner XOR arcs and the revision field
================================================

Two changes of release 1.2 came before the spares: the flow's fast corner
reads the XOR and XNOR arcs that sign-off times, and ID bits 7:0 became a
revision field that a metal change can set.

Fast-corner arcs
----------------

Every stage log of 1.1 warned that the RVT FF library's A-to-Y arcs of
XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2 were passed by. The FF library has a
third, unconditional timing group for each input of these cells that the SS
library lacks, and the flow's timer, which links the SS cells, dropped it at
FF. The flow now reads a copy in which that group is folded into the two
conditional ones as the entry-wise minimum (``scripts/fold_fast_arcs.py``,
tool notes, section Layout). On one XOR2x2, ``report_dcalc`` at FF then gave
the delays and slews of a session with the FF library alone.

We rebuilt the 1.1 layout from its netlist with the copy in a scratch build
(8 threads, 13 min 27 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 flow
     - with the folded copy
   * - warnings on the FF XOR arcs, all stage logs
     - 40
     - 0
   * - cells, hold buffers from the global-route repair
     - 71,861, 1,992
     - 71,861, 1,992
   * - final report endpoints with another slack
     - (2,726 endpoints)
     - 0

No end that the flow repaired ran through those arcs with a shorter delay,
so the 1.1 hold margin stands. The fix stays, since a later netlist can put
such an arc on a hold path.

Revision field
--------------

The revision bits are kit cells in the RTL (``rtl/revision_bit.sv``): each
bit has a tie-high, a tie-low and a BUFx2 whose input is wired to one of
them. Synthesis keeps them by attribute. It took the change as a new design:
66,304 cells and -259.7 ps at its own estimate, against 65,870 and
-214.5 ps, with the worst path in the mapper, far from the read logic.

The locked testbench passed unchanged on the new RTL (ID reads
0x4E43_4501), and a scratch build with the revision set to 0x02 failed all
12 runs at the ID read (``ID: read of 000 gave 4e434502, expected
4e434501``), as did the four-state reset check. Equivalence of the new
netlist took 44 s, and the mutant proofs of mutants 4, 24 (23 in earlier
draws) and 93 still prove; 109 still gives no answer within 1,800 s.

The first layout of the new RTL (8 threads, 12 min) showed two faults:

- the floorplan step's buffer removal took out the eight revision buffers
  and tied the read gates straight to the used ties, so a metal revision
  would have needed new wires of 55 to 60 um. The flow now holds the 24
  cells and their tie nets from the floorplan on and sets each bit's three
  cells side by side beside the read logic (``flow/pre_floorplan.tcl``,
  ``flow/post_resize.tcl``); the placement checks fail if a bit loses a cell
  or its unused tie lies more than 2 um from the buffer's input;
- the layout took 73,189 cells, 1,328 more than 1.1, with 2,772 hold
  buffers against 2,036. The extra 736 sit almost all on the inputs of the
  ingress skid buffers and the bundle buffer's write data (chn_skid 298 more,
  soft_wd 71, smp and llr skids 77), whose subtree was clocked later in this
  layout. Setup at SS ended at -4.3 ps in the flow's final report.

A layout of the same RTL with the revision cells held and no spares, built
in a scratch copy, reached 72,702 cells, 10,231.1 um2, setup +5.4 ps at SS
and hold +7.3 ps at FF (flow figures), 31.34 mW at full load and 0.469 mW
idle (own power check, three seeds). That is where 1.2 starts before any
spare cell: the full-load figure already equals the 1.2 limit, from the new
synthesis and not from the layout.
