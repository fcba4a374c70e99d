021: release 1.3 signed off
===========================

Run 020 left release 1.3 one check short: sign-off's equiv left 22 product
registers of lane 1's multiplier (``g_lane[1].u_term.product[36]`` to
``[57]``) undecided between the ECO netlist and the patched synthesis, and
the project's own equivalence check gave no answer on the ECO netlist. This
run finds the cause, mends it in the ECO's synthesis, and rebuilds both
releases from a clean checkout.

Cause
-----

Synthesis is not incremental. The ECO netlist keeps the 1.2 synthesis with
the patch, while the synthesis of the patched RTL drew every operator anew:
REVISION set to 0x02 alone took the netlist from 66,160 to 65,783 cells. The
two builds of the same unchanged multiplier differ, and the sign-off check
could not decide their upper product bits. The equivalence checker's hints
lead through the stages of one synthesis from its RTL to its netlist: those
of the 1.2 synthesis start from the 1.2 RTL, and those of the patched
synthesis end at another multiplier, so neither led from the patched RTL to
the ECO netlist.

Fix
---

The synthesis can write down how it built each operator, and build a later
text the same way from that file (tool notes, section Metal-only ECO of
release 1.3, for the commands). ``make eco-synth`` now runs the 1.2
synthesis a second time with the choices written out, which must give the
release netlist byte for byte (it did, so writing the 383-line choices file
does not change the netlist), and then synthesizes the patched RTL with
those choices. Its log reports all 191 operators built as the file tells,
and the netlist has 65,448 cells. This netlist is the ECO's ``files.synth``.
``make eco-equiv`` takes the hints from the same synthesis, and
``make signoff-1.3`` runs it. The pending row
``matlock_nce-eco:equiv:registers`` is removed. The layout, the patch list and
the 1.2 sources are unchanged.

.. list-table:: Equivalence of the ECO netlist (the layout of run 020)
   :header-rows: 1

   * - Check
     - Before (runs 019 and 020)
     - After (1455fec)
   * - Sign-off equiv against ``files.synth``
     - 22 of 10,287 registers undecided, 1,383 s (1,538 s in the release run)
     - 10,287 of 10,287 registers proved, 64 s (``--only equiv``), 343 s
       into the whole run
   * - Own equivalence against the patched RTL (``make eco-equiv``)
     - no answer in four settings, 300 to 1,466 s
     - equivalent (exit 0) in 27 to 29 s
   * - The same job on a copy with one AND2x2 made an OR2x2
       (``make eco-equiv-mutant``)
     -
     - not equivalent (exit 1) in 108 s
   * - The same job on the 1.2 final netlist, which lacks the patch
     -
     - not equivalent (exit 1) in 86 s
   * - Sign-off rtl against the patched RTL
     - passed
     - passed

Clean checkout
--------------

A clean clone of main at 1455fec, beside the lock, with an empty ``build/``:

* ``make signoff-1.2 THREADS=8`` (sign-off at ``-j 8``): 36 min 27 s. It
  rebuilt 1.2, ran the own checks and the whole sign-off run with the lock
  and the record compared, and the latency check.
* ``make signoff-1.3 THREADS=8 SIGNOFF_FLAGS=--record``: 47 min 50 s. It
  checked the rebuilt 1.2 layout against the release digest, built the ECO,
  ran its own checks and eco-equiv, its whole sign-off run with the lock
  compared and the record written, the latency check and the timing of the
  patch.

.. code-block:: text

   equivalence: exit 0 after 27 s                               (1.2, placed netlist)
   SIGNOFF PASS matlock_nce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS latency: every bundle judged in 12 runs within 40 cycles

   layout digest: PASS, 160514 instances in 9381 groups and 42 layers as in the reference
   splice: 77 nets replaced, 75 of them with wires
   equivalence: exit 0 after 29 s                               (1.3, routed ECO netlist)
   PASS  frozen       15 of 15 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  rtl          7 of 7 items passed, 1274 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matlock_nce-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS latency: every bundle judged in 12 runs within 40 cycles
   eco timing: PASS, 77 nets, every path through them at 5.0 ps or more

The record of ``matlock_nce-eco`` changed in one figure, ``synth_cells``
from 65,778 to 65,442. The 1.2 record is unchanged. ``make eco-capture-mask``
on the same build wrote ``signoff/capture_mask_eco.tsv`` again with its 2,703
endpoints, equal to the committed list.

Release runs
------------

The same checkout, brought to bd51157 (the record; no build input changed),
ran ``make release-1.2 THREADS=8`` (32 min 18 s, with the clean-clone CI
beside it for 11 minutes) and ``make release-1.3 THREADS=8`` (27 min 15 s):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS matlock_nce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       15 of 15 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS matlock_nce-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a12d5b1 the same build ran ``make eco-shares``, which ``eco-checks`` runs
from that commit: 99.45% of 10,285 flops gated and 18.20% SLVT in the
patched synthesis, 2 passed. ``make ci`` on a clean clone of a12d5b1 passed
in 11 min 19 s.

Figures
-------

Figures of 1.2 are from the ``make signoff-1.2`` above, whose record check
held its 18 figures within 2% of run 018's, and those of 1.3 from the
``make signoff-1.3`` above.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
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
   * - Standard cells at full load, mean of three seeds
     - 31.61 mW (31.590 to 31.634)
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
   * - Static IR drop VDD
     - 1.52%
     - 1.52%
     - at most 3%
   * - Wire, DRC
     - 385.7 mm, 0
     - 386.5 mm, 0
     - clean
   * - Cells synthesized (sign-off ``synth_cells``)
     - 66,154
     - 65,442 (patched RTL with the 1.2 choices)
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
   * - Equivalence, own check
     - placed netlist against the RTL, 27 s
     - routed ECO netlist against the patched RTL, 29 s
     - proved

Own checks on the 1.3 layout
----------------------------

.. code-block:: text

   check_floorplan: 0 failures
   reset check rtl: pass                 (patched RTL, ID 0x4E43_4502)
   reset check netlist: pass             (patched synthesis with the 1.2 choices)
   check_scan: 0 failures
   scan shift: 16 chains, 642 to 643 flops, 707 shifts, every flop probed after the last 8, 83253 checks passed
   FIGURE full_cell_mw_range 31.5910 31.6350 mean 31.6087 over seeds 1 2 3
   FIGURE idle_cell_mw_range 0.4157 0.4160 mean 0.4158 over seeds 1 2 3
   checks: 19 passed, 0 not applicable, 0 failed        (layout account, patch list, revision 0x02)
   equivalence: exit 0 after 29 s

The layout and its views are those of run 020, whose views check (1,171
checks) stands for them; the views were not written again.

Not met, not run
----------------

* The coverage lost to the 1.3 capture mask is not measured.
* No bench run meets a clear with ``hresetn``, and the bench's windows for
  clears rest on the specification's result schedule with no margin.
* From 1.2: ``full_load_power_1.2`` (31.61 mW against 31.34), mutants 94 and
  109 unproved, and the latency bound has no margin.
