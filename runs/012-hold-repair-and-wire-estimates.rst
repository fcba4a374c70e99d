012: hold repair, scan chains and wire estimates
================================================

The account of run 011 put 7,157 hold buffers, 3,660 repair buffers and 523
scan_en buffers on the 1.0 layout, and showed where they come from:

- the clock tree stage repairs hold at FF to 15 ps on placement estimates
  (5,775 buffers), and global route repairs again (1,350);
- 66% of the hold buffers sit on scan paths, and 1,482 scan hops cross
  from one clock gate's subtree to another's;
- hold repair may use BUFx2 and BUFx4 only, because the platform's bar on
  weak cells also takes the delay cells HB1xp67 to HB4xp67;
- the flow SDC leaves ``scan_en`` free at the core clock, so the setup
  repair built its tree for 904 ps (72% SLVT);
- placement and the clock tree stage estimate setup far below sign-off, 25
  ps at the clock tree and 13 ps at global route on average over sign-off's
  worst 2,000 setup ends, and the repairs buy that difference back.

Every variant below is a full layout to GDS from the netlist of release 1.0,
each in a scratch copy of the repository, run with 4 or 6 threads, and
counted by ``make account``. Setup at SS and hold at FF are the ECO stage's
own extracted figures before any repair, which read within about 1 ps of
sign-off (run 006).

Hold margin
-----------

