007: latency admission, an RTL change after freeze
==================================================

Run 005 signed off every check of the sign-off command, but the project's own
latency check failed: 6 of the 12 bench runs had bundles without backpressure
over 40 cycles. The worst was 61 cycles for bundles of one or two elements
sent back to back, and a burst of five or six elements into an idle block
took 42 to 43. That failing check is the reason for this RTL change after the
freeze of commit e72fab6.

Cause
-----

The budget of a lone bundle already used all 40 cycles, and nothing kept an
accepted beat from waiting before its element issued. Beats waited in the
skid buffers for the pacing bound, for one bundle end per frame and for a
free result buffer. Holding only the last beat at the skid head (tried before
run 005) gave 55 and then 60 cycles.

Fix
---

We first rewrote the specification (sections Ingress, Issue and Latency) and
built a cycle model of admission and issue (``model/admission.py``, commit
4036ed7). Its figures for the old rules matched the bench within two cycles
(63 against 61 for one-element bundles, 43 for bursts, 40 for the workload),
so we used it to choose the rules:

* a stream that is not ahead of the others holds at most ``2 x LANES`` beats
  whose elements are not issued, and the first beat of a bundle also counts
  the stream's pending bundle ends;
* every bundle reserves a result buffer with its first beat, and there are
  three buffers;
* an element ready in frame phase 6 counts as issued one cycle early.

The changed specification was reviewed by a reviewer who saw only the
statement of work and the specification. The review found five faults that
held (design review T2 to T6), among them a lane lost after every odd-length
bundle and a count that never released dropped beats. The third buffer and
the early count came from those cases. The RTL followed in commits 1617e52
and e631920, the testbench in e811103 and 7516d42.

The first form of the admission logic put the late port valids through the
count adders, and synthesis read -240 ps on the registered readies. The sums
and compares are now formed from registers for each case of the beats
accepted, and the valids only select (e631920). The third result buffer and
the admission logic added about 3,900 cells at synthesis (62,252 to 66,128),
so the outline was frozen in the flow settings at its RTL-freeze size rather
than sized from the synthesized area (73692cd).

Result
------

The bench run of the sign-off command on the RTL of e631920 with the bench of
7516d42 (``--only lock,design,bench,coverage,mutants -j 8``) passed every
check, and ``make latency`` on its logs judged every bundle:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 266 s
   figures: bench_elements_per_us=276.55 bench_latency_cycles=34 bench_cycles=4501
   ok    test=backpressure,seed=3         56 bundles judged, worst 40 cycles, 0 over 40
   ok    test=weights,seed=9           65537 bundles judged, worst 36 cycles, 0 over 40
   PASS latency: every bundle judged in 12 runs within 40 cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005 (e72fab6)
     - After (e631920, bench 7516d42)
   * - Worst latency without backpressure
     - 61 cycles, 6 of 12 runs over 40
     - 40 cycles, no run over 40
   * - Workload latency
     - 40
     - 34
   * - Workload throughput
     - 276.55 elements/us
     - 276.55 elements/us
   * - LLR-last throughput
     - 276.55 elements/us
     - 276.55 elements/us
   * - Short bundles (``weights`` run, BUNDLES wrap)
     - about 12 cycles a bundle
     - 10.7 cycles a bundle
   * - Cells at synthesis
     - 62,252
     - 66,128
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 28 of 30 (plus 2 proved equivalent by the command), 16 of 20

Not closed here
---------------

* The bound has no margin: two one-element bundles back to back take exactly
  40 cycles, in the model and in ``backpressure``. It holds for two lanes
  only, and LANES = 3 would take 41.
* Six mutants survive (3, 23, 93, 94, 107 and 108). Their proofs or tests are
  in the verification plan, section Mutants.
* Short bundles cost throughput: each holds a result buffer for about
  ``4 L + 31`` cycles. No run measures a rate below 17-element bundles.
