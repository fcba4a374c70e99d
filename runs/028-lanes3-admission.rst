028: admission at three lanes
=============================

The trial (run 027) showed that the two-lane admission, issue and
slot-release rules fail the bench at three lanes: one-element bundles at 41
to 44 cycles in backpressure and weights, and one lost lane slot in the
workload. This run extended the admission model to three lanes, chose new
rules with it, and put them into the derivative's RTL patch
(``lanes3/rtl.patch``, commit 181c66e).

Model
-----

``model/admission.py`` now takes ``--lanes`` and ``--places``, a rule set
(``--rules``), and ``--bench`` for the bench's sequences at every frame
offset, the two cases worked by hand in run 027, bundles of uneven length and
random patterns with gaps on each stream and LLRs that are late or follow
their other beats. At three lanes it takes each lane's cycles from its
decision to the first result beat (19, 18 and 17), the write phases of
``ingress.sv`` at three lanes, and judges throughput at 3 elements per
frame, by issue rate and by the bench's own window at the ports. Its default
(two lanes, four places, the released rules) gives the figures of the
two-lane releases again: worst 40 cycles and 2.000 elements per frame.

On the released rules at three lanes, ``--lanes 3 --rules released --bench
--random 500`` reproduced the bench's failures and found worse ones:

.. code-block:: text

   bench sequence back-to-back 1 or 2: worst 45 cycles
   bench sequence one-element, weights: worst 45 cycles
   bench sequence three 1 in phase 0: worst 45 cycles
   random patterns with stream gaps: worst 45 cycles over 500
   full rate, bundles of workload: 2.992 elements per frame
   testbench window, workload: 2.995 elements per frame at the ports
   worst latency 45 cycles, limit 40

The bench's figures (44 and 43 cycles) are at its own offsets; the model
runs every offset. Rule sets tried, each over the same cases:

.. list-table::
   :header-rows: 1

   * - Rules
     - Worst latency
     - Lowest full rate (elements per frame)
   * - released (two-lane rules at three lanes)
     - 45
     - 2.988
   * - a cap of two open ends (``cap``)
     - 42 (43 with 2,000 patterns)
     - 2.982
   * - the cap with a gap after a last beat and the close take (``cap-gap``)
     - 42
     - 2.988
   * - one cycle taken out of the path to the first close (``short-path``)
     - 44
     - 2.988
   * - the cap, the close take and the shorter path (``cap-short-path``)
     - 41
     - 2.988
   * - frame reservation, exact counts and close take (``three-lane``)
     - 40
     - 3.000

A cap on open ends refuses the workload's bundle after a short one, and a
cycle taken out of the pipeline does not reach the bunching of ends. Only a
rule that knows where issue will put each element keeps both targets, so the
derivative keeps a worst-case copy of the issue schedule in the ingress.

Rules
-----

The rules are in the specification, section Admission at three lanes:

* a frame reservation in place of the bundle-start count. A beat is
  accepted only if its element, were it a bundle's last, would be decided in
  a frame whose lane 0 decision comes at most 21 cycles after the
  acceptance, and beat 0 leaves 19 cycles after that decision;
* exact counts: a stream's count stops at its bundle's length once a stream
  has ended the bundle;
* the LLR stream takes a waiting bundle's first beat in the cycle that
  closes the bundle two back in its slot, where that cycle is a take phase.

All three take effect at ``LANES = 3`` only (``RESERVE`` in the ingress), so
the two-lane logic of the patch's file is as released. An assertion checks
the 21 cycles for every bundle end in every bench run. The patch has 250
changed lines in ``ingress.sv`` and ``matlock_nce.sv``.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial RTL (run 027)
     - With the rules (181c66e)
   * - Bench runs passed
     - 9 of 12
     - 12 of 12
   * - Workload throughput
     - 1 cycle short of full rate (fails)
     - 414.82 elements/us
   * - llr_last throughput
     - 414.82 elements/us
     - 414.82 elements/us
   * - Worst latency, every bundle without backpressure
     - 44 cycles
     - 40 cycles
   * - Admission model, worst latency and rate
     - 45 cycles, 2.988 per frame
     - 40 cycles, 3.000 per frame
   * - Cells at synthesis
     - 77,570
     - 79,307
   * - Synthesis estimate of the worst slack
     - -230 ps
     - -283 ps

``make latency`` on the bench of the sign-off run of run 029 judged every
bundle of the 12 runs within 40 cycles (worst 40 in backpressure, weights and
mixed seed 11). The coverage and mutant checks passed there: 100% of lines,
99.46% of branches, 27 of 30 mutants caught (16 of 20 in control).

Not covered
-----------

* A longer stress of the model on the rules of 181c66e (5,000 patterns of
  uneven lengths with stream gaps, ``--bench``) found one bundle at 41
  cycles, in a sequence whose streams end their bundles at different counts
  (``[[132, 133, 128], [1, 2, 4], [1, 1, 1], [129, 128, 132], [2, 2, 2]]``):
  a miss of the latency bound for bundles with mismatched ``_last``, which
  the bench's runs do not reach. 10,000 random patterns with gaps stayed at
  40. A variant of the rules without the exact counts stayed at 40 on the
  same stress in the model, but it is not in the RTL and was not run on the
  bench.

* The model and the assertion cover the latency bound. No proof does: the
  argument that the copy is never earlier than issue is written in the
  specification and was worked by hand in the design review, but it is not
  model-checked.
* No assertion checks that SRAM writes stay out of the read phases (design
  review, case L1). The take rule keeps them out by construction.
* Short bundles back to back run below full rate, as at two lanes, since
  each holds a result buffer (design review, case L4).
