Matlock-NCE verification plan
=============================

The block is verified against a bit-exact reference model written from the
specification before the RTL. The self-checking top-level testbench was
written from the specification, apart from the RTL. It compares every result
beat with the model's, and fails on a missing or extra beat, a gap between the
beats of one bundle while ``res_ready`` is high, a ready output high in
reset, and a watchdog time-out. It prints every bundle over the latency limit
without backpressure, and the latency check below fails on those lines.

Reference model
---------------

The model is a SystemVerilog package with one function per step of the
specification's Arithmetic section: the tanh table, the soft-symbol mapping,
an element's 18 slot values, and the packing of a bundle's sums into six
beats. The testbench applies the bundle rules of the interface specification
itself (length, drops, error bit, sequence numbers, weight writes) and uses
the model for the arithmetic. A Python recomputation of the same formulas
checks the model on random elements.

Testbench runs
--------------

Each run is one entry of the bench's plusargs in ``design.json``. The sign-off
command builds the bench in Verilator and runs each entry on the RTL, on the
synthesized and final netlists, and for every mutant.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - All three streams at full rate, ``res_ready`` high, mixed bundle
       lengths up to 128, every slot refilled at least twice (R1, R3).
       Prints ``FIGURE elements_per_us`` and ``FIGURE latency_cycles``, and
       is the power workload.
   * - ``llr_last``
     - LLR beats offered only after their element's sample and channel
       beats. Full rate must hold (S1).
   * - ``backpressure``
     - ``res_ready`` low from the start and random later, bundles of 1, 2 and
       LANES + 1 elements (R2). Then 24 back-to-back bundles of 1 or 2
       elements with ``res_ready`` high. Their worst latency is printed,
       every one of them must be judged, and each is held to the limit.
   * - ``llr_trail``
     - Each LLR beat 0 to 9 cycles behind its sample and channel (R4).
   * - ``llr_stall``
     - The LLR stream stalled over more than two bundles, then released (R5).
   * - ``last_mismatch``
     - Early and late ``_last`` on each stream, a bundle over 128 beats, then
       clean bundles. Error bit and sticky status (R6).
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, with a weight write in flight and the
       streams in different bundles, then an access in the first cycle after
       the reset (R7, R8, S2, S3).
   * - ``fabric_reset``
     - ``hresetn`` alone in mid-traffic with a weight write in flight, and an
       AHB access in the first hclk cycle after it (R7, R8).
   * - ``weights``
     - Weight writes while busy (ERROR) and idle (OKAY), every register,
       sub-word and unmapped accesses (S4). Then one-element bundles until
       ``BUNDLES`` wraps past 65,535.

Latency
-------

The interface specification, section Result stream, limits the latency from
the last input beat of a bundle accepted to its first result beat to 40 cycles
with ``res_ready`` high. Every run measures each bundle that ran without
backpressure and prints a ``LATENCY MISS`` line for each bundle over the
limit, and one ``LATENCY judged`` summary line at its end. A miss does not
fail the run, because the RTL misses the limit (see Weaknesses) and a failing
run would also stop the gate-level and mutant checks, which need every run to
pass. ``scripts/check_latency.py`` reads the summary of every run and fails
on any miss.

A bundle counts as without backpressure when ``res_ready`` was high in every
cycle from its window start to its first result beat. The window starts at
the first accepted input beat of the oldest bundle that still had result
beats to give when this bundle's first input beat was accepted, or at the
bundle's own first beat when no such bundle exists. Earlier bundles are
included because a bundle's last element issues only when one of the two
result buffers is free (specification, section Issue), so a result held
ahead of it delays it.

Latency is counted at the end of the run from the last beat of the bundle
accepted on any stream, dropped beats included. A bundle with mismatched
``_last`` can therefore give its result before its last input and show a
negative latency. Each run prints how many bundles it judged and the worst
latency among them. The ``workload`` run fails unless all its bundles are
judged, and the ``backpressure`` run unless all 24 back-to-back bundles are.
That count was seen to fail with ``res_ready`` high in 97% of the cycles of
the back-to-back part, which left 3 of the 24 bundles judged.

The table gives the latency check on the sign-off run of the lock, design,
bench, coverage, mutants and gatesim checks on the RTL of commit 9965e0c, the
last to change ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Bundles judged
     - Worst latency (cycles)
     - Over the limit
   * - ``workload``
     - 11
     - 40
     - 0
   * - ``llr_last``
     - 8
     - 40
     - 0
   * - ``backpressure``
     - 24
     - 61
     - 22
   * - ``llr_trail``
     - 13
     - 45
     - 1
   * - ``llr_stall``
     - 8
     - 40
     - 0
   * - ``last_mismatch``
     - 13
     - 42
     - 1
   * - ``core_reset``
     - 6
     - 43
     - 1
   * - ``fabric_reset``
     - 10
     - 40
     - 0
   * - ``weights``
     - 65,537
     - 63
     - 65,464
   * - ``mixed``, seeds 10, 11, 12
     - 0, 3, 1
     - none, 45, 37
     - 0, 1, 0

Own checks
----------

