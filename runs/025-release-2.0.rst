025: release 2.0, the 1,228.8 MHz grade
=======================================

Release 2.0 is the commit fc80815, which adds the figures that the whole
sign-off run below wrote to ``runs/signoff.csv`` for ``matlock_nce_1229``.
The layout is the build of run 024 in ``build/grade/flow`` (``make
grade-finish``, 8 threads, 5 min 14 s from an empty folder). Its inputs are
those of fc80815 but for one log line of ``flow/size_recovery.tcl``, which
the design review (case G13) added afterwards and which no run of this
layout reached.

.. code-block:: text

   signoff run signoff/matlock_nce_1229.toml -j 8 --record       (21 min 28 s)
     PASS  slack        48 of 48 items passed
       setup/func/SS   0.006135 ns, llr_valid to u_ingress.u_chn_skid.in_ready
       hold/func/FF    0.00823 ns, u_buffer.chn_wd[171] to u_buffer.chn_wd[199]/SI
       hold/shift/FF   0.00823 ns (the same path)
       setup/shift/SS  4.8021 ns
     PASS  frozen       4 of 4 items passed (ports, pins, pin_order, outline of the 1.2 layout)
     PASS  ir           drop/VDD 1.7047 %, drop/VSS 1.4839 % (at most 3)
     PASS  clocks       slew 34.219 ps, clk port skew 7.6 ps at SS (at most 40.69)
     PASS  goals        307.2 and 307.2 elements/us, latency 34 and 40, die 29109 um2,
                        setup 0.006135 ns, hold 0.00823 ns
     PASS  coverage     100 % of lines, 99.419 % of branches
     PASS  mutants      27 of 30, 17 of 20 in control
     PASS  power        72.27 mW at TT on the workload
     SIGNOFF PASS matlock_nce_1229: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make release-2.0                                              (26 min 38 s)
     PASS  record       18 of 18 items passed
     SIGNOFF PASS matlock_nce_1229: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of ``make signoff-2.0`` ran on the same build:

.. code-block:: text

   grade-shares     FIGURE gated_pct 99.45 (10,267 of 10,324 flops), FIGURE slvt_pct 19.23 (synthesis)
   floorplan        check_floorplan: 0 failures (outline, macros, every pin in its box)
   reset            reset check rtl: pass; reset check netlist: pass (ID 0x4E43_4502)
   scan             check_scan: 0 failures; scan shift: 16 chains, 644 to 645 flops, 83558 checks passed
   power            FIGURE full_cell_mw_range 37.9220 37.9710 mean 37.9467 over seeds 1 2 3
                    FIGURE idle_cell_mw_range 0.4778 0.4781 mean 0.4780; idle_pct_worst 1.26
                    FIGURE full_1_clk_period_ps 813.800; 79 passed, 0 failed
   account          cell_area_um2 11273.11, slvt_share_pct 9.62, spares 1,022 (1.28%),
                    reach 15.20 um, revision 0x02; checks: 17 passed, 2 not applicable, 0 failed
   grade-equiv      equivalence: exit 0 after 26 s (routed netlist against the grade's RTL)
   latency          PASS latency: every bundle judged in 12 runs within 40 cycles
   views-check      ss model: clk minimum period 806.80 ps; 1171 passed, 0 failed
   grade-lef-check  compare lef: PASS, 0 differences (946 pins, SIZE 152.801 BY 190.501)
   lef-cases        equal 0, moved_pin 1, wider 1, dropped_pin 1, cut 2, each as expected

``make grade-capture-mask`` wrote ``signoff/capture_mask_1229.tsv`` (2,705
registers) from the timing folder of the whole run. ``make views`` on the 1.2
build gave the reference LEF. Before this run the 1.2 layout was rebuilt with
every flow change of the grade in (``make finish``) and matched
``eco/release-1.2.digest`` (160,514 instances and 42 layers).

Assertions
----------

A copy of the grade's sources whose accumulator registered its masks from the
tags in hand instead of the next ones (``current_ahead`` from ``term_valid``)
ran the bench (``signoff run --only bench`` on a copy of the configuration
under ``build/``): all twelve runs failed, each at the mask assertion of
``cov_accum.sv`` line 68, between 66 and 2,118 ns. The grade's own sources
pass all twelve.

Targets of 2.0
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 2.0
     - Target
   * - Setup at SS in func
     - +5.67 ps at 904 ps
     - +6.1 ps at 813.8 ps
     - at least +5 ps
   * - Hold at FF in func and shift
     - +6.81 ps
     - +8.2 ps
     - at least +5 ps
   * - Throughput
     - 276.55 elements/us
     - 307.2
     - at least 307
   * - Latency without backpressure
     - 40, workload 34
     - 40, workload 34
     - at most 40
   * - SLVT share of the layout's cells
     - 8.5%
     - 9.6%
     - at most 25%
   * - Standard-cell area
     - 10,338 um2
     - 11,273 um2
     - at most 11,370
   * - Standard-cell power at full load
     - 31.61 mW
     - 37.95 mW
     - at most 38.6
   * - Idle standard-cell power
     - 0.416 mW, 1.32%
     - 0.478 mW, 1.26%
     - at most 0.55 mW, 15%
   * - Clock-gated flops
     - 99.45%
     - 99.45%
     - at least 92%
   * - Static IR drop
     - 1.52%
     - 1.70%
     - at most 3%
   * - Spare cells
     - 980, within 13.8 um
     - 1,022 (1.28%), within 15.2 um
     - 1% to 2%, within 20 um
   * - Outline and pins, LEF
     - as 1.2
     - as 1.2 (frozen and LEF compare)
     - as 1.2
   * - Timing model at SS, clk minimum period
     - 898.8 ps
     - 806.8 ps
     - at most 813.8 ps

Every target is met. The clean-checkout ``make signoff`` and ``make release``
of 1.2, 1.3 and 2.0 at fc80815 are in run 026.
