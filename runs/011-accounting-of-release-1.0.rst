011: accounting of the release 1.0 layout
=========================================

Release 1.1 must take back area and power that the 1.0 layout spends on
repair, measured in sign-off's own counts. We extended the cell count of
run 006 into ``scripts/account_layout.tcl`` (formerly
``scripts/count_cells.tcl``) with a make target ``make account``, so that
1.0 and 1.1 are measured by one committed script, and ran it on each stage
database of the 1.0 layout (commit 1356d75, rebuilt byte for byte in
``runs/010``).

What it counts
--------------

The script reads one database in the layout tool and writes a report with
one figure a line (label, a space, the value), and a listing of every
counted cell with its master, kind, origin, Vt and leakage at SS, TT and FF.

- Cells and cell area leave out the macros, taps and end caps
  (``CORE_WELLTAP``), fill and decap (``CORE_SPACER``). This gives
  sign-off's ``placed_cells`` and ``cell_area_um2`` exactly.
- Origin comes from the names that the flow's steps give (``hold``,
  ``rebuffer``, ``split``, ``load_slew``, ``clkbuf``, ``input``, ``output``,
  ``port_buffer`` and so on). Repair buffers reached from ``scan_en``
  through buffers and inverters alone are counted as the scan_en tree. A cell
  that no pattern names and that is no register or clock gate is counted as
  ``other``.
- A hold buffer is classed by what drives its chain of hold buffers and by
  every kind of pin that the chain finally feeds. Run 006 kept only the first
  kind in alphabetical order, so its classes do not compare one for one.
- A scan hop runs from the register that drives a scan input back through
  buffers and inverters. Each register's clock is traced back to its first
  clock gate, and a hop crosses gates when its two registers reach different
  gates, or one a gate and the other the clock port.
- Leakage is the per-instance figure of the power analysis with the Liberty
  of every Vt at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF, summed over the
  counted cells. The SRAM views are typical only and are reported apart, at
  TT. No activity file and no constraints are read: every input takes 0.1
  transitions a cycle at a duty of 0.5, which the script sets and reports,
  and the duty is propagated through the cell functions. The script checks
  its sum against the power analysis's own group totals.

.. code-block:: text

   make account BUILD=<scratch>/flow ACCOUNT_STAGE=1_synth
   make account BUILD=<scratch>/flow ACCOUNT_STAGE=4_cts
   make account BUILD=<scratch>/flow ACCOUNT_REFERENCE=<scratch>/flow/reports/1_synth_cells.tsv

Without ``BUILD`` the target reads ``build/flow/results/6_final.odb``. An
account takes 8 s with 4 threads.

Results
-------

.. code-block:: text

   cells 77859
   cell_area_um2 10752.09
   slvt_share_pct 21.54
   hold_buffers 7157
   repair_buffers 3660
   port_buffers 914
   clock_tree_buffers 372
   scan_enable_tree 523
   leakage.ss.standard_cells_mw 1.1709
   leakage.tt.standard_cells_mw 0.1663
   leakage.tt.srams_mw 0.7734

.. list-table:: Counted cells of the 1.0 final database
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
     - Vt L / R / SL
   * - synthesis, with the scan flops and their Vt changes
     - 65,210
     - 9,668.64
     - 22,848 / 27,685 / 14,677
   * - hold buffers
     - 7,157
     - 597.79
     - 0 / 7,157 / 0
   * - timing repair (1,461 buffers, 2,199 inverters)
     - 3,660
     - 258.63
     - 344 / 1,602 / 1,714
   * - port buffers
     - 914
     - 75.15
     - 53 / 856 / 5
   * - scan_en tree (201 buffers, 322 inverters)
     - 523
     - 51.18
     - 83 / 62 / 378
   * - clock tree, with 6 SRAM clock buffers
     - 372
     - 99.49
     - 372 / 0 / 0
   * - tie cells and the lockup latch
     - 23
     - 1.21
     - 22 / 1 / 0
   * - in the layout
     - 77,859
     - 10,752.09
     - 23,722 / 37,363 / 16,774

