013: size and Vt recovery
=========================

After run 012 the layout met the cell target (71,800) but not the area
target: 10,234.6 um2 against 10,214. Setup at SS had some 11 ps to spare at
sign-off, and the repairs had left 18.3% of the cells SLVT and many cells
above the drive that their slack needs. The layout tool's ``repair_timing
-recover_power`` changed no cell on this design, on the global routes
(``-recover_power 100``, and 50 with a 5 ps setup margin) and on the routed
database, so two own steps stand in:

- ``flow/size_recovery.tcl``, in the global-route hook after hold repair:
  data-path cells take the next smaller master of the same function and Vt;
- ``flow/vt_recovery.tcl``, a stage after the ECO on the routed and
  extracted database: data-path cells take a slower Vt of the same
  footprint (SL to L, then L to R), which needs no new routing.

Both leave out flops, latches, clock gates, ties, cells on clock nets,
dont-touch cells and, for sizing, the port and hold buffers. Both try cells
with the most slack first, in batches, time the design again after each
batch and take back what breaks a bound: setup at SS below the stage's
margin (or below an end's own slack where that is less), hold at FF below its
margin, or a new slew or capacitance violation. A bound still broken at the
end stops the stage without writing its database.

Margins
-------

- Size recovery keeps every end at 10 ps at SS on the global-route
  estimate, which read at most 3.8 ps above sign-off (run 012), so that no
  end comes to the Vt stage below its 6 ps floor. A first version kept 15
  ps and left 10,210.9 um2 on the layout of commit 9d4617e, where 10 ps
  gives 10,196.5 um2 on the same clock tree. Hold keeps the 9 ps of the
  hold repair.
- Vt recovery keeps 6 ps at SS in the flow's extracted timing, which read
  0.6 to 1.1 ps below sign-off on average (run 006). Hold at FF only gains
  from a slower cell.

Stage reports
-------------

On the layout of commit ca5cc5c, built in ``build/`` with ``make finish``:

.. code-block:: text

   5_1_grt_size_recovery.rpt
   passes 3  batches 4  downsizings taken back 2032
   cells downsized 2234
   before  standard-cell area 10234.64 um2
   before  setup slow worst 9.55 ps  hold fast worst 9.02 ps
   after   standard-cell area 10185.14 um2
   after   setup slow worst 9.55 ps  hold fast worst 9.02 ps
   legalization moved 0 cells

   5_5_vt_recovery.rpt
   master pairs checked 141  differing 0
   before  setup slow  worst    10.45 ps  hold fast 7.80 ps
   before  leakage slow 0.9705 mW   SLVT cells 13120 of 71800 (18.3%)
   after   setup slow  worst     6.01 ps  hold fast 7.80 ps
   after   leakage slow 0.6466 mW   SLVT cells 4766 of 71800 (6.6%)
   cells SL -> L 6572   SL -> R 1782   L -> R 5976
   batches 18  swaps taken back 17475
   run time 91 s

The largest families downsized were INVx2 to INVx1 (461), BUFx3 to BUFx2
(311), BUFx5 to BUFx3 (130) and INVx4 to INVx2 (140). 394 XOR2x1 and
XNOR2x1 cells went to the x2 masters, which the kit draws smaller.

.. list-table:: Account of the final database (``make account``)
   :header-rows: 1

   * - Figure
     - 1.0
     - run 012 (O)
     - with size recovery
     - with both
   * - cells
     - 77,859
     - 71,800
     - 71,800
     - 71,800
   * - cell area (um2)
     - 10,752.09
     - 10,234.64
     - 10,185.14
     - 10,185.14
   * - SLVT share (%)
     - 21.54
     - 18.27
     - 18.3
     - 6.64
   * - leakage at SS (mW)
     - 1.171
     - 0.984
     - 0.971
     - 0.647
   * - leakage at TT (mW)
     - 0.166
     - 0.136
     - not counted
     - 0.080

Checks
------

- The Vt stage first swaps one cell and back and requires the timer to
  follow (on ``_083467_``, 11.51 to 6.31 and back to 11.51 ps). It checks
  that each pair of masters has the same size, pin shapes and obstructions
  and the same output functions (141 pairs, none differed).
- On the 1.0 layout the Vt stage's result had the same placement, nets and
  special nets in its DEF as its input, and a fresh extraction gave the same
  SPEF apart from the cell names. Sign-off timing on it
  (``--only timing``) read setup +6.15 ps at SS and hold +12.11 ps at FF,
  8 of 8 checks passing. On the layout of run 012 (O) with the Vt stage, it
  read setup +5.93 ps and hold +7.67 ps.
- Seen to fail: the Vt stage forced to take the worst path to RVT stopped at
  "setup at SS fell to -304.51 ps", and a 40 ps slew limit imposed after the
  swaps stopped it with 157,087 violations. Size recovery forced to downsize
  all 4,250 candidates without take-back stopped with 2,443 setup ends at SS
  below their bound, 3 hold ends and 3,459 slew violations. Neither wrote a
  database.
- The own power check on the layout of run 012 (O) with the Vt stage, before
  size recovery, gave 31.58 mW of standard cells at full load (mean of three
  seeds) and 0.373 mW idle.

Fixes found at sign-off
-----------------------

The first layouts with both steps failed two checks of the sign-off run,
which the flow's own figures had not shown:

- Slew (``electrical``). Three nets read over the kit's 320 ps at SS:
  a scan_en inverter taken from INVx3 to INVx1 (322 ps at 16 SE pins),
  an inverter taken from INVx4 to INVx1 (324.5 ps at 24 pins), and an
  inverter into three SRAM address pins taken from INVx5 to INVx2 (324.7 ps,
  where the global-route estimate had been under 304). Size recovery now
  leaves out the scan_en tree and every driver of an SRAM pin, and both
  steps hold slews to 304 ps, 5% inside the limit, taking back any changed
  cell on a net above it. ``signoff run ... --only electrical`` then passed
  13 of 13 on the layout of commit 6f5ad58.
- Power (own power check). The layout of commit 492a27f took 31.81 mW of
  standard cells at full load, over the 31.7 mW of the target, and 5.44 mW
  of it in the clock tree, which the tree builder had built largely from
  BUFx12f, BUFx16f and BUFx24. Without the two largest sizes in
  ``CTS_BUF_LIST`` the tree took 4.64 mW and the block 31.04 mW, at the same
  clock pin slew (48.6 against 47.6 ps at the worst pin in the flow).
- Setup. The Vt stage's 6 ps read 5.21 ps at sign-off on the layout of
  492a27f, so its margin is now 7 ps.

A second round of the Vt stage in batches of 500 swapped only some 200 more
cells and was left out.

.. list-table:: Account of the final layouts (``make account``)
   :header-rows: 1

   * - Figure
     - 492a27f
     - 6f5ad58
   * - cells
     - 71,947
     - 71,861
   * - cell area (um2)
     - 10,196.48
     - 10,167.86
   * - hold buffers
     - 2,114
     - 2,036
   * - clock tree buffers
     - 467
     - 463
   * - SLVT share (%)
     - 7.46
     - 7.73
   * - leakage at SS (mW)
     - 0.660
     - 0.667
   * - leakage at TT (mW)
     - 0.083
     - 0.084

Not done or not checked
-----------------------

- Both steps are greedy. 2,032 downsizings and 17,475 Vt swaps were taken
  back, so some area and leakage is left.
- Size recovery's swaps change pins before the incremental global route
  follows, and 162 nets were briefly off their routes (GRT-1345). Routing was
  clean afterwards.
- Setup at FF is not checked inside either step. Sign-off checks it.
- ``flow/size_recovery.tcl`` and ``flow/vt_recovery.tcl`` repeat the timer
  check and the batch take-back in two forms. They were left apart for the
  release, whose sources they are.