The sign-off command does not measure these, so the project has its own
scripts. Each was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - How
   * - Clock-gated flop share
     - at least 92% of flops
     - the gate netlist's flop clock pins traced back to a clock gate
   * - SLVT share
     - at most 25% of cells
     - SLVT masters counted in the gate netlist
   * - Four-state reset
     - no control output unknown after reset
     - a simulation from an unknown state with both resets applied
   * - Latency
     - at most 40 cycles without backpressure, every bundle of every run
     - the ``LATENCY`` lines of the bench's run logs, against the goal in
       the limits file (``make latency`` after the whole sign-off run)
   * - Floorplan and scan targets
     - utilization, aspect, keep-outs, pin sides, macro orientation, scan
       flops, routing layers
     - the placed DEF and the flow's settings
   * - Idle against full-load power
     - idle standard-cell power at most 15% of full load
     - three seeds each of full load, idle after reset and idle after traffic
       on the routed netlist, priced at TT (``make -f tools/power.mk power``,
       described in the power report)
   * - Hand-off views
     - every view readable, an arc on every port that the block reads, port
       budgets met by both timing models
     - each view read back by the tool that chip integration would use
       (``make views-check``)

Weaknesses
----------

These points stand after the last bench change. In the sign-off run of the
lock, design, bench, coverage, mutants and gatesim checks on that bench and
the RTL of commit 9965e0c, every run passed on the RTL and on both netlists,
the mutants check caught 29 of 30 mutants and 18 of 20 control mutants, and
coverage reached 100% of lines and 99.3% of branches.

* Mutant 4 (``|in_mapper`` stuck at 0 in the ingress busy term) survives. We
  find it equivalent at the ports, because an LLR word in the mapper belongs
  to a slot whose taken count is nonzero, or to a bundle whose last element
  issued in that cycle, and then the bundle buffer and the lane stay busy far
  longer than the mapper's 6 cycles.
* Mutant 93 (the result unit's clock gate enable stuck at 1) survives. We find
  it equivalent at the ports, because with the enable low every register of
  the unit already reloads its own value, so the open gate costs power only.
* Mutant 106 (reset value 2 instead of 0 for the step counter of lane 1)
  survives. We find it equivalent at the ports, because every load sets the
  step to 0 and, before the first load, the select flag and every valid tag
  that the step could reach are low.
* The latency limit of 40 cycles is met exactly in the ``workload`` run, with
  no margin.
* Six runs miss the latency limit (see Latency above). The latency check
  fails on them, and they stay listed as open. Most failing bundles are short
  bundles sent back to back (``backpressure``, ``weights``, ``llr_trail`` and
  ``mixed`` seed 11). A stream accepts such a bundle's last beat into its skid
  buffer while the bundle ahead has not issued its last element. Only one last
  element issues per frame, and each needs a free result buffer, so the beat
  waits after it has been accepted.
* Two failures are lone bundles sent into an idle block at one beat per cycle
  (``last_mismatch`` bundle 0 of 6 elements at 42 cycles, and ``core_reset``
  bundle 6 of 5 elements, the first after the reset, at 43 cycles). Every beat
  is accepted in the cycle it is offered, and the elements beyond
  ``2 x LANES`` then wait in the skid buffers for the pacing bound, which the
  latency budget of the specification does not allow for.
* Holding a last beat at the head of its skid buffer until the bundle ahead
  has issued (and a result buffer is free) was tried on a scratch copy of the
  RTL and did not help: the ``backpressure`` run still showed 55 and then 60
  cycles, because the beat had already been accepted at the port. The
  isolated budget uses all 40 cycles, so any wait between acceptance and issue
  is a miss.
* A cycle with ``res_ready`` low counts as backpressure even when no beat is
  waiting. Runs with random ``res_ready`` therefore judge few bundles
  (``mixed`` judges 0, 3 and 1), and the first part of ``backpressure`` and
  the second part of ``last_mismatch`` judge none.
* The window looks back only to bundles that still had result beats to give
  when the bundle's first input was accepted. We expect a stall that ended
  before that to leave no more work queued than a saturated input does, but
  no run aims at a bundle that starts just after a stall ends.
* Latency under backpressure has no limit in the specification and is not
  checked. The bench checks only that beats are held and none is lost.
* ``smp_ready``, ``chn_ready``, ``llr_ready`` and ``res_valid`` are the AND of
  a register and the core's registered reset copy, not straight from a
  register as the interface specification, section Ports, states. No run can
  see the difference.
* The counters that hold each side's handshake flops in reset after a reset of
  either domain are sized by a timing argument only. The ``core_reset`` and
  ``fabric_reset`` runs pass with them, but no run probes their margin.
* A write of 1 to ``STATUS[0]`` in the same cycle as a new bundle error is
  untested. The cycle in which a register request reaches the core is not
  seen at the ports, so the bench cannot aim at it, and a sweep could not tell
  the outcome from that of the neighbouring orders.
* The ``weights`` run lasts about 794,000 cycles, because it wraps
  ``BUNDLES``. It takes 3.3 s of the 3.4 s that the 12 runs take on the RTL,
  and the gatesim check, which runs every run on both netlists from four
  starts each, took 341 s.