Hold buffers by what their chain starts from and feeds:

=============================================  =======
Chain                                          Buffers
=============================================  =======
register to scan input                           3,814
register to logic and a scan input                 849
register to logic                                  827
input port to logic                                988
logic to register data                             562
input port to scan input                            54
buffer or inverter to scan input                    25
buffer or inverter to SRAM input                    32
other                                                6
=============================================  =======

Of the 10,259 scan hops from one register to the next, 1,482 cross from one
clock gate's subtree to another's, and 1,427 of those carry 2,211 hold
buffers. The 8,777 hops within one gate carry 2,477. With the 54 at the
chain heads, 4,742 of the 7,157 hold buffers (66%) sit on scan paths.

.. list-table:: Accounts of the 1.0 databases by stage
   :header-rows: 1

   * - Figure
     - 1_synth
     - 3_place
     - 4_cts
     - 5_1_grt
     - 6_final
   * - cells
     - 65,864
     - 69,858
     - 76,581
     - 77,859
     - 77,859
   * - cell area (um2)
     - 8,940.38
     - 10,005.79
     - 10,611.40
     - 10,752.09
     - 10,752.09
   * - hold buffers
     - 0
     - 32
     - 5,807
     - 7,157
     - 7,157
   * - timing repair
     - 0
     - 3,181
     - 3,661
     - 3,660
     - 3,660
   * - scan_en tree
     - 0
     - 375
     - 523
     - 523
     - 523
   * - SLVT share (%)
     - 18.95
     - 17.65
     - 17.06
     - 21.54
     - 21.54
   * - leakage at SS (mW)
     - 1.2500
     - 0.9453
     - 1.0013
     - 1.1709
     - 1.1709
   * - leakage at TT (mW)
     - 0.1791
     - 0.1299
     - 0.1376
     - 0.1663
     - 0.1663

The clock tree stage adds 5,775 hold buffers and global route 1,350 more.
The global-route repair also raises the SLVT share from 17.1% to 21.5% and
leakage at SS by 17%. Routing and the ECO change no cell.

We ran the own power check (``make -f tools/power.mk power``) on the 1.0
layout again with the committed script, as the base of the comparison: 33.347
mW of standard cells at full load (33.323 to 33.380 over seeds 1 to 3), 0.607
mW idle after reset and 0.606 mW idle after traffic, 1.82% of full load, the
figures of the power report to the last digit.

Agreement
---------

- Cells and area equal sign-off's ``placed_cells`` (77,859) and
  ``cell_area_um2`` (10,752.0939) of the 1.0 release run, and the listing
  holds the same names and masters as the standard cells of sign-off's
  per-instance power list. On ``1_synth`` the count, 65,864, equals its
  ``synth_cells``.
- The SRAMs' leakage at TT, 0.7734 mW, equals their rows in sign-off's
  per-instance list.
- Standard-cell leakage at TT is 0.1663 mW at the default activity, where the
  power report gives 0.176 mW at full load and sign-off's per-instance list
  0.1775 mW on the workload. Leakage depends on each cell's input state, and a
  cell's figure at the default activity lies between 0.25 and 2.3 times its
  figure on the workload. The account serves as a fixed yardstick between
  layouts, not as the full-load figure.
- Leakage at SS is 7.0 times that at TT.

Checks seen to fail
-------------------

Each stopped with an error and a non-zero exit and left no report: a
missing database, a Liberty file missing from a copy of the kit, a missing
reference listing, a copy of the database with the ``scan_en`` port renamed,
the FF list without its sequential cells (STA-1112), an unset Liberty
variable, and a text file given as the database.

Not checked
-----------

- The guards against a counted cell without leakage and against a sum off
  the power analysis's group totals were never seen to fail, because a cell
  without a Liberty view already stops the analysis.
- A cell's origin rests on the flow's instance names. On the six databases
  only ``load_slew5731``, a repair buffer, matched no pattern at first, and
  it is now counted as repair.
- Setup and hold slack are not part of the account.
