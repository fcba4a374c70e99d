Matlock-NCE verification plan
=============================

The block is verified against a bit-exact reference model written from the
specification before the RTL. The self-checking top-level testbench was
written from the specification, apart from the RTL. It compares every result
beat with the model's, and fails on a missing or extra beat, a gap between the
beats of one bundle while ``res_ready`` is high, a ready output high in
reset, a bundle over the latency limit, a rate below full rate where full rate
is offered, a bundle that gave no result, and a watchdog time-out.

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
     - All three streams offered at one beat per cycle, ``res_ready`` high,
       bundles of 3 to 128 elements with 127, 57, 41, 5 and 3 among them,
       every slot refilled at least twice (R1, R3). Full rate from element 64
       to the last, prints ``FIGURE elements_per_us``, and is the power
       workload.
   * - ``llr_last``
     - LLR beats offered one cycle after their element's sample and channel
       beats, with bundles of 127 and 57 among them. Full rate from element
       64 to the last (S1), prints ``FIGURE elements_per_us``. Then the
       sample or the channel stream 4 or 8 cycles behind the other two, on
       bundles of 128, 3, 128 and 64 at four phases, each window at full
       rate (design review, case M2).
   * - ``backpressure``
     - ``res_ready`` low from the start and random later, bundles of 1, 2 and
       LANES + 1 elements (R2). Then 24 back-to-back bundles of 1 or 2
       elements at one beat per cycle with ``res_ready`` high. Then, at eight
       offsets to the frame, two one-element bundles back to back and bursts
       of 5 and 6 elements, each into an idle block.
   * - ``llr_trail``
     - Each LLR beat 0 to 9 cycles behind its sample and channel (R4).
   * - ``llr_stall``
     - The LLR stream stalled between bundles and inside a bundle, then
       released (R5). Samples and channels must stop exactly two beats into
       the second bundle after the oldest unissued one.
   * - ``last_mismatch``
     - A burst of 6 elements into the idle block, early and late ``_last`` on
       each stream, a bundle over 128 beats, then clean bundles. Error bit and
       sticky status (R6). Then four sequences of short clean bundles right
       behind mismatched ones, each from an idle block at every frame phase,
       every bundle judged for latency (case M1).
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, with a weight write in flight and the
       streams in different bundles, then an access in the first cycle after
       the reset (R7, R8, S2, S3). The first bundle after the reset is a
       burst of 5 elements, offered in the first cycle that ready is high,
       and must be judged (34 cycles in the run below).
   * - ``fabric_reset``
     - ``hresetn`` alone in mid-traffic with a weight write in flight, and an
       AHB access in the first hclk cycle after it (R7, R8).
   * - ``weights``
     - Weight writes while busy (ERROR) and idle (OKAY), every register,
       sub-word and unmapped accesses (S4). Then one-element bundles at one
       beat per cycle until ``BUNDLES`` wraps past 65,535.
   * - ``mixed``, seeds 10, 11, 12
     - Random bundle lengths and mismatches, random valid gaps and LLR
       delays. The first half has random ``res_ready`` with a hold, the
       second keeps ``res_ready`` high, and every bundle of it must be judged.

Every run judges latency and prints ``FIGURE latency_cycles``, and only the
``workload`` and ``llr_last`` runs offer full rate over long bundles, so only
they print ``FIGURE elements_per_us``. The rate is counted over whole frames
from element 64 to the last element of the run, so the window holds every
bundle boundary after element 64. Full rate is exactly one element every
8 / LANES cycles, and a single lost cycle in the window fails the run. Bundles
shorter than 17 elements run below that rate by design (specification,
section Latency), so the runs that send them at one beat per cycle print no
rate.

Latency
-------

The interface specification, section Result stream, limits the latency from
the last input beat of a bundle accepted to its first result beat to 40
cycles with ``res_ready`` high. A bundle is judged when ``res_ready`` was high
at every clock edge from the acceptance of its last input beat to its first
result beat. Results held before that do not count, because a bundle holds its
result buffer from its first beat and its last element never waits for one
(specification, section Issue).

Each run prints a ``LATENCY MISS`` line for every judged bundle over the
limit, one ``LATENCY judged`` summary line and ``FIGURE latency_cycles`` with
the worst judged bundle. A miss fails the run, so gatesim and the mutants
also catch a latency regression. A run that judges no bundle fails too.
``scripts/check_latency.py`` reads the summary lines of every run and fails on
any miss, so the latency of all runs is also listed in one place.

