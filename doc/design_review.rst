Design review
=============

The plan was reviewed before any design work by reviewers who saw only the
statement of work and the plan. Each finding below came with a failing case.
A second reading of the plan and the requirements added cases S1 to S5.
Case T1 was found later by the testbench's latency measurement. Its fix, an
admission rule at the input streams, was reviewed in the same way by a
reviewer who saw only the statement of work and the changed specification,
which added cases T2 to T7. Cases H1 to H3 come from the reading of the
block for its hand-off to chip integration after release 1.1. Cases E1 to
E8 come from a review of revision 0x02 (specification, section Revision
0x02) by a reviewer who saw only the statement of work, that section and the
patch (the RTL patch and the gate-level patch list), and who worked the
decode and all 16 counter bits through as truth tables. Cases G1 to G17
come from a review of the 1,228.8 MHz grade (specification, section Speed
grade 1,228.8 MHz) by a reviewer who saw only the statement of work, the
specification and the record of the trial (run 023). Cases L1 to L5 come
from a review of the three-lane derivative (specification, section
Three-lane derivative) by a reviewer who saw only the statement of work, the
specification and the record of its trial (run 027). Cases M1 and M2 were
found after the releases by simulation of the released RTL, and the fixes
went into every part (run 032). The runs
named are those of the top-level testbench (``+test=NAME``) and of the
flow.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM models OR each write into the stored word, so a refilled
       slot reads old OR new data and a first fill reads X.
     - high
     - Own model of each macro: overwrite, X after ``ce_in`` low, array
       corrupted on an X address or write enable. Addresses and enables
       come from reset registers.
     - ``workload``, which refills every slot at least twice, on RTL and
       on netlists
   * - R2
     - With bundles of 1 or 2 elements and ``res_ready`` low, a third bundle
       closes into a full result buffer.
     - high
     - Result-buffer credits. A last element issues only with a buffer
       reserved, and the credit returns after the sixth beat.
     - ``backpressure``
   * - R3
     - Lockstep lanes overwrite each other's capture registers when they
       share single-port reads.
     - high
     - Lane ``i`` reads in frame phase ``i`` into its own capture registers.
       Term stage ``i`` delays by ``LANES - 1 - i`` cycles to align the sums.
     - ``workload`` at full rate
   * - R4
     - An element counted complete when its LLR beat is accepted is read
       before its soft-symbol word is written.
     - high
     - An element is complete when written in all six SRAMs. Pacing counts
       elements still in the mapper.
     - ``llr_trail``
   * - R5
     - With the LLR stream stalled, samples and channels overwrite an unread
       bundle.
     - high
     - A stream starts a slot only after the slot's previous bundle is fully
       issued, so it runs at most one bundle ahead.
     - ``llr_stall``
   * - R6
     - Mismatched ``_last`` flags hang the block, and a 129-element bundle
       wraps the element index.
     - high
     - Length is the smallest ``_last`` count, capped at 128. Extra beats
       are dropped, the header carries an error bit and a sticky bit is set.
     - ``last_mismatch``
   * - R7
     - A reset of one domain leaves the handshake toggles unequal, so a
       stale write is performed.
     - high
     - Each domain gets the other's reset through a synchronizer, which
       clears the handshake flops on both sides.
     - ``core_reset``, ``fabric_reset``
   * - R8
     - An AHB access in the first cycle after ``hresetn`` is lost with OKAY
       behind a two-flop synchronizer.
     - high
     - ``hresetn`` is released on ``hclk`` by the system and taken directly.
       The integration notes state it.
     - ``fabric_reset``, ``core_reset``
   * - R9
     - The planned clock gates cover about 86% of flops.
     - high
     - Gates on the bundle-buffer registers and the AHB slave. The gated
       share is counted on every synthesis.
     - gated-share script, idle power run
   * - R10
     - The stage budget left out the derate: 730 ps of logic, not 780.
     - high
     - Stages sized to 730 ps (700 with long wires), H select registered
       apart from the multiplier, SLVT on the multiplier stages first.
     - placed timing at SS, runs/
   * - S1
     - With pacing at LANES elements, LLRs that arrive last (the modem's
       normal order) sustain only 3 elements per 16 cycles at LANES 2,
       207 M elements/s against 275.2.
     - high
     - Pacing limit raised to ``2 x LANES``. The latency budget is redone with
       the mapper's six stages.
     - ``llr_last``
   * - S2
     - A closed clock gate keeps a flop from its synchronous reset, so a
       core reset alone leaves the AHB request toggle set and an old write
       is replayed.
     - high
     - Every gate is open while a reset used behind it is asserted, the
       other domain's copy included. The AHB gate stays open until the data
       phase and handshake end.
     - ``core_reset``, four-state reset simulation
   * - S3
     - After a core reset alone, streams that stood in different bundles
       restart one bundle apart with no error.
     - medium
     - The interface and integration notes require all three senders to
       restart at the first beat of one bundle after ``rst_n``.
     - ``core_reset``, with streams in different bundles before the reset
   * - S4
     - An idle test on buffered elements alone lets a paused bundle mix old
       and new weights, and the slave's idle status is stale.
     - high
     - The core decides a weight write when it arrives, against every open
       bundle, and answers OKAY or ERROR through the handshake.
     - ``weights``
   * - S5
     - The reset synchronizer's asynchronous assertion reaches synchronous
       reset inputs on an untimed path.
     - medium
     - Two flops without asynchronous clear follow each ``reset_sync``, so
       assertion and release are both timed.
     - timing of the reset tree in sign-off, ``core_reset``
   * - T1
     - The latency budget uses all 40 cycles, and nothing keeps an accepted
       beat from waiting before its element issues. Bundles of 1 or 2
       elements sent back to back wait for one bundle end per frame and for
       a result buffer (61 cycles in ``backpressure``), and a burst of 5 or
       6 elements into an idle block waits for the pacing bound (43 cycles).
     - high
     - Admission at the ports: a stream that is not ahead of the others
       holds at most ``2 x LANES`` beats whose elements are not issued, the
       first beat of a bundle also counts the stream's pending bundle ends,
       and every bundle reserves a result buffer with its first beat. The
       worst case is 40 cycles (two one-element bundles back to back), from
       the cycle model ``model/admission.py`` and the specification's
       latency table. Holding only the last beat in the skid buffer was
       tried first and did not help.
     - ``FIGURE latency_cycles`` of every run, judged by sign-off's
       ``bench_max_latency_cycles``, and ``make latency``
   * - T2
     - The in-flight rule said the count with the new beat stays below
       ``2 x LANES``, which allows three beats, while the latency table
       counts four. With three, 128-element bundles run at 1.5 elements per
       frame.
     - high
     - The rule now reads "holds at most ``2 x LANES`` counted beats", as
       the RTL builds it.
     - ``workload`` and ``llr_last`` throughput figures
   * - T3
     - After a bundle of odd length the first beat of the next bundle is
       accepted in phase 0 and waits two cycles for an LLR take, so lane 1
       is idle for a frame: 127-element bundles run at 1.984 elements per
       frame, under the 275.2 M elements/s needed.
     - high
     - An element ready in phase 6 counts as issued for the next cycle's
       ready (``issue_soon``), since the phase-7 decision cannot refuse it.
       The model then gives 2 elements per frame for every length from 17
       to 128.
     - ``workload`` (bundles of 57, 3, 5 and 41), ``llr_last``, model
   * - T4
     - A dropped beat would stay in the count for ever, so a bundle with
       mismatched ``_last`` flags or 130 beats leaves places lost and a
       second one deadlocks the streams.
     - high
     - The count is formed each cycle from the skid buffer and the slot's
       written count, so a dropped beat leaves it when taken and the beats
       beyond a bundle's length leave it when the slot is cleared.
     - ``last_mismatch``, ``mixed``
   * - T5
     - Reserving a result buffer at the first beat holds it for about
       ``4 L + 31`` cycles. With two buffers a short bundle between two long
       ones stalls the next first beat, and the workload runs at 1.98
       elements per frame.
     - medium
     - A third result buffer (720 flops). Short bundles back to back still
       run below full rate, at the rates that the specification states
       (section Latency).
     - ``workload``, ``weights`` (which wraps the 16-bit bundle count with
       short bundles)
   * - T6
     - The specification did not say when a slot's state is cleared, so a
       soft-symbol word of a closed bundle could seem to land in the slot's
       next bundle.
     - medium
     - The specification now says that the slot is cleared at the close and
       that the mapper's tag carries the bundle number modulo 4, so such a
       word is dropped. The RTL already did this.
     - ``last_mismatch``
   * - T7
     - With LANES = 3 lane 0 has two alignment cycles, and two one-element
       bundles back to back take 41 cycles.
     - medium
     - The bound is stated for two lanes, which the design uses. LANES = 3
       would need a cycle taken out of the pipeline.
     - none, LANES = 3 is not built
   * - T8
     - Wording: the interface still said a third bundle's last element waits
       and that a beat is taken in the first cycle after reset, and the
       latency table allowed a 7-cycle decision wait where 6 is the most.
     - low
     - Corrected.
     - none

   * - C1
     - In shift mode the SDC kept the functional crossing exceptions between
       ``hclk`` and ``clk`` (a 904 ps bound without clock latency and a hold
       false path), so the step of scan chain 0 from the last ``hclk`` flop
       through the lockup latch to the first ``clk`` flop had no hold check,
       which is the check the latch is there for.
     - medium
     - In shift both clocks share the tester waveform and every path between
       them is timed for setup. Hold is cut only from the ``hclk`` flops
       (which leaves out the latch) and from ``clk`` to ``hclk``, where no
       chain passes, because the functional crossings would otherwise fail
       hold by up to 88 ps under one tester clock. Both resets are held
       inactive by case analysis. The latch step now shows about 4.9 ns of
       setup and hold slack at SS and FF.
     - sign-off timing in ``shift`` at SS and FF, and
       ``scripts/lockup_timing.tcl`` on its folder
   * - C2
     - The flow's post-route timing disagreed with sign-off's: -4.7 ps
       against +1.3 ps at SS on the layout of run 005. The flow extracted the
       routed layout with its own extractor, which read 10% more signal
       capacitance (19% per micron on M2) than the open extractor that
       sign-off runs.
     - medium
     - The flow's final report and its ECO stage extract the routed DEF with
       the same open extractor and rules, so both sides agree within a few
       picoseconds on the worst endpoints. An ECO stage after routing repairs
       setup at SS and hold at FF on those parasitics.
     - ``scripts/compare_endpoints.py`` against a sign-off timing folder,
       run record 006
   * - H1
     - The layout has no spare cells, so any logic fix after tape-out (a
       changed compare, an added term in a status bit) needs new base
       layers.
     - high
     - Groups of spare gates, a delay cell and two plain flops, tied off and
       dont_touch, within 20 um of every register (specification, ECO
       provisions). The spare flops hang below the nearest unit clock gate.
     - placement checks and layout account with their failing cases
       (``make account-cases``), scan, floorplan, share and power checks
       with their spare cases, runs 016 and 018
   * - H2
     - ID is one constant folded into the read logic, and no field of it is
       a revision, so a metal revision of the chip cannot make ID read
       differently.
     - medium
     - ID bits 7:0 are the revision field, each bit driven by its own buffer
       whose input is wired to a tie-high or a tie-low cell beside it, placed
       near the AHB slave.
     - the testbench's ID read on the RTL and both netlists (a build with
       revision 0x02 failed all 12 runs), equivalence, placement checks and
       layout account (revision cells), runs 015 and 018
   * - H3
     - No sign-off mode times ``scan_en`` switching: func holds it at 0 and
       shift at 1, so a ``scan_en`` tree that misses its 10 ns cycle at one
       SE pin or gate test enable would fail every pattern unseen.
     - high
     - Shift mode leaves ``scan_en`` free, with a port delay on ``hclk`` as
       well as on ``clk``, so its paths to every SE pin and gate test enable
       are timed for setup and hold at SS and FF. Capture paths between
       ``hclk`` and ``clk`` are masked by the pattern generator (integration
       notes, section Scan).
     - sign-off timing and crossings in ``shift`` at SS, TT and FF, runs 017
       and 018

   * - E1
     - A fabric reset that asserts in the clear's cycle could flip the decode
       inside the capture window, so that bits 0 to 7 and 8 to 15 of the
       count see different next states and the count is neither cleared nor
       kept.
     - low (not a fault)
     - None needed. Every input of the decode is a clk flop (the request
       synchronizer, the acknowledge, ``handshake_reset_c`` and
       ``fabric_reset``, which hresetn reaches only through its reset
       synchronizer), and the request fields have no reset and change only
       at a launch, so the clear changes only on clk edges. The
       specification now gives the terms of ``arrived``.
     - sign-off crossings (reset entry) and timing through every net of the
       patch (``make eco-timing``), run 020
   * - E2
     - A clear while the unit is idle opens its clock gate for one edge, on
       which registers other than the count could take a next state that 1.2
       never gave them in idle.
     - medium
     - Worked through the result unit: in idle the fill age takes 0, which it
       holds, the slots and error flags keep their values and nothing is
       sent. The specification says so.
     - ``+test=weights`` (clear while idle, then bundles compared with the
       model), equivalence with the patched RTL, runs 020 and 021
   * - E3
     - A read and a clear are two accesses, so bundles that close between
       them are counted in neither frame.
     - medium
     - Stated in the interface specification, with the difference of two
       reads modulo 65,536 as the exact per-frame count on both revisions.
     - interface specification, section Revision 0x02
   * - E4
     - No test showed the clear at the ports, and equivalence alone would
       pass a core that never receives the write.
     - medium
     - The bench patch reads ID 0x4E43_4502, clears while idle, in reset and
       in traffic, and judges each count against the windows of the clear
       and the bundle closes. It fails on the 1.2 RTL.
     - the twelve bench runs on the patched RTL and on the ECO netlist in
       the 1.3 sign-off run, run 020
   * - E5
     - The clear reaches the counter and the result gate's enable from
       fields held on hclk, so capture patterns must mask every flop behind
       that gate, which costs fault coverage in the result unit.
     - medium
     - The ECO has a capture mask list of its own
       (``signoff/capture_mask_eco.tsv``). The coverage lost is not measured,
       since the project has no fault simulator, and is listed as open.
     - ``make eco-capture-mask``, run 020
   * - E6
     - The specification did not give the terms of ``arrived`` or the loads
       of ``result_active``, so the decode's match with the RTL could not be
       checked from it.
     - low
     - Both are in the specification now.
     - sign-off's rtl and equiv checks and the own equivalence check on the
       ECO netlist, run 021
   * - E7
     - Byte and halfword writes to ``BUNDLES`` were not described.
     - low
     - They answer ERROR on hclk, as for every core register, and never
       reach the core.
     - ``+test=weights`` on the patched RTL and the ECO netlist
   * - E8
     - The setup report named the new paths only, not the existing paths
       that the patch slows (the enable AND's detour, the counter's hold and
       step terms).
     - low
     - ``scripts/eco_timing.tcl`` reports setup and hold of every path
       through every net of the patch list, old and new, at SS and FF in both
       modes, and fails under 5 ps.
     - ``make eco-timing``, run 020
   * - G1
     - The trial left every unit 10 to 14 ps short at global route and the
       plan changed two units only; a seventh mapper stage would move a
       cycle in front of the first close.
     - high
     - No stage was added. The one-level operand pick of the term units took
       every unit to +2.6 ps or better at global route, since the repairs
       then reached the other units, and the routed layout met +7.0 ps in
       the flow. The ingress and regeneration paths were not changed.
     - runs 024 and 025 (sign-off slack)
   * - G2
     - The stage budget of 655 ps left out the 12 ps of clock-path derate
       that the 730 ps of 904 ps holds.
     - low
     - The budget reads 644 ps, 614 ps with a long wire, and the mapper's
       730 ps is named as no longer met.
     - specification, section Timing budget at 813.8 ps
   * - G3
     - "No cycle moves" rests on assertions in the bench, which were not
       seen to fail, and on no proof between the 1.3 and 2.0 RTL.
     - medium
     - An assertion failure fails the bench run; one was seen to fail on a
       copy with the masks registered from the tags in hand. No sequential
       proof between the two RTLs was run: the bench's bit-exact comparison
       with the model over its twelve runs and the latency check stand for
       it, and the README lists this.
     - run 025 (assertion mutant, bench on RTL and netlist, latency check)
   * - G4
     - Registered masks or hits not qualified by valid could close a bundle
       after idle or hit slot 0 after reset.
     - medium
     - Every mask and hit is formed with its own lane's and channel's
       ``term_valid_next``, which is 0 under ``rst``, so all are 0 in a cycle
       without a valid tag; the assertions compare them with those of the
       tags in hand in every cycle.
     - the twelve bench runs (``core_reset``, ``llr_stall``, ``mixed``) on
       RTL and netlist, run 025
   * - G5
     - The channel of slots 16 and 17 was not in the schedule, and shared
       masks could close the wrong frame.
     - low
     - The masks and hits are per channel, as in 1.3; the specification
       says so.
     - the bench runs, the accumulator's assertions
   * - G6
     - The ingress gate's new term opens it on cycles where 1.3 held it, and
       only the free-buffer count was argued.
     - medium
     - Not proved. The skid buffers' entries load on such edges while empty
       (their data is read only with a valid head), and the bench's
       ``backpressure``, ``llr_stall`` and ``mixed`` runs with ``res_ready``
       low compare every result beat with the model. Listed as open.
     - the twelve bench runs on RTL and netlist, run 025
   * - G7
     - Moving the ingress gate changes its branch's latency, which hold in
       both modes, the port budgets and the ready outputs see.
     - medium
     - Reported from the sign-off timing of run 025, where hold at FF and SS
       in both modes, every port budget and the gate's enable pass.
     - run 025 (sign-off slack, clocks and constrained)
   * - G8
     - A select that is not one-hot while the unit is active gives a wrong
       operand; the assertions cover the row and column only.
     - low
     - The construction is stated (a registered decode of the one-hot phase
       register). No assertion ties ``column_im`` to the column; listed.
     - the bench runs with the one-hot assertions, gatesim
   * - G9
     - 307 elements/us leaves 0.065% of 307.2.
     - low
     - Cycles are those of 1.3, which measured 276.55 at 904 ps; the bench
       measures 307.2 on every full-rate run at 813.8 ps.
     - sign-off bench and goals, run 025
   * - G10
     - Area, SLVT, hold at FF, power, IR drop and spares were not reported
       by the trial.
     - medium
     - Reported for the routed layout.
     - runs 024 and 025 (layout account, power check, sign-off ir)
   * - G11
     - The netlist without the full adder cell was not proved against the
       RTL.
     - medium
     - Proved at sign-off and by the own equivalence check on the routed
       and on the placed netlist (CI).
     - run 025, CI
   * - G12
     - Repair after the tree stops when the worst end misses by over 4% of
       the period.
     - medium
     - The ingress gate's enable, which caused it, is fixed; the flow
       reports each stage's worst and the sign-off slack check is the bar.
     - runs 023 and 024
   * - G13
     - The size-recovery step skipped a fan-in cell without a word, in a
       script that 1.2 shares.
     - medium
     - It now prints each cell that it leaves out. The 1.2 layout was rebuilt
       and matched the release digest.
     - run 025 (digest compare), ``make signoff`` on a clean checkout
   * - G14
     - The useful-skew trial gave exactly the reference figures.
     - low
     - The tree command of that trial carried both options; the tree came
       out the same.
     - run 023
   * - G15
     - Synthesis keeps the better of two builds by its estimate, which can
       rank them wrongly.
     - low
     - The log names the build that stood (the higher effort), and the
       equivalence job's second synthesis must give the netlist byte for
       byte, so a rebuild that keeps the other fails.
     - own equivalence check, run 025
   * - G16
     - The grade's capture mask list and crossing entry were not stated.
     - medium
     - The grade has its own capture mask list, and its sign-off
       configuration holds the request crossing of revision 0x02.
     - ``make grade-capture-mask``, sign-off crossings, run 025
   * - G17
     - The ID and REVISION of 2.0 were not stated.
     - low
     - ID 0x4E43_4502 and REVISION 0x02, as 1.3; the chip's part identity
       tells the grades apart.
     - the bench on RTL and netlist (ID read), run 025

   * - L1
     - The slot release at the close read as if the LLR stream took a
       waiting bundle's first beat in any close cycle. A close decided in
       phase 1 (lane 2) would then take an LLR beat in phase 1, whose
       soft-symbol write falls in phase 0, a read phase, so the write is
       lost or lane 0 reads a wrong word.
     - high
     - The release lifts only the slot condition. The take-phase rule still
       holds, so a close in phase 7 or 0 takes the beat in the close cycle
       and a close in phase 1 takes it at phase 4. The RTL was written so;
       the specification now says it.
     - the patch's take rule, read (a carried beat still needs its take
       phase), and the bench runs of run 028; no assertion checks that SRAM
       writes stay out of the read phases
   * - L2
     - Frames were counted from the current window, while each ready is set
       a cycle ahead, so the limit on a beat accepted in phase 0 read
       wrongly, and the copy's horizon was not given.
     - low
     - The limit is stated for the cycle of the acceptance (the next frame
       when it falls in phase 0 or 1, the frame after in any other), and the
       copy holds the frame of its last element and its last two bundle
       ends, each marked passed once its frame is.
     - specification, section Admission at three lanes; the latency
       assertion in every bench run
   * - L3
     - With the three streams level, a copy that booked a place for each
       stream's beat would book an element three times.
     - low
     - An element is booked once, in the cycle in which the beat that
       completes it is accepted.
     - specification, section Admission at three lanes; bench throughput
       (414.82 elements/us, run 028)
   * - L4
     - Three result buffers hold short bundles back: bundles of fewer than
       about six elements back to back run below 3 elements a frame, and
       the targets did not name the full-rate runs.
     - low
     - No fourth buffer: the targets name the bench's full-rate runs
       (workload and llr_last), and the short-bundle rate is stated.
     - specification, section Admission at three lanes
   * - L5
     - A soft-symbol word written in the cycle in which its bundle closes
       could count for the slot's next bundle.
     - low
     - The clear wins, as at two lanes: writes of the closing bundle in that
       cycle are dropped with the slot's state.
     - specification, section Ingress; the bench's last_mismatch and mixed
       runs
   * - M1
     - A clean bundle right behind a bundle with mismatched ``_last`` flags
       missed the 40-cycle bound by up to 3 cycles, at two and three lanes.
       The beats past the bad bundle's length stayed in their stream's count
       until it closed, so that stream looked ahead and its first beat of the
       next bundle skipped the admission rules. At three lanes a bundle end
       was also booked only from the completing stream's own ``_last``.
     - high
     - Ahead is judged from the ports' places in the element sequence, and
       at three lanes the reservation books an element and its end from the
       bundle's known length, whichever port gave it.
     - specification, sections Ingress and Admission at three lanes; the
       bench's last_mismatch run; the admission model's mismatch cases
   * - M2
     - At three lanes, with the sample or channel stream starting a few
       cycles after the others, the reservation placed elements a frame
       later than issue took them and kept that lag, so the beat after a
       long bundle's end was refused for 7 cycles and lane 2 lost a slot
       (413.9 elements/us against 414).
     - medium
     - The reservation is packed again each cycle from the elements booked
       and not issued, and takes that packing where it is earlier.
     - specification, section Admission at three lanes; the bench's
       llr_last run; the admission model's late-start cases

Lesser points
-------------

* Weight writes in mid-bundle had no defined outcome. They now answer ERROR.
* No ASAP7 scan flop has a reset pin. Control registers use synchronous
  reset, and only synchronizers have an asynchronous one.
* The platform's 10 um macro halo would close the 20 um channel between
  SRAM columns. Halos are set by script to about 2 um.
* The flop estimate rose to 6,000 to 8,000, and the outline follows the first
  synthesis.
* The far channel SRAM is up to about 170 um from a lane's capture registers,
  so that stage is budgeted at 700 ps.
