026: 1.2, 1.3 and 2.0 from a clean checkout
===========================================

A clean clone of fc80815 (release 2.0) beside the lock, with an empty
``build/``, ran ``make signoff THREADS=8`` and then ``make release
THREADS=8`` on 15 cores, with sign-off at ``-j 8``. The commits after
fc80815 change documents, one log line of size recovery and the stock flow's
sub-make (``-j1``, for CI's side-by-side run); none changes a layout.

.. code-block:: text

   make signoff    rc 0, 7,989 s (133 min)
     1.2   layout digest: PASS, 160514 instances in 9381 groups and 42 layers as in the reference
           SIGNOFF PASS matlock_nce: 29 passed; setup +6.604 ps, hold +6.814 ps, synth_cells 66154
     1.3   SIGNOFF PASS matlock_nce-eco: 30 passed; setup +5.672 ps, hold +6.814 ps, synth_cells 65442
     2.0   SIGNOFF PASS matlock_nce_1229: 30 passed; setup +6.135 ps, hold +8.230 ps, synth_cells 72034,
           cell_area_um2 11273.11, 307.2 elements/us
           own checks: equivalence exit 0 (28 s), power 37.9467 mW full load, account 17 passed,
           latency every bundle within 40 cycles, views 1171 passed (clk 806.80 ps at SS),
           compare lef: PASS, 0 differences
   make release    rc 0, 4,403 s (73 min): SIGNOFF PASS matlock_nce 29 passed, matlock_nce-eco 30 passed,
                   matlock_nce_1229 30 passed, each with the record compared

Every figure of 1.2, 1.3 and 2.0 equals that of its own release record
(runs 018, 021 and 025): the rebuilt 2.0 layout gave the same sign-off slacks,
area, cell count and power to the last digit as the build of run 025. On the
same machine, CI (``make ci``) passed on a clean clone of the commit with the
sub-make change in 11 min 5 s, beside this run.