Latency is counted at the end of the run from the last beat of the bundle
accepted on any stream, dropped beats included. A bundle with mismatched
``_last`` can therefore give its result before its last input and show a
negative latency. The ``workload`` and ``llr_last`` runs fail unless all
their bundles are judged, and so do the back-to-back and idle-block parts of
``backpressure`` and the second half of each ``mixed`` run.

We saw each new check fail on a scratch copy of the bench: a limit of 39
cycles failed ``backpressure`` on bundle 71 (one element, 40 cycles), a lead
one beat shorter failed ``llr_stall``, a full rate one cycle shorter failed
``workload``, ``res_ready`` at 20% left ``llr_stall`` with no judged bundle,
and a ``llr_trail`` run cut short left a bundle with no result.

The table gives the signoff bench run of commit 7516d42 (``signoff run
--only lock,design,bench``) on the RTL of commit 1617e52. Every run passed,
and ``scripts/check_latency.py`` passed on its logs.

.. list-table::
   :header-rows: 1

   * - Run
     - Bundles judged
     - ``latency_cycles``
     - ``elements_per_us``
   * - ``workload``
     - 11
     - 34
     - 276.55
   * - ``llr_last``
     - 9
     - 34
     - 276.55
   * - ``backpressure``
     - 56
     - 40
     - not offered
   * - ``llr_trail``
     - 13
     - 34
     - not offered
   * - ``llr_stall``
     - 8
     - 34
     - not offered
   * - ``last_mismatch``
     - 13
     - 34
     - not offered
   * - ``core_reset``
     - 6
     - 34
     - not offered
   * - ``fabric_reset``
     - 10
     - 36
     - not offered
   * - ``weights``
     - 65,537
     - 36
     - not offered
   * - ``mixed``, seeds 10, 11, 12
     - 8, 15, 11
     - 34, 34, 34
     - not offered

The worst case of 40 cycles is two one-element bundles sent back to back into
an idle block, which the specification, section Latency, derives with no
margin. The windows of ``workload`` and ``llr_last`` hold 896 elements in
3,584 cycles and 618 elements in 2,472 cycles, exactly full rate.

Revision 0x02
-------------

In revision 0x02 a word write to ``BUNDLES`` sets the count to 0 and answers
OKAY, and ``ID`` reads 0x4E43_4502. The 1.2 testbench stays as it is. Its
changes for 0x02 are a patch (``eco/tb.patch``) that is applied with the RTL
patch (``eco/rtl.patch``) to a copy of the sources under ``build/eco/src/``.
The model needs no change. Sign-off allows twelve runs and the bench has
twelve, so the new cases go into existing runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases of revision 0x02
   * - every run
     - the ``ID`` read at power-up expects 0x4E43_4502, as do the later ``ID``
       reads of ``core_reset``, ``fabric_reset`` and ``weights``
   * - ``weights``
     - a clear right after reset. Byte and halfword writes to ``BUNDLES``
       answer ERROR and keep the count. A clear while idle after three
       bundles, with the result unit's clock gate closed, reads 0, and the
       next three bundles read 3. A clear while a closed bundle waits in a
       result buffer (``STATUS.busy`` 0) reads 0 after that result has left.
       A clear after the count has wrapped.
   * - ``core_reset``
     - a write to ``BUNDLES`` while the core is in reset answers ERROR,
       beside the weight write and ``STATUS`` read that were already there
   * - ``backpressure``
     - five clears, each followed by a read, among the 24 back-to-back
       bundles of 1 or 2 elements with ``res_ready`` high, where a bundle
       closes every 8 to 24 cycles
   * - ``mixed``, seeds 10, 11, 12
     - four clears, each followed by a read, in the second half. Each pair
       starts 20 to 40 cycles after the last element of every other bundle is
       taken, so that it falls near that bundle's close.

Clears in traffic
~~~~~~~~~~~~~~~~~

A bundle that closes a few cycles from a clear can fall on either side of it,
so the bench judges a clear or read made in traffic only once the streams have
drained. For each access it keeps the clk edges at which the core can have
taken the request:

* no earlier than the third clk edge after the hclk edge at which the request
  can leave, because the request toggle passes a two-flop synchronizer and
  the core acts on the edge after. A read can leave at the end of its address
  phase. A write leaves one hclk edge later, since its data is on the bus only
  in the data phase.