We compared the flow's hold estimate with sign-off at FF end by end on the
1.0 layout (clock tree and global route databases timed again with their
own estimates against sign-off's ``sta.tsv`` of the 1.0 release run). For
the ends that each stage had repaired to its margin (flow slack 15 to 16 ps),
sign-off read lower by at most 3.65 ps after the clock tree and 3.76 ps
after global route, and by 1.3 ps or less at the 99th percentile.

.. code-block:: text

   stage       flow slack   ends  mean   p1     p50    p99    max   (flow minus sign-off, ps)
   clock tree  15 to 16     1490  -5.17  -21.2  -0.16  +1.25  +3.65
   global rt   15 to 16      846  +0.22  -1.09  +0.25  +1.33  +3.76

A margin of 9 ps therefore leaves the 5 ps that release 1.1 asks for at
sign-off. With the fitted wire values below, the ends that global route had
repaired to 9 to 12 ps read at most 2.51 ps lower at sign-off (404 ends,
layout E), so the margin still holds.

Changes
-------

- Hold repair may take the RVT delay cells HB3xp67 and HB4xp67 (41 ps at FF
  where BUFx4 of the same area gives 25, at a fifth of its leakage). They are
  freed for the hold repair alone (``flow/hold_repair.tcl``), because the
  other steps took HB1xp67 as a small buffer, down to the port buffers. The
  port buffers are held during the repair for the same reason.
- ``HOLD_SLACK_MARGIN`` is 9 ps.
- Scan chains are stitched gate by gate (``flow/scan_stitch.tcl``). Each
  clock gate's flops form one serpentine of 5 um columns, the hclk flops
  come first, and the ordered flops are cut into 16 chains of 642 or 643.
  Chain wire grew from 14,183 um to 17,851 um, and 12 hops cross gates, the
  lockup step among them. The scan check now fails a layout whose hops cross
  gates as often as there are gates and ports. It fails the 1.0 layout with
  1,482.
- ``scan_en`` is bounded at 3 ns in the layout (``flow/scan_enable.tcl``).
  Sign-off's shift mode times it at 10 ns after a 4 ns input budget, and
  func mode holds it at 0, so the bound lies inside what sign-off checks.
- ``flow/layer_rc.tcl`` takes the per-layer fit of run 006 to sign-off's
  extraction in place of the platform's values. With it, global route read
  setup 3.5 ps below sign-off on average over the 466 ends within 40 ps
  (layout E), against 11.8 ps with the platform's values.
- Hold is repaired once, on the global routes, in the hook
  ``flow/post_global_route.tcl`` (``SKIP_INCREMENTAL_REPAIR = 1``), which
  repeats the stock step's sequence. The clock tree stage repairs setup only.

Layouts
-------

.. list-table:: Full layouts, counted on the final database
   :header-rows: 1

   * - Layout
     - Cells
     - Area (um2)
     - Hold buffers
     - Repair buffers
     - SLVT (%)
     - Leakage SS (mW)
     - Setup SS (ps)
     - Hold FF (ps)
   * - 1.0 (run 010)
     - 77,859
     - 10,752
     - 7,157
     - 3,660
     - 21.5
     - 1.171
     - +14.3
     - +12.1
   * - margin 9 alone
     - 75,542
     - 10,591
     - 4,815
     - 3,685
     - 23.4
     - 1.235
     - +18.5
     - +5.8
   * - A: delay cells (HB1 to HB4), margin 9, scan_en bound
     - 75,028
     - 10,424
     - 4,546
     - 3,562
     - 21.2
     - 1.128
     - +20.0
     - +7.6
   * - B: A with chains gate by gate
     - 73,809
     - 10,369
     - 2,994
     - 3,846
     - 21.5
     - 1.122
     - +14.9 (sign-off +14.95)
     - +8.4 (sign-off +8.37)
   * - D: B with the fitted wires
     - 72,792
     - 10,291
     - 2,769
     - 2,818
     - 19.1
     - 1.036
     - +14.4
     - +7.8
   * - E: D with hold repaired on global routes alone
     - 72,076
     - 10,230
     - 2,115
     - 2,793
     - 18.2
     - 0.984
     - +11.3 (sign-off +11.94)
     - +7.8 (sign-off +7.79)
   * - O: E with HB3 and HB4 alone
     - 71,800
     - 10,235
     - 1,839
     - 2,793
     - 18.3
     - 0.984
     - +11.5
     - +7.7

O is the flow of commit 81b4e76. The sign-off figures are ``signoff run
... --only timing`` on layouts B and E, each with its own ``--out``, and
all 8 timing checks passed on both.

Tried and left out
------------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Area (um2)
     - Hold buffers
     - Result
   * - E without the setup repair after placement, margin 8
     - 72,959
     - 10,312
     - 2,832
     - the clock tree stage repaired more, 22.3% SLVT
   * - E with margin 8
     - 72,089
     - 10,230
     - 2,128
     - no gain, hold +6.1 ps
   * - E with ``SETUP_SLACK_MARGIN = -4``
     - 72,294
     - 10,246
     - 2,369
     - no gain, setup unchanged
   * - E with HB4 alone
     - 71,756
     - 10,243
     - 1,795
     - fewer cells, more area than O
   * - D with ``repair_timing -recover_power 100`` after the repair
     - 72,792
     - 10,291
     - 2,769
     - the command changed no cell
   * - E with the SRAM clocks taken from their gate's output
     - 73,495
     - 10,366
     - 3,463
     - the gate (ICGx1) drove them with 226 ps of slew at SS
   * - the same with the gate at ICGx8DC
     - 72,330
     - 10,226
     - 2,339
     - write data hold buffers 606 to 156, others up, left out

The SRAM write data pins need about 35 ps of delay at FF, because an SRAM
hung on a leaf of the register tree is clocked with the registers that feed
it and asks 50 ps of hold. Clocking the SRAMs from their gate's output
removed 450 of those delay cells, but the stronger gate moved its whole
subtree earlier and the hold repair added as many elsewhere.

Not done or not checked
-----------------------

- Run-to-run differences of the layout tool are of the order of 200 cells
  between variants that should not differ (E and the margin 8 variant), so
  the smaller differences in the tables are not significant.
- Sign-off timing was run on B and E only, and the hold drift with the
  fitted wires was measured on E alone.
- The input ports into the ingress skid buffers still take about 1,000
  delay cells. Port delays count from the mean clock arrival with a minimum
  of 0, and the ingress subtree is clocked 26 ps after the mean at FF.
