010: release 1.0 from a clean rebuild
=====================================

Release 1.0 is commit 1356d75. We cloned that commit into a fresh checkout
with an empty ``build/`` folder and ran ``make signoff THREADS=8
SIGNOFF_THREADS=8``, which rebuilt every stage from the committed files
(synthesis, floorplan, placement, scan stitching, clock tree, routing, the
ECO stage, fill and the GDS), ran the project's own checks and the whole
sign-off run, and ended with the latency check. It took 31 min 10 s on 15
cores, with 8 threads pinned for the flow and the sign-off run. The final
DEF came out byte for byte equal to that of run 008 (same MD5). That clone
lay outside the project folder, so its run had no lock to compare (lock not
applicable). We then cloned the same commit beside the lock, pointed its
``build/`` at the same build folder and ran ``make release``
(``signoff run signoff/matlock_nce.toml --release -j 8``) on that build.
It took 23 min 12 s.

.. code-block:: text

   make signoff:  SIGNOFF PASS matlock_nce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
                  PASS  record       18 of 18 items passed, 0 s
                  PASS latency: every bundle judged in 12 runs within 40 cycles
   make release:  PASS  lock         2 of 2 items passed, 0 s
                  PASS  goals        5 of 5 items passed, 0 s
                  SIGNOFF PASS matlock_nce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of ``make signoff`` passed on the rebuilt layout: equivalence
of the placed netlist, the four-state reset check, the scan check on the
placed and routed DEFs, the shift simulation on the routed netlist, the
floorplan check, the gated and SLVT shares, the idle against full-load power
check and the latency check over every bench run.

Figures
-------

Every figure of the README's table, from the release run unless noted.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - Setup at SS, func
     - 904 ps
     - +14.7 ps
   * - Hold at FF, TT, SS
     - met
     - +12.1, +19.9, +28.1 ps
   * - Shift mode
     - met
     - +4.83 ns setup at SS, +12.1 ps hold at FF
   * - Clock tree
     - slew at most 60 ps
     - 33.1 ps slew, 8.5 ps clk port skew, 253 ps mean clk arrival at SS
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
     - 65,864 synthesized, 77,859 in the layout
   * - Outline
     - die at most 29,400 um2
     - 152.80 x 190.50 um (29,109 um2), 61.8% of the core used
   * - SLVT
     - at most 25%
     - 19.0% synthesized (share script), 21.5% in the layout (flow report)
   * - Clock-gated flops
     - at least 92%
     - 99.45% of 10,285 (share script)
   * - Power, workload at TT
     - reported
     - 67.1 mW
   * - Idle power
     - at most 15% of full load
     - 1.82% (own power check in ``make signoff``)
   * - Static IR drop
     - at most 3% per rail
     - 1.53% VDD, 1.36% VSS
   * - Routing
     - no violations
     - 0 router violations, 380 mm of wire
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
     - proved (``make signoff``)
   * - Hand-off views
     - read back
     - all eight, checked on the same layout in run 009

Not run or not checked
----------------------

* The hand-off views were not rebuilt in the release checkout. ``make
  views-check`` ran on the identical layout of run 008 (run 009).
* The clean ``make signoff`` had no lock to compare; the release run did.
* ASAP7 has no antenna rules and no LVS deck, so the antenna check does not
  apply and LVS traces metal to the cells' pins only.
