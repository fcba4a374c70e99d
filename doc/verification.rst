Matlock-NCE verification plan
=============================

The block is verified against a bit-exact reference model written from the
specification before the RTL. The self-checking top-level testbench was
written from the specification by an engineer who did not write the RTL. It
compares every result beat with the model's, and fails on a missing or extra
beat, a ready output high in reset, and a watchdog time-out.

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
       LANES + 1 elements (R2).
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
       sub-word and unmapped accesses (S4).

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
   * - Floorplan and scan targets
     - utilization, aspect, keep-outs, pin sides, macro orientation, scan
       flops, routing layers
     - the placed DEF and the flow's settings
