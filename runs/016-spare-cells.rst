016: spare cells and their clock
================================

Release 1.2 adds spare cells for metal-only fixes (specification, ECO
provisions). ``flow/spares.tcl`` creates them at the end of the resize step,
after global placement and setup repair, and stage 3_5 legalizes them with
the logic. Groups of 14 stand on a centred lattice of 14.5 um pitch; points
inside an SRAM, its halo or a blockage are dropped, and a group is added
beside any register that is then out of reach. The lattice offset with the
fewest groups is kept. On the layouts below that gave 69 or 70 groups, 966
to 994 spares (1.31 to 1.39% of the cells), every register within 13.6 to
14.2 um of a spare cell, and legalization moved the spares 0.5 um on average
and 2.2 um at most. The placement checks (``flow/checks.tcl``) and the
layout account fail a layout whose groups are incomplete, whose inputs are
not on their tie or whose outputs are loaded, and the account fails with one
group removed (a register then lay 25.9 um from a spare) and with one spare
input left floating (``make account-cases``).

Clock of the spare flops
------------------------

We built both ways, and a third, on the 1.1 netlist and on the netlist of the
revision field (full layouts, 4 threads each, own power check over three
seeds, flow figures for slack):

- unit: each group's two flops on the gated clock of the nearest clk
  register behind a unit clock gate;
- gate: each group's flops behind a spare clock gate of their own, enable
  tied low, test enable on the ``scan_en`` tree, clock on the clk root;
- quiet: every spare flop on the weight table's gate, which opens only for
  weight writes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - Setup SS
     - Hold FF
     - Full load
     - Idle
   * - 1.1
     - 71,861
     - +6.2 ps
     - +6.4 ps
     - 31.03 mW
     - 0.403 mW
   * - 1.1 netlist, unit
     - 73,691
     - +7.0 ps
     - +6.8 ps
     - 31.48 mW
     - 0.417 mW
   * - 1.1 netlist, gate
     - 73,301
     - +6.1 ps
     - +8.2 ps
     - 31.80 mW
     - 0.880 mW
   * - 1.1 netlist, quiet
     - 73,120
     - +5.7 ps
     - +8.4 ps
     - 31.15 mW
     - 0.412 mW
   * - revision netlist, no spares
     - 72,702
     - +5.4 ps
     - +7.3 ps
     - 31.34 mW
     - 0.469 mW
   * - revision netlist, unit
     - 73,732
     - +1.0 ps
     - +8.3 ps
     - 31.56 mW
     - 0.441 mW
   * - revision netlist, quiet
     - 73,282
     - +6.9 ps
     - +3.9 ps
     - 31.36 mW
     - 0.404 mW

A spare gate's clock pin and the tree that reaches it never stop, which
cost 0.46 mW idle in the gate way: 34 uW in the 70 gates' clock pins and
about 0.44 mW in the clock buffers to them. In the unit way the spare flops
cost leakage alone when idle. The unit way is the flow's default
(``SPARE_CLOCK`` in ``flow/place.mk``). The quiet way costs the least at
full load, but a fix that uses one of its flops must also move the flop's
clock pin, so we did not take it. Layout-to-layout noise in these figures is
about 0.2 mW at full load and 60 uW idle, as the two idle figures of the
revision netlist show.

Integration layout
------------------

The layout of the merged sources in the integration build (commit e0172e9
with the first form of the shift constraints of run 017, 8 threads, 9 min 8 s
from synthesis) is the one that release 1.2 repeated cell for cell (run 018):

.. code-block:: text

   spares: 70 groups (40 on the lattice, 20 dropped in keep-outs, 30 added), 980 spare cells and 70 ties,
           clocking unit, every register within 14.5 um of a group's centre
   checks: 70 spare groups, 980 spare cells (1.39% of 70690), worst register to spare 13.8 um
   checks: 8 revision bits, unused tie at most 0.38 um from the buffer's input
   PASS spares.register_reach register u_accum.sum\[477\]$_DFFE_PP_ is 13.80 um from the nearest spare
   PASS spares.dont_touch 1120 of 1120 spares, spare tie cells and tie nets are dont_touch
   checks: 15 passed, 0 not applicable, 0 failed

The own power check first failed all nine runs on that layout: the 980 open
spare outputs have no net and counted as drivers without parasitics, 1.37%
against the 1% allowed. The check now counts them apart and fails if the
count is missing (three new cases). ``make -f tools/power.mk power-spares``
then priced the spares' part: 1.1 uW of leakage when idle, and 0.156 mW at
full load, almost all of it the 140 spare flops' clock pins.

The size recovery step stopped on this layout because a downsized probe cell
raised its end's slack (42.06 to 44.36 ps); its timer check now asks only
that the slack moves with the swap. The scan check read 65 loads on a
``scan_en`` net that had 64, because it counted the driver, and the
floorplan check failed on the plain spare flops; both are fixed with cases.

Full-load power stays over its limit: 31.61 mW on the integration layout
against 31.34. The netlist of the revision field alone reached 31.34 mW, and
the spare flops' clock pins add 0.156 mW at full load in the unit way. The
three ways above are the attempts. The gate way costs more at full load and
far more idle, the quiet way comes within 0.02 mW of the limit on one layout
but leaves spare flops that a fix must reclock, and the unit way keeps them
usable at 0.16 to 0.27 mW over the limit. The item is listed as pending
(``signoff/pending``, README).
