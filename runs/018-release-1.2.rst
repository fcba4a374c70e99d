018: release 1.2 from a clean rebuild
=====================================

Release 1.2 is the commit that adds this record and the figures that the run
below wrote to ``runs/signoff.csv``; its layout sources are those of commit
8c5183d. We cloned 8c5183d into a fresh checkout beside the lock, with an
empty ``build/``, and ran ``make signoff THREADS=8 SIGNOFF_THREADS=8
SIGNOFF_CONFIG="signoff/matlock_nce.toml --record"``. It rebuilt every stage
from the committed files, ran the project's own checks, the whole sign-off run
with the lock compared and ``--record``, and the latency check. It took
75 min 21 s on 15 cores, with 8 threads pinned for the flow and the sign-off
run; the flow to the GDS took 10 minutes of it, and the sign-off run
about 51 minutes, most of it in the timing checks' audit of the exceptions. On the
same build we ran ``make views`` and ``make views-check`` (13 min 48 s, 4
threads) and ``make account``, and then ``make release SIGNOFF_THREADS=8`` on the
same build (53 min 7 s).

.. code-block:: text

   make signoff:   SIGNOFF PASS matlock_nce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                   PASS  lock         3 of 3 items passed, 0 s
                   PASS  slack        48 of 48 items passed
                   PASS  exceptions   3 of 3 items passed, 3021 s
                   PASS  crossings    9 of 9 items passed
                   PASS  goals        5 of 5 items passed, 0 s
                   PASS latency: every bundle judged in 12 runs within 40 cycles
   make release:   PASS  record       18 of 18 items passed, 0 s
                   SIGNOFF PASS matlock_nce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power:          FIGURE full_cell_mw_range 31.5900 31.6340 mean 31.6077 over seeds 1 2 3
                   FIGURE idle_cell_mw_range 0.4156 0.4159 mean 0.4157 over seeds 1 2 3
                   70 passed, 0 failed
   views-check:    ss model: clk minimum period 898.82 ps
                   1171 passed, 0 failed
   account:        PASS spares.share 1.34% of the layout's 73367 cells are spares (980), limits 1.0% to 2.0%
                   PASS spares.register_reach register u_accum.sum\[477\]$_DFFE_PP_ is 13.80 um from the nearest spare
                   checks: 15 passed, 0 not applicable, 0 failed

The layout is the one of the integration build of run 016, cell for cell
(73,367 cells, the same account). The own checks of ``make signoff`` passed:
equivalence of the placed netlist (46 s), the four-state reset check on the
RTL and the netlist, the scan check on the placed and routed DEFs and the
shift simulation on both, the gated share and SLVT share of the synthesized
netlist, the floorplan check, the idle against full-load power check (70
passed) and the latency check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 014)
     - 1.2
     - Target of 1.2
   * - Setup at SS, func
     - +7.06 ps
     - +6.60 ps
     - at least +5 ps
   * - Hold at FF, func and shift
     - +6.39 ps
     - +6.81 ps
     - at least +5 ps
   * - Hold at TT and SS
     - +13.35 and +23.87 ps
     - +12.78 and +24.29 ps
     - met
   * - Setup at SS, shift
     - +4.81 ns
     - +4.82 ns
     - met
   * - Clock slew, port skew, mean clk arrival at SS
     - 34.4 ps, 7.3 ps, 244.2 ps
     - 34.1 ps, 9.5 ps, 254.4 ps
     - 60 ps, 30 ps
   * - Timed endpoints, exceptions
     - 42,821, 16
     - 53,107, 15
     - reported
   * - Cells synthesized, in the layout
     - 65,864, 71,861
     - 66,154, 73,367
     - reported
   * - Spare cells, ties, groups
     - none
     - 980, 70, 70 (1.34%)
     - 1.0 to 2.0%
   * - Worst register to a spare
     - none
     - 13.8 um
     - at most 20 um
   * - Cells other than spares and ties
     - 71,861
     - 72,317
     - at most 72,580
   * - Cell area, other than spares and ties
     - 10,167.86, 10,167.86 um2
     - 10,338.36, 10,214.86 um2
     - at most 10,270 um2 without spares
   * - Utilization
     - 59.7%
     - 60.4%
     - reported
   * - SLVT share, synthesized and layout
     - 18.95%, 7.73%
     - 19.00%, 8.48%
     - at most 25%
   * - Gated flops
     - 99.45%
     - 99.45%
     - at least 92%
   * - Leakage at SS and TT (account)
     - 0.667, 0.084 mW
     - 0.710, 0.091 mW (spares and ties 0.0096, 0.0011)
     - reported
   * - Standard cells at full load
     - 31.03 mW
     - 31.61 mW (spares 0.156)
     - at most 31.34 mW, not met
   * - Idle standard cells
     - 0.403 mW, 1.30%
     - 0.416 mW, 1.32% (spares 0.0011)
     - at most 0.443 mW, 15%
   * - Sign-off power on the workload
     - 65.02 mW
     - 65.54 mW
     - reported
   * - Static IR drop VDD, VSS
     - 1.52%, 1.39%
     - 1.52%, 1.31%
     - at most 3%
   * - Wire, router violations, DRC
     - 384 mm, 0, 0 in 258 rules
     - 386 mm, 0, 0 in 258 rules
     - clean
   * - Throughput, latency
     - 276.55, 34 and 40
     - 276.55, 34 and 40
     - 276, 40
   * - Coverage, mutants
     - 100%, 99.4%; 28 of 30, 17 of 20
     - 100%, 99.4%; 28 of 30, 17 of 20
     - 90%; 26 of 30, 14 of 20
   * - Equivalence, own check
     - 21 s
     - 46 s
     - proved
   * - SS model clk minimum period
     - 897.0 ps
     - 898.8 ps
     - reported

Cells and area other than spares are ``cells_without_spares_and_ties`` and
``cell_area_without_spares_and_ties_um2`` of the layout account, which gave
71,861 and 10,167.86 um2 on the 1.1 layout as sign-off did. Power is the own
power check at TT, mean of three seeds; the spares' part is
``make -f tools/power.mk power-spares``.

Not met
-------

Standard-cell power at full load is 31.61 mW against 31.34 mW. Run 016 gives
the cause and the three ways of clocking the spare flops that were built; the
item stands in ``signoff/pending`` as ``release-1.2:full_load_power``.