* no later than the last clk edge before the third hclk edge ahead of the end
  of the data phase, because the acknowledge passes a two-flop synchronizer
  of its own before ``hreadyout``, a register, rises.

For each bundle it keeps the clk edges at which the bundle can have closed.
A bundle closes after its last element is taken and before its last beat
leaves. When beat 0 waited neither for ``res_ready`` nor for the beats of an
earlier bundle, the window narrows to 5 cycles before beat 0 through 2 cycles
after it, because the first close comes 5 cycles before beat 0
(specification, section Latency) and the 18 slots close within 8 cycles
(specification, section Accumulator to result).

After a clear, the count that a later read may give lies between the number
of bundles that must have closed after the clear and by the read, and the
number that can have. A bundle that closes in the clear's cycle is not
counted. The count read once the streams have drained is judged the same
way, and it becomes the bench's count for the checks that follow. The bench
accepts exactly that range, with no tolerance on top. Clears in traffic are
made only while ``res_ready`` is high, because a result held at the port hides
its close time, and the windows would then cover most of the counts.

We checked the windows with a scratch copy of the bench of commit de2a0fd
that also printed, from inside the design, the edges at which the core took
each ``BUNDLES`` access and closed each bundle. It ran seeds 3 to 42 of
``backpressure`` and ``mixed`` in Verilator on the patched RTL, and all 720
accesses and 2,800 closes fell inside their windows. The clears were taken on
the first edge of their windows and the reads 2 or 3 edges after it, both on
the last edge or 2 before it. Every one of the 1,542 closes whose beat 0
waited for nothing came on the last edge of its window.

When a bundle closes in the same cycle as the clear takes effect, the clear
wins and the bundle is not counted (interface specification, section Outcomes
where requests meet). The ports do not show that cycle. The count read back is
the same whether the bundle closed in the clear's cycle or one cycle before,
and the windows are several cycles wide. The outcome rests on the equivalence
of the ECO netlist with the patched RTL, which states it. Sign-off's rtl check
compares the two register by register and passed (runs 020 and 021). Its
equiv check proved all 10,287 registers against the patched synthesis, once
that synthesis was built with the operator choices of 1.2, and the project's
own equivalence check (``make eco-equiv``) proved the ECO netlist equal to the
patched RTL in about 30 s (run 021); the same job on the 1.2 final netlist
ends in a difference (tool notes, section Metal-only ECO of release 1.3).
Where a bundle's
window ends on the first edge of a clear's window, the bench applies the rule
as well, because that bundle cannot have closed after the clear. A scratch RTL
with the opposite order failed ``backpressure`` on such a case (a clear taken
at edges 1,385 to 1,387 after a bundle that closed by edge 1,385, ``BUNDLES``
read 0x0C with 11 expected). The case comes from the specification's
schedule, which the windows rest on, and most clears do not meet one, so a
pass shows little about the order.

Results of revision 0x02
~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``signoff run --only lock,design,bench`` with a scratch configuration
(a copy of ``signoff/matlock_nce.toml`` named ``matlock_nce-eco``, whose
design file names the patched copies) on the bench patch of commit de2a0fd
and the RTL patch of commit 0847ab7. The lock, design and bench checks passed,
every run printed ``BENCH PASS``, and ``scripts/check_latency.py`` passed on
the logs. The counts judged in traffic were:

.. list-table::
   :header-rows: 1

   * - Run
     - Accesses in traffic
     - Counts judged
     - With a close on either side
   * - ``backpressure``
     - 10
     - 6
     - 5
   * - ``mixed``, seeds 10, 11, 12
     - 8, 8, 8
     - 5, 5, 5
     - 1, 2, 1

The same run with a design file that names the patched bench and the 1.2 RTL
failed all twelve runs at the ``ID`` read (``ID: read of 000 gave 4e434501,
expected 4e434502``). ``weights``, ``backpressure`` and the three ``mixed``
runs also failed at the count after a clear, for example in ``weights``
``BUNDLES after a clear while idle: read of 00c gave 00000003, expected
00000000`` and in ``backpressure`` ``BUNDLES reads 00000036 (error 0) after a
clear taken at edges 1385 to 1387, expected 11 to 11``. All twelve runs also
passed in the four-state simulator on the patched RTL, and failed there in the
same places on the 1.2 RTL.

