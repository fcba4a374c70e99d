014: release 1.1 from a clean rebuild
=====================================

Release 1.1 is commit e0bd9bc, which adds this record, the figures that the
run below wrote to ``runs/signoff.csv`` and the documents to the sources of
commit 6f5ad58. We cloned 6f5ad58 into a fresh checkout beside the lock,
with an empty ``build/``, and
ran ``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_CONFIG="signoff/
matlock_nce.toml --record"``. It rebuilt every stage from the committed
files (synthesis, floorplan with the pin map, placement, scan stitching,
clock tree, global route with hold and size recovery, routing, the ECO stage,
Vt recovery, fill and the GDS), ran the project's own checks, the whole
sign-off run with the lock compared and ``--record``, and the latency check.
It took 31 min 14 s on 15 cores, with 8 threads pinned for the flow and the
sign-off run. We then ran ``make release SIGNOFF_THREADS=8`` on the same
build (20 min 0 s), and ``make views`` and ``make views-check`` (3 min 39 s).

.. code-block:: text

   make signoff:   SIGNOFF PASS matlock_nce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                   PASS  lock         3 of 3 items passed
                   PASS  goals        5 of 5 items passed
                   PASS latency: every bundle judged in 12 runs within 40 cycles
   make release:   PASS  lock         3 of 3 items passed, 0 s
                   PASS  goals        5 of 5 items passed, 0 s
                   PASS  record       18 of 18 items passed, 0 s
                   SIGNOFF PASS matlock_nce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   views-check:    ss model: clk minimum period 897.00 ps
                   1167 passed, 0 failed

The synthesized netlist is byte for byte that of release 1.0, and the final
DEF's pins equal those of 1.0. The own checks of ``make signoff`` passed:
equivalence of the placed netlist (21 s), the four-state reset check on the
RTL and the netlist, the scan check on the placed and routed DEFs and the
shift simulation on both (16 chains of 642 or 643 flops, 83,253 checks), the
gated share (99.45%) and SLVT share of the synthesized netlist (18.95%), the
idle against full-load power check and the latency check.

Figures
-------

Every figure of the README's tables, from the whole sign-off run unless
noted.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
   * - Setup at SS, func
     - 904 ps
     - +7.06 ps (TT +131.2, FF +197.8)
   * - Hold at FF, TT, SS
     - met
     - +6.39, +13.35, +23.87 ps
   * - Shift mode
     - met
     - +4.81 ns setup at SS, +6.39 ps hold at FF
   * - Clock tree
     - slew at most 60 ps
     - 34.4 ps slew at TT, 7.3 ps clk port skew, mean clk arrival 244.2 /
       180.2 / 144.2 ps at SS / TT / FF
   * - Throughput, every full-rate run
     - at least 276 M elements/s
     - 276.55
   * - Latency, workload
     - at most 40 cycles
     - 34
   * - Latency, every bundle without backpressure
     - at most 40 cycles
     - 40
   * - Results bit-exact
     - all beats
     - 16 of 16 on the RTL, 24 of 24 on both netlists
   * - Cells
     - about 50,000 estimated
     - 65,864 synthesized, 71,861 in the layout
   * - Outline
     - die at most 29,400 um2
     - 152.80 x 190.50 um (29,109 um2), 59.7% of the core used
   * - SLVT
     - at most 25%
     - 18.95% synthesized, 7.73% in the layout (layout account)
   * - Clock-gated flops
     - at least 92%
     - 99.45% of 10,285
   * - Power, workload at TT
     - reported
     - 65.0 mW, 4.03 mW of it in the clock tree and 38.53 mW in the SRAMs
   * - Idle power
     - at most 15% of full load
     - 1.30% (own power check)
   * - Static IR drop
     - at most 3% per rail
     - 1.52% VDD (10.6 mV), 1.39% VSS
   * - Routing
     - no violations
     - 0 router violations, 0 opens, 0 shorts, no signal above M7, 384 mm of
       wire
   * - DRC
     - clean
     - 0 violations in 258 rules
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 99.4% of branches
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 17 of 20 (2 more proved equivalent)
   * - Equivalence
     - proved
     - proved, and sign-off's equivalence of the layout's netlist with the
       synthesized one passed 6 of 6
   * - Hand-off views
     - read back
     - all eight written and read back, every port arc within its budget,
       tightest setup margin 26.0 ps (``llr_valid`` at SS), hold 14.5 ps
       (``haddr`` at FF)

.. list-table:: Targets of release 1.1
   :header-rows: 1

   * - Figure
     - Limit
     - 1.0
     - 1.1
   * - hold buffers (layout account)
     - at most 3,578
     - 7,157
     - 2,036
   * - cells in the layout (``placed_cells``)
     - at most 72,000
     - 77,859
     - 71,861
   * - standard-cell area (``cell_area_um2``)
     - at most 10,214 um2
     - 10,752.09
     - 10,167.86
   * - standard-cell power at full load, TT, mean of three seeds
     - at most 31.7 mW
     - 33.347
     - 31.031 (31.010 to 31.059)
   * - idle standard-cell power
     - not above 1.0, within 15% of full load
     - 0.607 mW, 1.82%
     - 0.403 mW, 1.30%
   * - leakage at SS and at TT (layout account)
     - below 1.0
     - 1.171 and 0.166 mW
     - 0.667 and 0.084 mW
   * - SLVT share (layout account)
     - below 1.0
     - 21.54%
     - 7.73%
   * - setup at SS, func
     - at least +5 ps
     - +14.7 ps
     - +7.06 ps
   * - hold at FF, func
     - at least +5 ps
     - +12.1 ps
     - +6.39 ps

The layout account of the rebuilt database gave 2,611 repair buffers, 912
port buffers, 463 clock tree buffers and 508 cells in the scan_en tree, and
202 hold buffers on scan paths (4,742 in 1.0). The ``--record`` run wrote
its figures to ``runs/signoff.csv``.

Not run or not checked
----------------------

* The clean ``make signoff`` and the release run ran in the same checkout,
  on one build.
* ASAP7 has no antenna rules and no LVS deck, so the antenna check does not
  apply and LVS traces metal to the cells' pins only.
* Setup at SS and hold at FF keep 2.06 and 1.39 ps over the release's 5 ps.
