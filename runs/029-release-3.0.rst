029: release 3.0
================

The derivative's sources of commit 181c66e (revision 0x02 with
``lanes3/rtl.patch``) were built with ``make lanes3-finish`` in
``build/lanes3`` on 8 threads (about 10 minutes from synthesis to GDS), and
signed off with the locked limits of ``signoff/matlock_nce_lanes3.limits.toml``.
The layout needed no closure work beyond that of the trial: the flow's own
repairs and the ECO stage left no end below its target, and the 5% slew
margin of run 027 cleared the one electrical miss.

A late edit of the patch removed an assertion; synthesis of the edited
sources gave a netlist equal byte for byte to the one laid out, so the
layout, the sign-off record and the release run below stand for 181c66e.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Result
   * - ``signoff run signoff/matlock_nce_lanes3.toml -j 8 --record``
     - 33 min 9 s
     - SIGNOFF PASS, 28 passed (record written)
   * - ``make release-3.0`` (``--release``, compared with the record)
     - 35 min 21 s
     - SIGNOFF PASS, 29 passed
   * - ``make lanes3-checks``
     - 10 min
     - shares, floorplan, power case, reset, scan, shift simulation, power,
       layout account: all pass
   * - ``make lanes3-equiv``
     - 35 s
     - equivalence of the routed netlist, exit 0
   * - ``make latency`` on the sign-off bench
     - seconds
     - every bundle of 12 runs within 40 cycles
   * - ``make lanes3-views``, ``make lanes3-views-check``
     - about 10 min
     - 1,171 checks passed
   * - ``make lanes3-capture-mask``
     - 2 min
     - 2,701 registers in ``signoff/capture_mask_lanes3.tsv``

.. code-block:: text

   SIGNOFF PASS matlock_nce_lanes3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_elements_per_us=414.82 bench_latency_cycles=35 synth_cells=79301 die_area_um2=33331
            cell_area_um2=12302 setup_slack_ns=0.007022 hold_slack_ns=0.008307 power_mw=88.514
   drop/VDD 2.1174 % (at most 3), 14.8 mV at u_buffer.u_chn_ram0.u_macro
   drop/VSS 1.8087 % (at most 3), 12.7 mV at u_buffer.u_smp_ram_hi.u_macro
   mutants 90 % (at least 85), 27 of 30 caught; control 80 % (at least 70), 16 of 20 caught
   PASS spares.share 1.30% of the layout's 87551 cells are spares (1134), limits 1.0% to 2.0%
   FIGURE full_cell_mw_range 42.6660 42.7240 mean 42.6973 over seeds 1 2 3
   FIGURE idle_pct_worst 1.11
   ss model: clk minimum period 897.00 ps

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 3.0
     - Target of 3.0
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS
   * - Setup at SS in func
     - +5.67 ps
     - +7.0 ps
     - at least +5 ps
   * - Hold at FF in func and shift
     - +6.81 ps
     - +8.3 ps
     - at least +5 ps
   * - Throughput, workload and llr_last
     - 276.55 elements/us
     - 414.82 elements/us
     - at least 414
   * - Latency, every bundle without backpressure
     - 40 (workload 34)
     - 40 (workload 35)
     - at most 40
   * - Outline
     - 152.80 x 190.50 um
     - 163.39 x 204.00 um, 33,331 um2, 53.01% of the first synthesis
     - aspect 1.25, 53%, at most 35,500 um2
   * - SLVT share of the layout's cells
     - 8.5%
     - 9.1%
     - at most 25%
   * - Standard-cell area
     - 10,338 um2
     - 12,302 um2
     - at most 12,500 um2
   * - Standard-cell power at full load, mean of three seeds
     - 31.61 mW
     - 42.70 mW (384 elements in each window)
     - at most 47.4 mW, at least 365 elements
   * - Idle standard-cell power
     - 0.416 mW, 1.32%
     - 0.474 mW, 1.11%
     - at most 0.55 mW and 15%
   * - Clock-gated flops
     - 99.45%
     - 99.53%
     - at least 92%
   * - Static IR drop, each rail
     - 1.52%
     - 2.12% VDD, 1.81% VSS
     - at most 3%
   * - Spare cells
     - 980, within 13.8 um
     - 1,134 (1.30%), within 13.7 um
     - 1% to 2%, within 20 um
   * - Timing model at SS, clk minimum period
     - 898.8 ps
     - 897.0 ps
     - at most 904 ps

Latency assertion on a broken copy
----------------------------------

A copy of the derivative's sources with the frame reservation taken out of
the admission (``build/lanes3-mut``, the term ``!(RESERVE && !leading[x] &&
late)`` replaced by 1) ran the bench (``--only lock,design,bench``). The
latency assertion in ``matlock_nce.sv`` stopped four of the twelve runs:

.. code-block:: text

   fail run/test=backpressure,seed=3
   fail run/test=weights,seed=9
   fail run/test=mixed,seed=11
   fail run/test=mixed,seed=12: %Error: matlock_nce.sv:505: Assertion failed in matlock_nce_tb.dut

What was not run
----------------

* A clean checkout has not rebuilt 1.2, 1.3, 2.0 and 3.0 in one ``make
  signoff``; 3.0 was built in this machine's ``build/lanes3``. The sign-off
  and release runs of 1.2, 1.3 and 2.0 were not run again: their sources,
  flow settings and scripts were left as they were, except for the options
  that default to their old behaviour (the power checker's limits, the
  floorplan check's outline table, the unit report's new sections).