Three scratch changes of the patched RTL were run the same way:

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that failed
   * - the clear does not open the result unit's clock gate
     - ``weights`` (count 3 after the clear while idle), ``backpressure``,
       ``mixed`` seeds 10, 11, 12
   * - a read of ``BUNDLES`` clears it too
     - ``weights``, ``fabric_reset``, ``backpressure``
   * - a bundle that closes in the clear's cycle is counted
     - ``backpressure`` (the case above)

The 1,228.8 MHz grade
---------------------

The grade (release 2.0) runs the bench of revision 0x02 on its own sources,
the RTL of revision 0x02 with ``grade/rtl.patch``, through its own
configuration ``matlock_nce_1229``. Every run takes ``+period_ns=0.8138``
(``make grade-sources`` writes it into the grade's design file), so that the
bench measures throughput and latency at 813.8 ps. The cycles are those of
1.3: on the grade's RTL the workload gave 307.2 elements/us and 34 cycles
where 1.3 gave 276.55 and 34 at 904 ps.

The grade's RTL adds assertions: the accumulator's registered lane masks and
slot hits equal, in every cycle out of reset, the masks and hits of the tags
in hand; the term units' row selects (``row_re | row_im``) and column select
are one-hot while the unit is active. A failed assertion stops the run and
fails it. On a copy whose masks were registered from the tags in hand instead
of the next ones, every one of the twelve runs failed at the accumulator's
mask assertion (run 025). No sequential proof ties the grade's RTL to that of
1.3; the bench's bit-exact results, these assertions and the latency check
stand for it.

Sign-off runs the bench, coverage, mutants and gatesim on the grade, and
CI runs the first four (``make grade-ci``). The own checks of ``make
grade-checks`` are those of 1.2 on the grade's build, with the power check
on the patched power bench described above and the grade's own chains; the
capture mask list is ``signoff/capture_mask_1229.tsv``.

The grade's netlist is a netlist ECO: release 2.0's synthesis with the cones
of the admission mend's 27 registers taken from a synthesis of the mended RTL
(specification, section Speed grade 1,228.8 MHz). The splice checks only
what it can see: every register and port that a cone reads is found in the
base by name, the register list matches the count given, and no net gets two
drivers; the base must have release 2.0's hash. The own equivalence check
(``make grade-equiv``) ends inconclusive on that netlist in every form tried
(run 033), so it fails, runs last in ``make signoff-2.0`` and is left out of
CI. What stands for it is sign-off's rtl check, which proves all but about
2,000 of the 31,887 compare points and runs the rest over 20,000 random
cycles, sign-off's gatesim, which passes the bench on the spliced and the
final netlist, and the bench's latency check over every run.

The three-lane derivative
-------------------------

The derivative (release 3.0) runs the bench of revision 0x02 on its own
sources, the RTL of revision 0x02 with ``lanes3/rtl.patch``, through its own
configuration ``matlock_nce_lanes3``. The bench reads LANES = 3 from CONFIG
and judges full rate at 3 elements a frame, so the workload and llr_last
fail on a single lost cycle in their windows. On the RTL of 1.3 at three
lanes the bench failed three runs (run 027); on the derivative's RTL all
twelve pass, at 414.82 elements/us, with every bundle within 40 cycles
(run 028).

The derivative's RTL adds these assertions: the latency check in the top
(every bundle end is decided within 21 cycles of the latest beat of its
bundle, counted to its frame's lane 0 decision) and, in the ingress, that no
soft-symbol word lands in the slot of a bundle still being issued, and
that every element that issue takes was booked in the frame reservation, with
its counts in range (run 032). A copy
with the frame reservation taken out (the beat is never refused for a late
frame) was run through the bench: the latency assertion failed four of the
twelve runs (backpressure, weights and mixed seeds 11 and 12), and the other
eight passed (run 029). The admission model at three lanes
(``model/admission.py --lanes 3 --rules three-lane --bench``) stands for
the frame offsets that the bench does not reach.

Sign-off runs the bench, coverage, mutants and gatesim on the derivative,
and CI runs the first four (``make lanes3-ci``). The own checks of ``make
lanes3-checks`` are those of 1.2 on the derivative's build, with its own
outline in the floorplan check, its own chains, and the power check's
three-lane floor of 365 elements a window, seen to fail on the two-lane
logs; the capture mask list is ``signoff/capture_mask_lanes3.tsv``.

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
   * - Scan chains
     - 16 chains within one flop of each other, chain 0 from the hclk flops
       through the lockup latch, every SE on ``scan_en``, fewer hops between
       clock gates' subtrees than there are gates and ports
     - the chains traced through the placed and routed DEFs
       (``scripts/check_scan.py``)
   * - Area and power recovery of release 1.1
     - hold buffers at most half of 1.0's, at most 72,000 cells and 10,214
       um2, standard-cell power at most 31.7 mW at full load, leakage at SS
       and TT and the SLVT share below 1.0's
     - the layout account (``make account``) and the own power check on the
       final database, and sign-off's ``placed_cells`` and ``cell_area_um2``
   * - Idle against full-load power
     - idle standard-cell power at most 15% of full load
     - three seeds each of full load, idle after reset and idle after traffic
       on the routed netlist, priced at TT (``make -f tools/power.mk power``,
       described in the power report), with every window's clock period
       within 0.05 ps of the SDC's
   * - Hand-off views
     - every view readable, an arc on every port that the block reads, port
       budgets met by both timing models, the ports that func holds by case
       analysis (``scan_en``, ``test_mode``) against the shift budgets
     - each view read back by the tool that chip integration would use
       (``make views-check``)

The power testbench is locked and runs ``clk`` at 904 ps. For the
1,228.8 MHz grade the check simulates a copy of it with
``grade/power_tb.patch`` applied, which sets the period to 813.8 ps. The
grade's check is run as::

   make -f tools/power.mk power POWER_RESULTS=build/grade/flow/results \
       POWER_SDC=constraints/func_1229.sdc POWER_BENCH_PATCH=grade/power_tb.patch \
       POWER_DIR=build/grade/power

Half of 813.8 ps is 406.9 ps, which is not a whole picosecond. At the
bench's 1 ps precision each half period would round to 407 ps and the clock
would run at 814 ps, so the patch also sets the precision to 100 fs. It
changes no other line. The copy is made again from the locked bench
whenever the bench or the patch changes, and a hunk that does not apply
exactly stops the run. A dump left in the power folder by a run with the
other bench is not remade, but its period then fails the check.

The bench prints each window's first and last edge in whole picoseconds and
its cycle count. The checker takes the window's period from these and fails
when it differs by more than 0.05 ps from the period of ``clk`` that the
timer reads from the SDC on the layout. It also fails on a log without the
window line, and on a power report that priced another period. With the
grade's SDC on the 1.2 layout and one seed, the unpatched bench failed every
window (904.000 ps against 813.8 ps) and the patched copy passed them at
813.800 ps.

Weaknesses
----------

These points stand after the last bench change.

The sign-off draw depends on the RTL, so each part and each change of the RTL
draws other mutants under other numbers. The draws of the present layouts
(runs 032 and 033) caught 28 of 30 mutants in every part, and 17, 17, 18 and
16 of 20 in control logic in 1.2, 1.3, 2.0 and 3.0. The mutant proofs
(``make mutant-proofs``, a patch per mutant in ``tests/mutants`` and its
expected outcome in ``tests/mutants/cases.tsv``) build a miter of the 1.2
RTL with and without the mutant from reset in func mode and prove it with
Yosys's ABC. A case that ends with no answer stays open. The results below
come from run 034: ``make mutant-proofs`` on the RTL of the admission mend,
with 1,800 s for each case, and the open cases again with 3,600 s. The
draws' numbers are those of the sign-off runs' mutant lists.

.. list-table:: Mutants that survive the draws of runs 032 and 033
   :header-rows: 1

   * - Change
     - Draws (number)
     - Proof case on the 1.2 RTL
     - Result
   * - ``|in_mapper`` stuck at 0 in the ingress busy term
     - 1.2 (5), 1.3 (5), 2.0 (5), 3.0 (25)
     - ``ingress_busy``, top level, cut at ``core_busy``
     - open: no answer in 1,800 s, nor in 3,600 s. The same case proved it
       on the RTL before the mend, and ``make mutant-proofs`` fails on it now
   * - bit 1 of the channel port's ``port_index`` stuck at 1 in the test for
       0 in ``lower``
     - 1.2 (28)
     - ``ingress_lower``, cut at ``u_ingress.admit``
     - open, not equivalent: the admission differs in step 15 from reset,
       and with the cut at the ready registers (``u_ingress.ready``) they
       differ in step 17. The trace that the solver found asserts ``rst_n``
       again in step 15, so no difference at a port was shown. The bench
       checks results and the latency bound, not the cycle of each ready.
       Without a cut the case gave no answer in 1,800 s
   * - ``error_set`` stuck at 1 in the result unit's activity, its clock
       gate's enable
     - 1.2 (93), 1.3 (94), 2.0 (94), 3.0 (96)
     - ``result_gate``, result unit with its gate
     - proved in 221 s
   * - the accumulator's slot match for one lane and slot stuck at 0
     - 1.2 (94), 1.3 (95)
     - none
     - open, argued only: if the lane is lane 1 it is never seen, because an
       element becomes ready for issue only in frame phases 2 to 7, so the
       phase-7 decision for lane 0 takes it first, and lane 1 only carries
       an element in a frame whose lane 0 carries one too
   * - reset value 2 instead of 0 for the step counter of lane 1
     - 1.2 (109), 1.3 (110), 2.0 (107)
     - ``regen_step``, lane 1 regeneration and term stage
     - open: no answer in 1,800 s, nor in 3,600 s. The same case proved it
       on the RTL before the mend, whose lane is unchanged, and ``make
       mutant-proofs`` fails on it now
   * - the input of revision bit 1's buffer stuck at 1
     - 1.3 (14), 2.0 (14), 3.0 (14)
     - none
     - argued: in revision 0x02 that input is wired to the bit's tie-high,
       so it is 1 already
   * - lane 0's term delay registers without their reset (three lanes)
     - 3.0 (97)
     - none
     - argued: the term stage's clock gate is open during the core reset,
       the stage's valid bits clear at its first edge, and the two delay
       stages take them within the four cycles that the core reset lasts at
       least
   * - one lane and channel's term taken out of ``close_err`` (three lanes)
     - 3.0 (101)
     - none
     - open: a bundle's error bit would be lost when its last element
       reaches the accumulator on that lane and channel, so no bench run
       sends a mismatched bundle whose last element lands there; which runs
       come near was not traced
   * - ``|stage_valid`` stuck at 0 in a term stage's busy (three lanes)
     - 3.0 (112)
     - none
     - open, not analysed

The case ``ingress_ahead`` (bit 2 of the count difference stuck at 1 in the
ahead compare) was removed with the mend, which took that compare out of the
RTL. The procedure fails on a real fault: ``ahb_error`` (the second cycle of
an ERROR response held) ends with a difference at ``hreadyout`` in step 10,
replayed on the RTL, and the three control cases ``ingress_busy_head``,
``result_gate_valid`` and ``regen_select`` end with the differences that the
case file expects.

* The latency limit of 40 cycles is met exactly in the ``backpressure`` run,
  with no margin, as the specification derives.
* The idle-block cases start at eight consecutive offsets after a drain. The
  frame counter is not seen at the ports, so we do not know that the offsets
  cover all eight frame phases, only that they shift the start by one cycle
  each.
* The rate is checked only in ``workload`` and ``llr_last``. No run checks
  the rate of short bundles. The ``weights`` run sent 65,526 one-element
  bundles in 701,590 cycles (10.7 cycles a bundle), and only its watchdog of
  ``WRAP_CYCLES`` (1,000,000 cycles) bounds that rate.
* The runs with random ``res_ready`` judge only the bundles whose result
  stream was not held. Latency under backpressure has no limit in the
  specification and is not checked. The bench checks only that beats are held
  and none is lost.
* The lead of a stream that is ahead is checked only with the LLRs stalled
  and ``res_ready`` high (``llr_stall``). The result-buffer rule, which stops
  the first beat of a fourth bundle under backpressure, is seen only through
  the ``backpressure`` run passing.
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
* The windows of the revision 0x02 checks rest on the specification's
  schedule (5 cycles from the first close to beat 0, 8 cycles of closes, and
  two-flop synchronizers both ways). If that schedule changes, the bench must
  change with it, or it can fail a correct design.
* No run clears ``BUNDLES`` in traffic with ``res_ready`` low, or lets
  ``hresetn`` meet a clear in flight.
* The ``weights`` run lasts 707,043 cycles, because it wraps ``BUNDLES``. It
  takes 3.1 s of the 3.3 s that the 12 runs took on the RTL with the bench
  of commit 7516d42.
