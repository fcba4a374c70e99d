034: mutant proofs on the mended RTL, shift margins of scan_en, and a clean checkout of every part
==================================================================================================

The documents were brought to the layouts of runs 032 and 033. The figures
below were measured for them, and nothing was laid out anew.

Shift margins of scan_en in 1.2
-------------------------------

``make scan-enable-timing`` on the sign-off timing folder of run 032's whole
sign-off run of 1.2 (``build/signoff/matlock_nce``, the layout of a94b39a):

.. code-block:: text

   shift SS setup, 10310 SE pins timed, 0 below zero
     to clk scan flop (10232 pins):  4715.9 ps slack at g_lane[1].u_regen.channel[330]$_DFFE_PP_/SE
     to clk clock gate (10 pins):    5104.2 ps
     to hclk scan flop (67 pins):    5406.9 ps
     to hclk clock gate (1 pin):     5497.7 ps
   shift FF hold, 10310 SE pins timed, 0 below zero
     to clk scan flop (10232 pins):  45.6 ps slack at fabric_reset_stage$_DFF_P_/SE
     to hclk scan flop (67 pins):    140.3 ps
     to hclk clock gate (1 pin):     181.5 ps
     to clk clock gate (10 pins):    186.2 ps

The layout of run 018 had 4.9 ns and 62 ps.

Mutant proofs
-------------

``make mutant-proofs`` on the RTL of the admission mend (unchanged since
a94b39a), 1,800 s for each case, 82 minutes in all, beside other jobs:

.. code-block:: text

   case                 expected               result
   ingress_busy         exit 0, proved         open, no proof and no difference within 1800 s      WRONG
   result_gate          exit 0, proved         proved by property directed reachability, 221 s
   regen_step           exit 0, proved         open, no proof and no difference within 1799 s      WRONG
   ahb_error            exit 1, different      different at hreadyout in step 10, replayed on the RTL, 253 s
   ingress_busy_head    exit 2, differ         differ at core_busy in step 14, 270 s
   result_gate_valid    exit 2, differ         differ at u_result.res_last, res_valid in step 23, 268 s
   regen_select         exit 2, differ         differ at g_lane[1].u_regen.busy, op_symbol in step 8, 305 s
   ingress_ahead        exit 0, proved         the patch does not apply to the present RTL         WRONG

``ingress_busy`` and ``regen_step`` gave no answer with ``MUTANT_TIME=3600``
either (3,600 s each). Both had proved on the RTL before the mend, and
``make mutant-proofs`` fails on them, a listed miss. ``ingress_ahead`` mutated
the ahead compare of the counts, which the mend took out of the RTL, so the
case and its patch were removed.

The draws of the present layouts' sign-off runs (``mutants.csv`` of runs 032
and 033) leave these survivors:

.. code-block:: text

   1.2   5 ingress busy term, 28 port_index of port 1 in lower, 93 result unit's error_set in its activity,
         94 accumulator's slot match, 109 lane 1's step reset value
   1.3   5 ingress busy term, 14 revision bit 1's buffer input, 94 error_set, 95 slot match, 110 step reset
   2.0   5 ingress busy term, 14 revision bit 1, 94 error_set, 107 step reset
   3.0   14 revision bit 1, 25 ingress busy term, 96 error_set, 97 lane 0's term delay reset,
         101 a term of close_err, 112 stage_valid in a term stage's busy

Mutant 28 of 1.2 had no case. ``tests/mutants/ingress_lower.patch`` makes
it (bit 1 of the channel port's ``port_index`` stuck at 1 in the test for 0
that sets ``lower``):

.. code-block:: text

   no cut                     open, no proof and no difference within 1800 s (1802 s)
   --point u_ingress.admit    the models differ at u_ingress.admit in step 15 (264 s)
   --point u_ingress.ready    the models differ at u_ingress.ready in step 17 (265 s); the
                              trace asserts rst_n again in step 15

The mutant is not equivalent: it changes the admission in a reachable state,
and the ready registers two steps later. No difference at a port was shown,
since the solver's trace also resets the core. The case file holds the cut
at the admission with its expected difference (exit 2). The bench checks the
results and the latency bound, not the cycle of each ready, so it does not
see this mutant; the testbench is locked, and no own check of the readies'
cycles was written.

The verification plan, section Weaknesses, gives each survivor with its
case, result or argument.

Clean checkout of every part
----------------------------

A clean clone of 70f101b beside the lock, with ``build/`` a link to an empty
folder, ran ``make signoff THREADS=8`` on 15 cores, with sign-off at ``-j
8``, beside the mutant proofs above for its first hour. The commits after
a94b39a and c172fc1 change no source of a layout.

.. code-block:: text

   make signoff    rc 2, 9,630 s (160 min)
     1.2   SIGNOFF PASS matlock_nce: 29 passed; setup +7.124 ps, hold +7.824 ps, synth_cells 65613,
           placed 73444, cell area 10339.4 um2; own checks passed, equivalence exit 0 (22 s),
           full load 31.748 mW, idle 1.29% worst; latency every bundle within 40 cycles
     1.3   SIGNOFF PASS matlock_nce-eco: 29 passed; setup +7.046 ps, hold +7.296 ps, synth_cells 65245,
           placed 73165; equivalence exit 0 (21 s), full load 31.281 mW; views 1171 passed
     3.0   SIGNOFF PASS matlock_nce_lanes3: 29 passed; setup +7.040 ps, hold +5.573 ps, synth_cells 80035,
           placed 88751; equivalence exit 0 (25 s), full load 42.987 mW; views 1171 passed
     2.0   splice: cone cells taken 1045, base cone cells 754, removed 434
           SIGNOFF PASS matlock_nce_1229: 30 passed; setup +9.085 ps, hold +6.716 ps, synth_cells 72669,
           placed 80093; full load 38.078 mW; views 1171 passed; compare lef: PASS, 0 differences
           equivalence of the netlist ECO: INCONCLUSIVE (exit 2) after 484 s, so make stops with rc 2

Every part passed with the lock compared (29, 29, 29 and 30 checks), and
each final DEF and synthesized netlist is byte-identical to that of the
build signed off with ``--record`` in runs 032 and 033. The only failure is
the open proof of 2.0's netlist ECO, the last step of ``make signoff``.

Not done
--------

* No proof case was written for the three-lane survivors (97, 101, 112) or
  for the revision bit (14); 14 and 97 are argued in the verification plan.
* The mutant proofs run on the 1.2 RTL only, not on the RTL of 1.3, 2.0 or
  3.0.
