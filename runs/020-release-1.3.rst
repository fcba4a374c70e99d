020: release 1.3
================

Release 1.3 is the commit that adds this record; its layout is the 1.2 final
database with the patch list ``eco/patch.tsv`` (run 019). On this machine
``build/`` started empty. ``make finish THREADS=8`` rebuilt 1.2 from the
committed sources (5 min 19 s), and the layout digest found it equal to the
committed digest of release 1.2. ``make signoff-1.3 THREADS=8
SIGNOFF_THREADS=8`` then built the ECO and ran its own checks and whole
sign-off run (39 min), and the ECO's whole run was made again with
``--record`` (26 min 28 s), which wrote the 17 figures of ``matlock_nce-eco``
to ``runs/signoff.csv``. Both ended SIGNOFF OPEN: every check passed but
equiv, which stands in ``signoff/pending``.

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   PASS  slack        48 of 48 items passed
   PASS  crossings    9 of 9 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  equiv        5 of 6 items passed
         error registers: 22 of 10287 registers' next states are undecided:
         g_lane[1].u_term.product[36], ... and 17 more
   PASS  goals        13 of 13 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.005672 hold_slack_ns=0.006814 ... nets_rerouted_beyond_patch=0
   SIGNOFF OPEN matlock_nce-eco (not signed off): 28 passed; open: equiv

A clean checkout beside the lock ran ``make signoff-1.3 THREADS=8
SIGNOFF_THREADS=8`` from an empty ``build/``. At 54788ff it rebuilt 1.2, whose
digest matched the release (``layout digest: PASS, 160514 instances in 9381
groups and 42 layers as in the reference``), built the ECO and passed its
own checks in about 15 minutes; its sign-off run was stopped two minutes in,
since that commit did not hold the record yet. The same checkout, brought to
810dbc6 (the record), ran ``make signoff-1.3`` again on that build in 37 min
48 s: the own checks, the whole sign-off run with the lock compared and the
record, the latency check and the timing of the patch.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN matlock_nce-eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
   PASS latency: every bundle judged in 12 runs within 40 cycles
   eco timing: PASS, 77 nets, every path through them at 5.0 ps or more

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 018)
     - 1.3
     - Target of 1.3
   * - Start database
     - the release layout
     - equal to the committed digest of 1.2
     - the digest matches
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0
   * - Masks
     -
     - M1 to M5 and V1 to V4 changed, V5 to M9 unchanged (frozen layers)
     - V5 and above unchanged
   * - Nets rerouted
     -
     - 77, the patch's own nets (``nets_rerouted_beyond_patch`` 0)
     - the patch's nets only
   * - Spares used, left
     - none, 980
     - 27 in 7 groups, 953
     - each named with its net
   * - Setup at SS, func
     - +6.60 ps
     - +5.67 ps; through the patch +11.5 ps; gate enable +340.2 ps
     - at least +5 ps
   * - Hold at FF, func and shift
     - +6.81 ps
     - +6.81 ps; through the patch +11.9 ps; gate enable +152.4 ps
     - at least +5 ps
   * - Hold at TT and SS
     - +12.78 and +24.29 ps
     - +12.78 and +24.29 ps
     - met
   * - Setup at SS, shift
     - +4.82 ns
     - +4.82 ns
     - met
   * - Clock slew, clk port skew at SS
     - 34.1 ps, 9.5 ps
     - 34.1 ps; 5.1 ps in func, 8.9 ps in shift
     - 60 ps; 45.2 ps in func
   * - Standard cells at full load, mean of three seeds
     - 31.61 mW
     - 31.61 mW (31.591 to 31.635)
     - at most 31.77 mW
   * - Idle standard cells
     - 0.416 mW, 1.32%
     - 0.416 mW, 1.32%
     - at most 0.443 mW, 15%
   * - Sign-off power on the workload
     - 65.54 mW
     - 65.54 mW
     - reported
   * - Static IR drop VDD, VSS
     - 1.52%, 1.31%
     - 1.52%, 1.31%
     - at most 3%
   * - Wire, DRC
     - 386 mm, 0 in 258 rules
     - 386.5 mm, 0 in 258 rules
     - clean
   * - Cells synthesized
     - 66,154
     - 65,778 (patched RTL)
     - reported
   * - Excepted endpoints
     - 924
     - 975
     - reported
   * - Coverage, mutants
     - 100%, 99.4%; 28 of 30, 17 of 20
     - 100%, 99.4%; 27 of 30, 17 of 20
     - 90%; 26 of 30, 14 of 20
   * - Throughput, latency
     - 276.55, 34 and 40
     - 276.55, 34 and 40
     - 276, 40
   * - REVISION, ID
     - 0x01, 0x4E43_4501
     - 0x02, 0x4E43_4502
     - 0x02
   * - SS model clk minimum period
     - 898.8 ps
     - 898.8 ps
     - reported

Own checks on the 1.3 layout
----------------------------

.. code-block:: text

   check_floorplan: 0 failures
   reset check rtl: pass                 (patched RTL, ID 0x4E43_4502)
   reset check netlist: pass             (patched synthesis)
   check_scan: 0 failures
   scan shift: 16 chains, 642 to 643 flops, 707 shifts, every flop probed after the last 8, 83253 checks passed
   FIGURE full_cell_mw_range 31.5910 31.6350 mean 31.6087 over seeds 1 2 3
   FIGURE idle_cell_mw_range 0.4157 0.4160 mean 0.4158 over seeds 1 2 3
   checks: 19 passed, 0 not applicable, 0 failed        (layout account, patch list, revision 0x02)
   PASS latency: every bundle judged in 12 runs within 40 cycles
   eco timing: PASS, 77 nets, every path through them at 5.0 ps or more   (func and shift, SS and FF)
   capture mask: 2703 endpoints written to signoff/capture_mask_eco.tsv
   views-check: 1171 passed, 0 failed; ss model: clk minimum period 898.83 ps

The views of 1.3 (``make eco-views``, ``make eco-views-check``) took 7 min 13
s on 4 threads. ``make ci`` on a clean clone took 9 min 40 s and passed,
with the ECO's lock, design and bench checks.

Release run
-----------

``make release-1.3`` on the build of the record run took 25 min 51 s. The
release bars allow nothing open, so the pending equiv row fails it, and every
other check passed, the record among them:

.. code-block:: text

   PASS  record       19 of 19 items passed
   ERROR equiv        5 of 6 items passed, 1538 s
         error registers: 22 of 10287 registers' next states are undecided: ... [open: tool: ...]
   SIGNOFF FAIL matlock_nce-eco (not signed off): 29 passed; failed: equiv

``make release-1.2`` on the 1.2 build of this machine, which matches the
release digest, took 24 min 12 s and ended as for 1.2 in run 018:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS matlock_nce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not met, not run
----------------

* Sign-off's equiv leaves 22 product registers of lane 1 undecided against
  the patched synthesis (run 019); the row stands in ``signoff/pending`` as a
  tool row, with the rtl check in its place. The project's own equivalence
  check of the ECO netlist gave no answer (``make eco-equiv``).
* The coverage lost to the 1.3 capture mask is not measured.
* ``make signoff-1.2`` was not run whole in this session; 1.2's release run
  above and its digest stand for it.
