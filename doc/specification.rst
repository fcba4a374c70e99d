Matlock-NCE specification
=========================

Matlock-NCE estimates the noise covariance of a four-antenna, four-layer
receiver from decision-directed residuals. For every resource element it
rebuilds the received vector from the channel estimate and the soft symbols of
the first-pass detector, subtracts it from the samples, and sums the weighted
outer products of the residuals over a bundle of up to 128 elements. The block
is one flat hard macro on ASAP7 with six SRAMs, closed at 904 ps
(1,105.92 MHz) at SS, 0.63 V, 100 C.

The ports, protocols, register map and result format are in the interface
specification. This document fixes the arithmetic, the pipeline, clocking,
resets, test and the floorplan. Where the two overlap, the interface
specification is the reference for what is seen at the ports.

Names and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top module, level
     - ``matlock_nce``
   * - Core clock
     - ``clk``, 904 ps (nine times the 122.88 Msps sample rate)
   * - Fabric clock
     - ``hclk``, 2.5 ns, asynchronous to ``clk``
   * - Resets
     - ``rst_n`` (core), ``hresetn`` (fabric), both active low
   * - Modes
     - ``func``, ``shift`` (both clocks at 100 MHz from the tester)
   * - Lanes
     - parameter ``LANES``, 2 or 3 (2 planned)
   * - Bundle
     - 1 to 128 resource elements
   * - Frame
     - 8 core cycles
   * - Size
     - about 50,000 cells estimated. The first synthesis at LANES = 2, the
       smallest count the accepted range allows, gave 62,246 cells, and the
       third result buffer and the admission logic bring it to about 64,600

Throughput follows from the frame. Each lane takes one element per frame, so
two lanes carry 2/8 x 1,105.92 = 276.5 M elements/s and three carry 414.7 M
elements/s. Three aggregated 100 MHz carriers at 30 kHz need 275.2 M
elements/s, so two lanes leave 0.5% and no bubble per bundle is allowed.

Arithmetic
----------

All values are two's complement unless marked unsigned. ``floor(x / 2^k)`` is
an arithmetic right shift. ``rha(x / 2^k)`` rounds half away from zero:
``floor((x + 2^(k-1)) / 2^k)`` for ``x >= 0`` and
``-floor((-x + 2^(k-1)) / 2^k)`` for ``x < 0``.

Input formats
~~~~~~~~~~~~~

* Sample of antenna ``a`` (0 to 3): ``smp_data[24a+11:24a]`` is I and
  ``smp_data[24a+23:24a+12]`` is Q, 12 bits each. One LSB is one sample unit.
* Channel entry ``H[a][l]`` for antenna ``a`` and layer ``l``: entry index
  ``k = 4a + l``, I in ``chn_data[24k+11:24k]`` and Q in
  ``chn_data[24k+23:24k+12]``, 12 bits each, in sample units.
* LLR ``b`` (0 to 7) of layer ``l`` (0 to 3): ``llr_data[48l+6b+5:48l+6b]``,
  6 bits, LSB 0.5, positive for bit value 0. Bits beyond the modulation order
  are ignored.
* Modulation of layer ``l``: ``llr_mod[2l+1:2l]``; 0 QPSK, 1 16-QAM,
  2 64-QAM, 3 256-QAM.

Soft bits
~~~~~~~~~

Each LLR ``L`` maps through a 64-entry table to a soft bit ``t``, the mean of
``1 - 2b`` in units of 1/128:

``T(L) = sign(L) x min(127, rha(128 x tanh(|L| / 4)))``

.. list-table:: Table magnitudes, ``T(L)`` for ``|L|`` = 0 to 12 (127 from 11 up)
   :header-rows: 1

   * - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - 0
     - 31
     - 59
     - 81
     - 97
     - 109
     - 116
     - 120
     - 123
     - 125
     - 126
     - 127
     - 127

``L = -32`` gives -127.

Soft symbols
~~~~~~~~~~~~

The 38.211 Gray mappings (section 5.1) give each axis a sign bit and nested
amplitude bits. The I axis of a layer takes the even bits ``b0, b2, b4, b6``
and the Q axis the odd bits ``b1, b3, b5, b7``. With soft bits
``t0, t2, ...`` of one axis, we form its first moment ``m`` and second moment
``M``, both scaled by 128, from the innermost amplitude bit outwards.

Start with ``m = 128`` and ``M = 128``. Then for each step ``(c, t)`` in order:

``m' = 128c - floor(t x m / 2^7)``

``M' = 128c^2 - floor(2c x t x m / 2^7) + M``

where both use the old ``m``. The steps are:

.. list-table::
   :header-rows: 1

   * - Modulation
     - Steps, in order
     - N
   * - QPSK
     - none
     - 2
   * - 16-QAM
     - (2, t2)
     - 10
   * - 64-QAM
     - (2, t4), (4, t2)
     - 42
   * - 256-QAM
     - (2, t6), (4, t4), (8, t2)
     - 170

The axis mean amplitude is ``A = floor(t0 x m / 2^7)`` and the axis variance
``V = max(0, M - floor(A^2 / 2^7))``, both scaled by 128 and not yet
normalized. The stored values are:

* mean I and mean Q: ``floor((A x Km + 2^11) / 2^12)``, 12 bits, 1.0 = 1024,
  with ``Km`` = 23170, 10362, 5056, 2513 for N = 2, 10, 42, 170;
* layer variance: ``min(255, floor(((VI + VQ) x Kv + 2^15) / 2^16))``,
  8 bits unsigned, 1.0 = 128, with ``Kv`` = 32768, 6554, 1560, 386.

With no information (every LLR 0) the mean is 0 and the variance 128 for
every modulation. On 256-QAM with every soft bit at 127 (the point 5 + 5j)
the mean I is 391, and with ``t0`` at 127 and ``t2``, ``t4``, ``t6`` at -127
(the outer point 15) it is 1163.

The soft-symbol word of an element is 128 bits, 32 per layer:
layer ``l`` holds mean I in ``[32l+11:32l]``, mean Q in ``[32l+23:32l+12]``
and variance in ``[32l+31:32l+24]``.

Residuals
~~~~~~~~~

For antenna ``a``, with ``s_l`` the complex mean of layer ``l``:

``D = y_a x 2^10 - sum over l of H[a][l] x s_l``

computed exactly per component (complex products, 28 bits are enough). The
residual is ``r_a = sat14(rha(D / 2^9))`` per component, where ``sat14``
clamps to -8192 and 8191. One residual LSB is half a sample unit.

Weight
~~~~~~

The variance sum ``S`` is the sum of the four layers' variances (10 bits,
unsigned). The weight index is ``q = min(31, floor(S / 16))``. The weight
``w`` is entry ``q`` of the 32-entry weight table, 8 bits unsigned, 1.0 = 128.
After reset entry ``i`` holds ``128 - 4i``.

Terms
~~~~~

The element contributes 18 values to its bundle, the slots below. For
``i < j``, with ``r = x + jy``:

* diagonal ``P_ii = x_i^2 + y_i^2``;
* real part ``Re P_ij = x_i x_j + y_i y_j``;
* imaginary part ``Im P_ij = y_i x_j - x_i y_j`` (``P_ij = r_i conj(r_j)``).

Each of the 16 products is weighted and rounded to 30 bits:
``rha(P x w / 2^7)``. Slot 16 takes ``w`` itself and slot 17 takes 1.

.. list-table:: Slots
   :header-rows: 1

   * - Slot
     - Term
   * - 0 to 3
     - ``P_00``, ``P_11``, ``P_22``, ``P_33``
   * - 4, 5
     - ``Re P_01``, ``Im P_01``
   * - 6, 7
     - ``Re P_02``, ``Im P_02``
   * - 8, 9
     - ``Re P_03``, ``Im P_03``
   * - 10, 11
     - ``Re P_12``, ``Im P_12``
   * - 12, 13
     - ``Re P_13``, ``Im P_13``
   * - 14, 15
     - ``Re P_23``, ``Im P_23``
   * - 16
     - weight sum
   * - 17
     - element count

The result of a bundle is, for each slot, the sum of its elements' values in
40-bit two's complement. A bundle of 128 elements stays below 2^35 in every
slot, so the sums never wrap.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - ingress
     - ``ingress``
     - skid buffers, admission, result-buffer reservation, bundle tracking
       and ``_last`` checks, SRAM write requests
   * - soft-symbol mapper
     - ``soft_mapper``
     - tanh table and soft symbols, one LLR beat per cycle, fixed latency
   * - bundle buffer
     - ``bundle_buffer``
     - six SRAM wrappers, two bundle slots, port arbitration, lane load
   * - issue
     - ``issue_ctrl``
     - frame counter, element issue, idle status
   * - regeneration lane
     - ``regen_lane`` x LANES
     - capture registers, 16 complex products per frame, residuals
   * - term stage
     - ``term_stage`` x LANES
     - weight lookup, 16 products per frame, weighting, lane alignment
   * - weight table
     - ``weight_table``
     - 32 entries in the core domain
   * - accumulator
     - ``cov_accum``
     - 18 sums, close and restart at bundle boundaries
   * - result
     - ``result_out``
     - three result buffers, 6 beats of 128 bits per bundle
   * - registers
     - ``ahb_regs``
     - AHB-Lite slave on hclk, handshake to the core
   * - wrappers
     - ``sram_256x128``, ``sram_256x64``, ``sram_256x32``, ``clock_gate``,
       ``sync_2ff``, ``reset_sync``
     - every macro, clock gate and synchronizer

Bundle buffer
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Macro
     - Count
     - Word
   * - channel
     - fakeram_256x128
     - 3
     - ``chn_data[128j+127:128j]`` in macro ``j``
   * - soft symbols
     - fakeram_256x128
     - 1
     - the soft-symbol word
   * - samples
     - fakeram_256x64, fakeram7_256x32
     - 1 each
     - ``smp_data[63:0]``, ``smp_data[95:64]``

The address is ``{slot, element}``: one bit of slot and seven of element
index. Each SRAM operation is held in registers during one cycle (the
operation's cycle) and is executed by the macro at the edge that ends it. Read
data appears 218 ps after that edge and is captured in the lane's registers at
the next edge. The kit's typical views are derated by 10%.

The frame counter runs freely from reset. In frame phase ``i`` for ``i <
LANES`` every SRAM is reserved for the read of lane ``i``, whether or not an
element is issued to it. The other phases (``LANES`` to 7) are write phases. A
stream writes only in a write phase, so reads never wait and the lanes never
stall. Each stream owns its own SRAMs, so the three streams never compete.
With two lanes, six write cycles per frame serve an average of two writes.

We write our own simulation model of each macro (same module name and ports),
because the kit's model ORs each write into the stored word. Ours overwrites
the word, drives X on ``rd_out`` after a cycle with ``ce_in`` low, and
corrupts the whole array on an X address or write enable while ``ce_in`` is
high. Addresses, write enables and chip enables come from reset registers,
and ``ce_in`` is low in idle cycles.

Ingress
~~~~~~~

Each input stream enters a two-entry skid buffer whose ready output comes
straight from a register. The ingress admits a beat at the port only when its
element can be issued without a wait that the latency budget does not hold.
The rules are:

* Elements in flight. Each stream counts the beats in its skid buffer and the
  beats it has taken and written (or sent into the mapper) whose element has
  not been issued. A dropped beat leaves the count when it is taken, and the
  beats of a bundle beyond its length leave it when the bundle closes and its
  slot is cleared. A stream that does not complete elements is ahead (next
  rule) and runs freely within the result-buffer rule below. That is how
  samples and channel estimates can arrive well before the LLRs. A stream
  that is not ahead holds at most ``2 x LANES`` counted beats.
* Ahead. Each port keeps its place in the element sequence: its bundle and
  the beats it has accepted in it. A port still inside a bundle that issue
  has closed stands at the start of the oldest open bundle. A stream is
  ahead when some other stream's place is behind its own, since its next
  beat then completes no element. The places are compared, not the counts,
  because the beats past a bundle's length stay in the counts until the
  bundle closes, and a stream that sent them would look ahead while the
  next bundle's elements wait for its beats.
* Bundle start. The first beat of a bundle on a stream that is not ahead
  also counts that stream's bundle ends that issue has not yet closed, so a
  stream with ``n`` such ends holds at most ``2 x LANES - n`` counted beats
  before the first beat of its next bundle.
* Result buffer. A bundle holds one of the three result buffers from the
  acceptance of its first beat on any stream until its sixth result beat
  leaves. A first beat that would start a bundle with no free buffer is not
  accepted.
* Registered ready. Each ready is set one cycle ahead from the state of the
  current cycle, the beat accepted in it, and the issue decided in it. An
  element that is ready in phase 6 is issued in phase 7, where no rule can
  hold it back, so it counts as issued one cycle early. Without this, the
  first beat of a bundle after an odd-length bundle comes one cycle late and
  a lane stays idle for a frame.

A beat leaves the skid buffer (is taken) when the rules below allow it:

* Bundle position. Each stream counts its bundle (``b``) and the element
  index inside it (``k``). ``_last`` or the 128th beat ends the stream's
  bundle. Beats after the 128th, up to and including the stream's own
  ``_last``, are taken and dropped.
* Slot ownership. Bundle ``b`` uses SRAM slot ``b mod 2``. A stream takes the
  first beat of bundle ``b`` only while ``b <= i + 1``, where ``i`` is the
  oldest bundle not yet fully issued. With three result buffers a stream that
  is ahead can hold beats of bundle ``i + 2``, which wait in its skid buffer.
  A stream that is not ahead never reaches bundle ``i + 2`` before bundle
  ``i`` closes, because the bundle-start rule counts both ends.
* Closed bundle. A beat of a bundle that issue has already closed is taken
  and dropped.
* Write phase. A sample or channel beat is taken only when its write will
  fall in a write phase. An LLR beat is taken only when the mapper's output
  write will fall in a write phase, since the mapper has a fixed latency and
  no stall.

An element is complete when its words are written in all six SRAMs, not when
its last beat is taken. Each stream keeps, per slot, the count of elements
written and whether its bundle ended there (and at which count, and whether
it ran past 128). A slot's state is cleared when issue closes its bundle. The
mapper's tag carries the bundle number modulo 4, so a soft-symbol word of a
bundle that closed while the word was in the mapper is dropped and cannot
land in the slot's next bundle.

The admission count bounds the complete elements that wait for issue, because
the smallest count among the streams is the number of elements whose beats
are all accepted and not yet issued. The ingress needs no separate pacing
rule.

Issue
~~~~~

Issue takes elements of the oldest unissued bundle in order. In frame phase
``i - 1`` (mod 8) it decides whether lane ``i`` reads an element in phase
``i``. Element ``k`` is ready when each stream has written more than ``k``
elements of that bundle. It is the bundle's last when a stream ended the
bundle with exactly ``k + 1`` elements. These rules hold:

* At most one element with the last flag is issued per frame, because the
  accumulator closes one bundle per cycle. A bundle shorter than LANES
  elements therefore leaves a lane idle.
* The bundle already holds a result buffer, so its last element never waits
  for one.
* The bundle's length ``L`` is its last element's index plus one. The bundle
  carries the error flag when any stream did not end it with exactly ``L``
  elements: it ended with more, has not ended yet, or ran past 128 beats.
  The error flag travels with the last element.

Every element carries a last flag and an error flag through the lane and term
stage as tags.

Regeneration lane
~~~~~~~~~~~~~~~~~

Lane ``i`` reads in phase ``i`` of a frame and captures the element in its
own registers. Over the next frame it forms the 16 complex products
``H[a][l] x s_l`` with two complex multipliers, antenna by antenna, two
layers per cycle. The H and ``s`` operands are selected into registers ahead
of the multipliers, so every stage holds at most one multiplier. Residual
``r_a`` is complete two cycles after ``r_(a-1)``.

Term stage
~~~~~~~~~~

The term stage starts with the element's first residual. Two term units each
form one real term per cycle (two products and an add), then weight and round
it. Terms are scheduled as soon as their residuals exist, and the schedule
repeats every 8 cycles, so a lane's consecutive elements never compete for a
unit. With ``t0`` the cycle in which ``r_0`` is available:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit 0
     - Unit 1
   * - t0 + 2
     - slot 0
     - slot 1
   * - t0 + 3
     - slot 4
     - slot 5
   * - t0 + 4
     - slot 2
     - slot 6
   * - t0 + 5
     - slot 7
     - slot 10
   * - t0 + 6
     - slot 11
     - slot 3
   * - t0 + 7
     - slot 8
     - slot 9
   * - t0 + 8
     - slot 12
     - slot 13
   * - t0 + 9
     - slot 14
     - slot 15

A third output carries slot 16 and then slot 17. Term stage ``i`` delays its
outputs by ``LANES - 1 - i`` cycles, so every lane's value for a slot reaches
the accumulator in the same cycle.

Accumulator
~~~~~~~~~~~

Each slot's accumulator sees one value from every lane in the same cycle once
a frame. Lanes hold elements in issue order, lane 0 first. When one of the
values carries the last flag (lane ``m``), the accumulator closes the bundle
and restarts the next in the same cycle:

* result = sum + the values of lanes 0 to ``m``, into the result buffer;
* sum = the values of lanes after ``m``.

Otherwise sum = sum + every lane's value. Idle lanes add zero. The loop is a
(LANES + 1)-input 40-bit add and a restart mux, timed as a single-cycle path
with no exception.

Result
~~~~~~

A result buffer is full when all 18 slots of its bundle have closed. Beats
leave in order, one per cycle while ``res_ready`` is high. The beat format is
in the interface specification.

Latency
~~~~~~~

Latency runs from the acceptance of a bundle's last input beat (the latest of
its three streams) to its first result beat, and is at most 40 cycles while
``res_ready`` is high. The last element's path splits at the issue decision.
From acceptance to the decision, with the LLR beat last and two lanes:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - skid buffer to the take
     - 1
   * - wait for a write phase (LLR beats are taken in phases 3 to 7 and 0)
     - 0 to 2
   * - mapper
     - 6
   * - soft-symbol write, seen by issue
     - 1
   * - wait for the lane's decision (phases 7 and 0)
     - 0 to 6
   * - total, since the two waits together never exceed 7
     - 8 to 15

A sample or channel beat is written one cycle after its take, so its path is
shorter. From the decision to the first result beat:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - SRAM read
     - 1
   * - SRAM output to the lane's capture registers
     - 1
   * - regeneration to residual 0
     - 6
   * - term schedule and weighting to the first close, with lane 0's
       alignment cycle
     - 5
   * - first close to beat 0, which leaves when the later beats can follow
       one per cycle
     - 5
   * - total, lane 0 (lane 1 has no alignment cycle, 17)
     - 18

A last element with nothing in front of it takes at most 33 cycles. Admission
limits what can stand in front of the last element: at most ``2 x LANES - 1``
elements, no bundle end that the first beat of a bundle would queue behind
while the count is full, and no wait for a result buffer. What remains is the
rule of one bundle end per frame. The worst case is two one-element bundles
sent back to back. The first is accepted in frame phase 0, waits 15 cycles
for its decision in phase 7 and issues in lane 0. The second, accepted one
cycle later, is ready for lane 1 in the same frame but must wait one frame
for its end:

``(15 + 8) + 18 - 1 = 40`` cycles.

The bound has no margin. It holds for two lanes. The rules at three lanes
are in section Three-lane derivative.

We checked the rules with a cycle-level model of the skid buffers, take
rules, issue and result port (``model/admission.py``). It runs bundles of 1,
2, 3, 5, 6, 127 and 128 elements back to back and mixed, with the LLR stream
up to 200 beats behind the others, in every frame phase, and 2,000 random
patterns of bundle sizes, stream rates and offsets. Its worst latency is 40
cycles. Bundles of 17 to 128 elements, of odd and even length, the workload's
mix (which holds bundles of 3 and 5) and the LLR-last mix are issued at 2
elements per frame, measured from element 64 to the last, with the LLRs on
time or late. With ``2 x LANES + 1`` places the model shows 43 cycles for a
burst of five elements, without the bundle-start rule 44 cycles for a
three-element bundle followed by a one-element bundle, and with two result
buffers the workload runs at 1.98 elements per frame. With ``--bench`` it
also runs the bench's sequences and clean bundles right behind mismatched
ones at every frame phase, where judging ahead from the counts instead of
the places gives 43 cycles (run 032).

Short bundles cost throughput, because each holds a result buffer for about
``4 L + 31`` cycles from its first beat (``L`` elements). Back to back,
one-element bundles run at one bundle per 10.6 cycles, two-element bundles
at one per 13.2 cycles and three-element bundles at 1.71 elements per frame
(run 031).
The testbench measures the latency of every bundle without backpressure in
every run.

Clocks, resets and crossings
----------------------------

clk drives everything except the AHB slave, which runs on hclk. About 7,000
flops are on clk and under 200 on hclk.

Resets
~~~~~~

* ``rst_n`` is asserted asynchronously. It enters the core through a
  ``reset_sync`` (two flops with asynchronous clear) followed by two flops with
  no reset, so both assertion and release reach the control registers as a
  timed synchronous reset. The core enters reset at the second clk edge after
  ``rst_n`` falls and leaves it at the fourth clk edge after ``rst_n`` rises.
  clk must run during reset.
* ``hresetn`` is released synchronously to hclk by the system, as AMBA
  specifies. The AHB slave takes it directly as a synchronous reset, so an
  access in the first hclk cycle after its release is served.
* Each domain receives the other domain's reset through a ``reset_sync`` and
  two more flops. That copy clears the handshake flops on its side, so the
  request and acknowledge toggles are equal after a reset of either domain,
  provided that both clocks run and, while ``hresetn`` is high, ``rst_n``
  stays low for at least four cycles of each clock. With hclk stopped or
  slow, the fabric side can clear its request toggle after the core side has
  left its handshake reset, and the core then executes the last register
  access again.
* Control registers take the synchronous reset, so they can be scan flops.
  Datapath registers have no reset and are qualified by valid tags.
* In ``test_mode`` the reset synchronizers are bypassed and the port reset
  drives the chain directly.

A reset of the core alone (``rst_n``) clears every stream, bundle, lane,
accumulator and result buffer, the status registers and the weight table,
which returns to its reset contents. Beats that were taken are lost, and the
senders must restart at the first beat of one bundle on all three streams.
The AHB slave answers any access to core registers with ERROR until the core
is out of reset as seen from hclk. A core access in flight when the core
enters reset ends with ERROR.

A reset of the fabric alone (``hresetn``) clears the AHB slave and the core
side of the handshake. The core keeps streaming. A weight write that was in
flight either takes effect whole or not at all.

Clock gates must stay open while any reset used behind them is asserted,
including the other domain's copy, because a flop behind a closed gate never
sees its synchronous reset.

Crossings
~~~~~~~~~

Register accesses cross from hclk to clk as held data with a toggle request
through a ``sync_2ff``, and the response crosses back the same way with a
toggle acknowledge. The held data is stable from before the request toggles
until the acknowledge returns. Each crossing is bounded in the SDC by
``set_max_delay -ignore_clock_latency`` of one core period, with a hold false
path.

The core decides a weight write when the request arrives. It writes the entry
only if no stream, skid buffer, slot, lane, term stage or accumulator holds
part of a bundle, and answers ERROR otherwise. The decision and the write
happen in the same cycle, so no bundle can use both old and new weights.

Clock gating
~~~~~~~~~~~~

One ``clock_gate`` per unit is placed near the clock entry: ingress, bundle
buffer interface, mapper, each lane, each term stage, accumulator, result,
weight table and AHB slave. Finer gates come from the register enables below
them. Every gate enable includes the reset of its domain and the other
domain's reset copy where the unit uses it. The AHB slave's gate opens on
``hsel`` with ``htrans[1]`` and stays open until its data phase and handshake
finish. The gates take ``scan_en`` on their test enable. At least 92% of
flops are gated, counted from the first synthesis.

Idle means the clock running, no bundle queued and AHB quiet. The SRAMs hold
``ce_in`` low when idle.

Test
----

Flops are swapped to SDFH scan flops after the floorplan and stitched by
location after the first global placement, into 16 chains balanced to within
one flop. The hclk flops head one chain, with a lockup latch (DLLx1) where the
chain passes to clk flops. In shift mode both clock pins carry the tester
clock, ``test_mode`` is 1 and ``scan_en`` is 1. Reset and CDC synchronizers
are the only flops with an asynchronous reset, and they are not scanned. No
chain ends on a synchronizer's first stage. The scan ports are declared in
the RTL with ``scan_out`` tied low.

ECO provisions
--------------

A fix after tape-out must be possible on metal and via layers alone. The
layout therefore carries spare cells spread over the core, and the ID
register holds a revision field that a metal change can set.

Spare cells
~~~~~~~~~~~

Spares come in identical groups. One group holds what a late fix of control
logic needs:

.. list-table::
   :header-rows: 1
   :widths: 20 10 36 34

   * - Cell
     - Count
     - Use
     - Vt
   * - INVx2
     - 2
     - inversion, a mux select
     - LVT
   * - NAND2x1
     - 2
     - a changed compare or term
     - LVT
   * - NOR2x1
     - 2
     - a changed compare or term
     - LVT
   * - AO21x1
     - 1
     - an added term in a status bit
     - LVT
   * - OA21x2
     - 1
     - a qualified enable
     - LVT
   * - AO22x1
     - 1
     - a 2:1 mux with one of the inverters on its select, since the kit
       has no mux cell
     - LVT
   * - XOR2x1
     - 1
     - a polarity or parity fix
     - LVT
   * - BUFx2
     - 1
     - a repeater of the port buffers' drive
     - LVT
   * - HB4xp67
     - 1
     - a hold fix, as hold repair uses it
     - RVT
   * - DFFHQNx1
     - 2
     - a pipeline stage or a sticky bit
     - LVT

The logic and the flops are LVT, the base Vt that the flow starts every
path in, so that a spare on a path timed at 904 ps has the delays of the
cells around it. The delay cell is the RVT cell that hold repair inserts.
The group's inputs are tied low through a tie cell of the group, and its
outputs are left open.

* Count: 1.0 to 2.0% of the layout's cells. About 70 groups of 14 give
  about 980 spares, 1.3 to 1.4% of some 72,000 to 74,000 cells, which leaves
  margin on both sides when repair moves the total.
* Pitch: every register lies within 20 um (Manhattan) of a group, so that a
  fix routes a short detour on M2 to M4. The groups start from a centred
  lattice (the points of a 14.5 um grid whose indices have an even sum, so
  that every place lies within 14.5 um of a point). Points inside an SRAM,
  its 2 um halo or a blockage are dropped, and where a register is then out
  of reach a group is added beside it. We aim at 15 um, which leaves 5 um for
  legalization and for the group's own extent.
* Placement: the groups are created after global placement and setup repair,
  each in two adjacent rows with its tie in the middle, and legalized with
  the logic. Every spare instance and net begins with ``spare_``, and a
  group's members are ``spare_gNN_KIND``.
* Protection: spare gates and their ties are dont_touch from their creation.
  Spare flops stay free until the clock tree is built, because the tree
  builder cannot take a dont_touch flop, and are dont_touch from then on.
  Repair and recovery leave every spare alone.
* Clock: spare flops are plain flops on clk, outside the scan chains. They
  hang on the gated clock of the nearest unit, below its unit gate, which is
  closed while the block is idle, so they cost only leakage then. A spare
  clock gate of their own in every group, enable tied low and test enable on
  ``scan_en``, was measured as well and cost 0.46 mW more when idle, because
  its clock pin and the tree to it never stop (integration notes, section
  ECO provisions). A change that uses a spare flop also decides whether it
  needs reset and scan, which a spare lacks.

A metal change uses a spare by cutting its input from the tie net, routing
the new connections to its pins and to the loads of its output on metal and
via layers, and leaving every cell, tie and well where it stands. Revision
0x02 uses spares in this way (section Revision 0x02).

Revision field
~~~~~~~~~~~~~~

ID bits 7:0 are the revision, 0x01 in release 1.2 and 0x02 in release 1.3.
Each bit is driven by a buffer of its own
(``u_regs.g_revision[k].u_bit.u_drive``) whose input is wired to a tie-high
or a tie-low cell beside it, both placed near the AHB slave. A metal
revision moves the input of each changed bit to the other tie, as revision
0x02 does for bits 0 and 1. Bits 31:8 are a constant of the read logic.

Revision 0x02
-------------

Revision 0x02 is release 1.3. Up to commit 6964365 it was a change of the
1.2 layout on metal and via layers alone. With the admission mend of run 032
it is laid out anew from the patched RTL with the flow, outline and pins of
1.2. Firmware reads ``BUNDLES`` once per frame and needs a count per
frame without resetting the core. From revision 0x02 a word write of any
value to ``BUNDLES`` therefore sets the count to 0 and answers OKAY. Reads
and every other register are unchanged, and REVISION reads 0x02. In revision
0x01 the same write answers OKAY and changes nothing.

The RTL of revision 0x02 is a patch applied to a copy of the 1.2 RTL. The
metal-only change described below, which started from the 1.2 final
database, connected spare cells, moved two revision bits to their other ties
and routed the changed nets alone, is the worked ECO of the 1.2 layout of
6964365, and its scripts run at that commit. It remains the model for a
metal change of the present layouts, whose spares and revision ties are
placed the same way.

Clear
~~~~~

The clear is decoded on the core side of the register handshake, where the
clear of ``STATUS[0]`` is decoded and in the same way:

``bundles_clear = arrived && request_write && request_kind == BUNDLES``

``arrived`` is high for one clk cycle when the synchronized request toggle
differs from the one last acknowledged, and low while the core reset
(``rst``), the core's copy of the fabric reset (``fabric_reset``) or the
handshake's own reset stage (``handshake_reset_c``) is high:

``arrived = request_sync != acknowledge && !(rst || fabric_reset) && !handshake_reset_c``

Every term is a clk flop, and ``request_kind`` and ``request_write`` change
only at a launch, which waits for the acknowledge, so the decode changes only
on clk edges. Byte and halfword writes to ``BUNDLES`` answer ERROR on hclk, as
for every core register, and never cross. ``request_kind``
(``BUNDLES`` is 1, ``STATUS`` 0 and ``WEIGHT`` 2) and ``request_write`` are
held on hclk from the request toggle until the acknowledge returns.
``request_data`` does not enter the decode, so any value clears. The write is
answered after the acknowledge returns, like any other core write.

At the end of the clear's cycle the counter takes 0. A bundle that closes in
the same cycle is not counted, so the count reads 0 afterwards, and that
bundle is taken as closed before the clear. The core reset keeps its priority.
It sets the count to 0 in every state, and no clear is decoded while it holds
the handshake.

The counter's flops (``u_result.bundles[15:0]``) are clocked below the result
unit's clock gate ``u_result_gate``, which is closed while the block is idle.
The clear therefore also enters the unit's activity output, which opens the
gate, so that the enable becomes ``rst | result_active | bundles_clear`` with
``result_active`` as in 1.2, and the gate passes one edge for the clear in
every state of the core. ``result_active`` has no load other than this gate.
While the unit is idle its other registers keep their values on that edge:
with no close, no closed slot, no result valid and no error pending, the fill
age takes 0, which it already holds, the buffers' slots and error flags take
their own values, and nothing is sent.

We chose the clear to win over a bundle close in the same cycle because the
spare cells build that outcome from two-input ANDs alone. Each bit's new next
state is its old next state ANDed with the inverted clear, so every bit takes
the same shared signal and the ANDs fit the AO21x1, OA21x2 and AO22x1 of six
groups. For the bundle to count, bit 0 would instead have to take the close
condition in place of its old next state, which needs a 2:1 mux (AO22x1 and an
inverter) and a connection into the counter's own enable logic. Each outcome
reads back as a close one cycle away from the clear would, so the ports cannot
show which one the layout implements. The rule rests on equivalence with the
patched RTL, which states it.

Changed registers and nets
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Register or net
     - Revision 0x01
     - Revision 0x02
   * - ``u_regs`` core side
     - no decode of a ``BUNDLES`` write
     - ``bundles_clear`` from ``arrived``, ``request_write`` and
       ``request_kind``
   * - ``u_result.bundles[15:0]``, next state
     - 0 in reset, ``bundles + 1`` when a bundle closes, else held
     - 0 in reset or on a clear, else as in 0x01
   * - ``u_result_gate``, enable
     - ``rst | result_active``
     - ``rst | result_active | bundles_clear``
   * - REVISION
     - 0x01, bit 0 on its tie-high
     - 0x02, bit 1 on its tie-high

REVISION bits 2 to 7 and ID bits 31:8 do not change.

Patch in spare cells
~~~~~~~~~~~~~~~~~~~~

The patch uses 27 spares of seven groups and moves inputs of 17 existing cells
and of the two revision buffers. No cell is added, removed, moved or resized,
fill and taps stay, and only M1 to M5 and V1 to V4 may change. Every input of
a used spare that its function leaves free stays on its group's tie net
(``spare_gNN_low``). With those inputs low, AO21x1, OA21x2 and AO22x1 each
serve as a two-input AND. The SDFH flops give only QN, so an inverted field
comes straight from its flop. New nets begin with ``eco_``.

.. list-table:: Spares used
   :header-rows: 1
   :widths: 22 8 24 28 18

   * - Spares
     - Group
     - Function
     - Inputs
     - Drives
   * - ``nand0`` (NAND2x1)
     - 61
     - a request pending, low
     - request toggle differs from the acknowledge, handshake out of reset
       (``handshake_reset_c``, QN)
     - ``eco_pending_n``
   * - ``nand0`` (NAND2x1)
     - 52
     - ``request_kind[0]`` outside the fabric reset, low
     - ``request_kind[0]``, fabric out of reset (``fabric_reset``, QN)
     - ``eco_kind0_n``
   * - ``nor0`` (NOR2x1)
     - 52
     - a write of kind 0 or 1
     - ``request_write`` (QN), ``request_kind[1]``
     - ``eco_write_low``
   * - ``nor1`` (NOR2x1)
     - 52
     - a pending request of kind 1 or 3
     - ``eco_pending_n``, ``eco_kind0_n``
     - ``eco_pending_kind0``
   * - ``nand1`` (NAND2x1)
     - 52
     - the clear, low
     - ``eco_pending_kind0``, ``eco_write_low``
     - ``eco_clear_n``
   * - ``buf`` (BUFx2)
     - 52
     - repeater to the result gate
     - ``eco_clear_n``
     - ``eco_clear_n_gate``
   * - ``buf`` (BUFx2)
     - 47
     - repeater to counter bits 0 to 7
     - ``eco_clear_n``
     - ``eco_clear_n_low``
   * - ``buf`` (BUFx2)
     - 57
     - repeater to counter bits 8 to 15
     - ``eco_clear_n``
     - ``eco_clear_n_high``
   * - ``ao21`` (AO21x1)
     - 19
     - AND, gate enable
     - input A of the enable's AND5 in 1.2, ``eco_clear_n_gate``
     - ``eco_result_enable_a``
   * - ``ao21``, ``mux``
     - 52
     - AND, hold terms of bits 0 and 1
     - ``bundles[0]``, ``bundles[1]``, each with ``eco_clear_n_low``
     - ``eco_bundles_hold0``, ``eco_bundles_hold1``
   * - ``oa21`` (OA21x2)
     - 52
     - AND, step term of bit 0
     - ``bundles[0]`` (QN), ``eco_clear_n_low``
     - ``eco_bundles_step0``
   * - ``ao21``, ``oa21``, ``mux``
     - 47
     - AND, hold terms of bits 2 to 4
     - ``bundles[2]`` to ``bundles[4]``, each with ``eco_clear_n_low``
     - ``eco_bundles_hold2`` to ``eco_bundles_hold4``
   * - ``ao21``, ``oa21``, ``mux``
     - 43
     - AND, hold terms of bits 5 to 7
     - ``bundles[5]`` to ``bundles[7]``, each with ``eco_clear_n_low``
     - ``eco_bundles_hold5`` to ``eco_bundles_hold7``
   * - ``ao21``, ``mux``
     - 57
     - AND, hold terms of bits 8 and 9
     - ``bundles[8]``, ``bundles[9]``, each with ``eco_clear_n_high``
     - ``eco_bundles_hold8``, ``eco_bundles_hold9``
   * - ``oa21`` (OA21x2)
     - 57
     - AND, step term of bit 15
     - input A1 of bit 15's AO32 in 1.2, ``eco_clear_n_high``
     - ``eco_bundles_step15``
   * - ``ao21``, ``oa21``, ``mux``
     - 61
     - AND, hold terms of bits 10 to 12
     - ``bundles[10]`` to ``bundles[12]``, each with ``eco_clear_n_high``
     - ``eco_bundles_hold10`` to ``eco_bundles_hold12``
   * - ``ao21``, ``oa21``, ``mux``
     - 68
     - AND, hold terms of bits 13 to 15
     - ``bundles[13]`` to ``bundles[15]``, each with ``eco_clear_n_high``
     - ``eco_bundles_hold13`` to ``eco_bundles_hold15``

The decode gives ``eco_clear_n`` low for a pending write of kind 1 while the
handshake and the fabric reset copy are out of reset. It leaves out the core
reset itself, which already sets every counter bit's next state to 0 and
opens the gate, so it agrees with the RTL's clear at every register.

Besides the spares, the patch moves inputs of existing cells:

.. list-table:: Inputs moved on existing cells
   :header-rows: 1
   :widths: 40 10 25 25

   * - Cell
     - Pin
     - Revision 0x01
     - Revision 0x02
   * - AND5x1 of the result gate's enable (``_107170_``), which drives the
       NAND2 in front of ``u_result_gate``
     - A
     - ``_043476_``
     - ``eco_result_enable_a``
   * - AO32x1 that drives the D pin of ``bundles[k]``, every bit
     - B1
     - ``bundles[k]``
     - ``eco_bundles_holdK``
   * - the same, bits 1 to 14
     - A3
     - the net of A2
     - ``eco_clear_n_low`` (bits 1 to 7) or ``eco_clear_n_high``
   * - the same, bit 0
     - A3
     - ``bundles[0]`` (QN)
     - ``eco_bundles_step0``
   * - the same, bit 15
     - A1
     - ``_040852_``
     - ``eco_bundles_step15``
   * - ``u_regs.g_revision[0].u_bit.u_drive``
     - A
     - ``u_tie_hi``
     - ``u_tie_lo``
   * - ``u_regs.g_revision[1].u_bit.u_drive``
     - A
     - ``u_tie_lo``
     - ``u_tie_hi``

Each counter bit's AO32x1 steps the count in its A term and holds it in its
B term. With the hold term's B1 and one input of the step term ANDed with
``eco_clear_n``, both terms are low during a clear, so the bit's next state
is its old next state ANDed with ``eco_clear_n``. In bits 1 to 14 the step
term's A3 repeated A2 and takes ``eco_clear_n`` directly. Bits 0 and 15 have
no repeated input and take a second spare. The enable's AND5 output low
makes the NAND2's output, the gate enable, high, so ANDing one AND5 input
with ``eco_clear_n`` ORs the clear into the enable.

The ECO netlist must be equivalent to the patched RTL and to its synthesis,
as sign-off's equivalence checks judge it, and the project's own equivalence
check must prove it against the patched RTL. Synthesis is not incremental,
so the patched RTL is synthesized with the operator choices of the 1.2
synthesis: its multipliers and adders are then built as in 1.2, and the ECO
netlist, which keeps them, can be proved against it.

Timing and crossings
~~~~~~~~~~~~~~~~~~~~

The patch adds paths of three kinds, and the SDC does not change.

* Request fields on hclk. ``request_write`` and ``request_kind`` now reach
  the D pins of the 16 counter flops and the enable of ``u_result_gate``, as
  they already reach the weight table's entries and its gate. These paths
  cross the register handshake and fall under its existing
  ``set_max_delay -ignore_clock_latency`` of one core period from hclk to
  clk, with its hold false path. The fields and the request toggle leave on
  the same hclk edge, and the clear is captured two clk edges after the
  first synchronizer stage takes the toggle. Fields that settle within one
  core period of their launch are therefore in place a period before they
  are used. They change only at the next launch, which waits for the
  acknowledge that the clear's own edge sets, so they need no hold check.
* ``arrived`` on clk. It starts at the request synchronizer's second stage,
  the acknowledge flop, the handshake reset flop and the fabric reset stage,
  and now reaches the same D pins and the gate enable as single-cycle paths
  at 904 ps. The gate checks its enable at its own clock pin, which the
  clock reaches before the flops below the gate, but the decode starts at
  flop outputs and leaves the core reset out, so the enable has 340 ps of
  setup at SS (run 019). The enable's other inputs keep their paths, except
  the one that now passes group 19.
* Counter loops. The hold term of every bit and the step terms of bits 0
  and 15 now pass a spare and the detour to its group.

Hold of the new clk paths is checked at FF in func and shift. The counter
loops only gain delay. No cell can be added, so a hold miss on a path from
the handshake flops is mended only with a group's HB4xp67 in series or with
a spare farther away.

The pending request enters the decode on the same NOR as ``request_kind[0]``.
While no request is pending that NOR is low and ``eco_clear_n`` high whatever
the fields do, so a change of the fields between requests cannot reach the
gate's latch. The crossing check must take the new endpoints as held data
qualified by the request synchronizer, under the entry that already names the
request fields or a new one with its reason.

``rst`` stays in the gate enable and in the counter's old next state, so the
core reset clears the count in every state. The gate's test enable stays on
``scan_en``, and the patch changes only the D side of each counter flop,
behind which the scan flop's own mux selects SI in shift, so the shift paths
do not change.

Scan capture
~~~~~~~~~~~~

With ``scan_en`` low in shift mode both clocks carry the tester clock, and
the hold of paths between them is cut as in func. The clear now brings
hclk-launched data to the counter flops and to the result gate's enable, so
in capture the counter flops and every flop behind the result gate can take
a wrong value. The pattern generator must mask them. The ECO therefore has a
capture mask list of its own, written by the same script from the ECO's
sign-off timing, which grows by the counter flops, the result gate and the
flops behind it. The committed list of 1.2 stays as it is. Every register
whose next state the patch changes must be in the ECO's list. ID read data
bits 0 and 1, which the revision bits reach, are in 1.2's list already,
because they also capture the response data launched on clk.

Targets of 1.3
~~~~~~~~~~~~~~

Each figure is measured by the same committed scripts on 1.2 and on 1.3.
The rows on base layers, masks, rerouted nets and spares in use held the
metal-only change up to commit 6964365. The new layout of run 032 is not
held to them, and the other rows stand.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Figure
     - Target of 1.3
     - Measured by
   * - Base layers
     - the start database matches the committed digest of the 1.2 final
       database, and cells added, removed, resized and moved are all 0
     - the ECO stage, sign-off frozen (base_layers, placement, clock_tree)
   * - Masks
     - V5 and above unchanged, and the run record lists which of M1 to M5
       and V1 to V4 changed
     - sign-off frozen (layers)
   * - Nets rerouted
     - the nets that the patch changes, and no other
     - sign-off ``nets_rerouted`` against the patch's net list
   * - Spares
     - every used spare named with the net it serves, and every unused one
       tied, open and dont_touch
     - layout account
   * - Setup at SS in func
     - at least +5 ps, with the worst new path's slack reported, the gate
       enable of ``u_result_gate`` among them
     - sign-off slack
   * - Hold at FF in func and shift
     - at least +5 ps, with the worst new path's slack reported
     - sign-off slack
   * - Standard-cell power at full load, TT, mean of three seeds
     - at most 31.77 mW (1.2's 31.61 mW of run 018 plus 0.5%)
     - own power check
   * - Idle standard-cell power
     - at most 0.443 mW (the limit of 1.2), and within 15% of full load
     - own power check
   * - REVISION, ID
     - 0x02 and 0x4E43_4502
     - testbench on the ECO netlist, layout account

Every other target of 1.2 stays and must pass on 1.2 and on 1.3.

Speed grade 1,228.8 MHz
-----------------------

Release 2.0 is a second layout of revision 0x02 for modems whose core clock
runs at ten times the 122.88 Msps sample rate, 1,228.8 MHz (813.8 ps at SS,
0.63 V, 100 C). Two lanes then carry 2/8 x 1,228.8 = 307.2 M elements/s. It
is a drop-in for the 1,105.92 MHz part: the outline, every pin in its box,
the ports, both modes, the 16 scan chains at 100 MHz, the fabric clock and
every port budget in nanoseconds stay as in 1.2, and so do the function of
revision 0x02 and its ID, 0x4E43_4502 (REVISION reads 0x02; software and the
test program tell 2.0 from 1.3 by the chip's own part identity), ``LANES``, the six SRAMs, the latency bound of 40
cycles and the result unit's schedule (beat 0 five cycles after a bundle's
first close, its closes within seven cycles). The uncertainties (27 ps setup,
8 ps hold) and the 5% OCV derate are those of 1.2. The SRAMs' power for IR
drop scales with the clock, to 5.56 mW for a 256x128 macro and 3.34 mW for a
smaller one.

Sources
~~~~~~~

The grade's RTL is the RTL of revision 0x02 (the 1.2 sources with the patch
of 1.3) with a patch of its own applied on top, in a copy under the build
folder. The bench is the locked bench with the patch of 1.3, and its runs
take ``+period_ns=0.8138``, so that throughput and latency are measured at
the grade's clock. The constraints are those of 1.2 with the functional core
period set to 813.8 ps before they are read. 1.2 and 1.3 are built from
their own sources, which the grade's patch does not touch.

Synthesis
~~~~~~~~~

The first trial (run 023) synthesized the 1.3 RTL at 813.8 ps with the
settings of 1.2 and placed it on the 1.2 floorplan: 726 endpoints of clk
failed at placement, down to -77.5 ps, in every unit of the datapath. On
those paths the full adder cell ``FAx1`` took 40 to 140 ps a stage. Without
it the adders are built from simple cells and majority gates, and with the
synthesis's higher effort, which also builds at the default effort and
keeps the better netlist, the same placement had 45 failing endpoints with
the worst at -17 ps. The grade keeps both settings. A higher effort still
gave the same period, a goal of speed and a free period under a trade-off
gave worse placements, 40 ps more setup uncertainty in synthesis alone gave
-43 ps, and the functional constraints in place of the common ones gave
-19.6 ps at global route against -12.7.

The admission mend (section Ingress) reaches the grade as a netlist ECO of
that synthesis (run 033). Every new synthesis of the mended RTL drew the term
stages, the result unit and the accumulator anew, missed 813.8 ps by 10 to
21 ps after layout and grew by 130 to 300 um2. The grade's netlist is
therefore release 2.0's synthesis, rebuilt from the sources with the mend
taken back and held to that netlist's hash, with the data cones of the three
ready registers and the 24 ``port_index`` registers taken from a synthesis
of the mended sources (``scripts/netlist_splice.py``, ``grade.mk``). That
synthesis builds the operators as release 2.0 did, and its constraints hold
the stream ports' and ``res_ready``'s paths to the ready registers to the
period less 40 ps, the lead of those registers' clock over the registers'
mean arrival after the tree (``constraints/eco_1229.sdc``). The layout then
runs on the spliced netlist as on any synthesis.

RTL changes
~~~~~~~~~~~

No pipeline cycle moves: every register that the grade adds computes, one
cycle ahead, a value that 1.3 forms from other registers in the cycle that
uses it. The latency table above and the admission rules therefore hold as
they are, and the admission cycle model was not run again.

* **Ingress gate.** In 1.3 the ingress unit's activity, which opens
  ``u_ingress_gate``, holds ``credit_return = res_valid && res_ready &&
  res_last``. ``res_ready`` is an input with 450 ps of its budget spent
  outside, and the gate's own clock arrives about 200 ps before the
  registers' mean, from which the budget counts: at 813.8 ps the enable
  missed by 84 ps after the tree. The activity now holds ``res_valid_q &&
  res_last``, both registers of the result unit. It is high whenever
  ``credit_return`` is, so the gate passes every edge that 1.3 passes and a
  few more while a last beat waits for ``res_ready``. On those edges the
  ingress registers keep their values: the free-buffer count moves only on
  ``credit_return``.
* **Accumulator masks.** The lane masks (``current``, ``next``,
  ``closing``) and the slot hits, which the accumulator formed from the term
  stages' tags in front of its 40-bit adders, are registered a cycle ahead
  from the tags that the term stages will present in the next cycle
  (``term_valid_next``, ``term_slot_next``, ``term_last_next``, each 0
  under ``rst``). The accumulator's clock gate also opens in the cycle before
  any tag is valid: its enable is ``rst | (|term_valid) |
  (|term_valid_next)``. In a cycle after one with no tag valid and no tag
  coming, the registered masks hold the all-zero masks of that cycle, so
  every edge that reaches the sums finds the masks of the tags in hand.
  Assertions in the accumulator compare the registered masks and hits with
  those of the tags in every cycle of every bench run.
* **Term operands.** Each term unit picked ``xi``, ``yi``, ``xj`` and ``yj``
  from the held and arriving residuals by one-hot selects and then chose the
  left operands and the correction by the Re/Im flag, which made four to six
  levels of logic in front of each multiplier. The row select is now
  registered apart for Re and Im terms (``row_re``, ``row_im``) and the
  correction has its own column select (``column_im``), so each operand is one
  level of AND-OR with Im's sign folded in: for Im, ``~xi`` is picked from the
  complemented residuals. That holds because the row select is one-hot in
  every cycle in which the unit is active: ``row_re``, ``row_im`` and
  ``column_im`` are registered from the decode of the one-hot phase register
  (residual 0 comes at most once a frame), so exactly one of the eight
  schedule rows is selected while the unit is active and none while it is
  idle, and ``column_im`` is the column select on an Im term and zero on a Re
  term. Assertions check that ``row_re | row_im`` and the column select are
  one-hot while the unit is active.
* **Channels.** The masks and hits are formed for each of the three term
  channels apart, as in 1.3, so the weight and count channel (slots 16 and
  17, in phases 3 and 4) closes and restarts on its own tags.

Clock tree and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~

The outline, pins, SRAM columns, halos and power grid are those of 1.2. The
unit clock gates stand under the clock port as in 1.2, but for
``u_ingress_gate``, whose enable holds the three port valids: it stands by
its enable's driver, which shortens that wire by some 40 um and delays its
own clock, and it takes the SLVT gate, whose enable setup at SS is about
9 ps shorter than the LVT gate's, itself 16 ps shorter than the RVT gate's
(runs 023 and 033). After the tree the three ready registers are clocked one
buffer after their leaf (``flow/post_cts_grade.tcl``), as at three lanes. A
bound on the tree's skew (25 ps) gave -23.7 ps after the tree against -13.2
without, and a budget of useful skew or of latency for late inputs changed
nothing, so the tree is otherwise built as in 1.2. The repairs close every
end within reach when the worst end stays behind, the ECO stage repairs
setup up to 8 ps and Vt recovery keeps 9 ps: the paths from ``res_ready``
read 2.2 ps less after the final extraction than in those stages, since
their port budgets follow the mean clock arrival anew (run 033).

Timing budget at 813.8 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

813.8 ps less 27 ps of uncertainty, 73 ps of scan-flop clock-to-output and
25 ps of setup, with the 5% late derate on the data path and about 12 ps of
derate on the unshared clock path, leaves about 644 ps of logic per stage,
against 730 ps at 904 ps, and stages with a long wire get about 614 ps. The
mapper's five dependent multiplies therefore no longer fit the 730 ps that
section Mapper names; its six stages were kept, and the layout's slack shows
whether they fit 644 ps. The port budgets keep their nanoseconds, so a path
from an input with 450 ps spent outside has about 285 ps left.

Targets of 2.0
~~~~~~~~~~~~~~

Each figure is measured by the same committed scripts on 1.3 and on 2.0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target of 2.0
   * - Sign-off
     - SIGNOFF PASS of ``matlock_nce_1229``, every check and locked goal,
       both modes, three corners
   * - Setup at SS in func
     - at least +5 ps at 813.8 ps
   * - Hold at FF in func and shift
     - at least +5 ps
   * - Throughput, workload and every full-rate run
     - at least 307 elements/us
   * - Latency, every bundle without backpressure
     - at most 40 cycles
   * - SLVT share of the layout's cells
     - at most 25%
   * - Standard-cell area
     - at most 11,370 um2 (1.2 plus 10%)
   * - Standard-cell power at full load, TT, mean of three seeds
     - at most 38.6 mW (1.3's energy per element plus 10%, at 307.2 M
       elements/s)
   * - Idle standard-cell power
     - at most 0.55 mW, and within 15% of full load
   * - Clock-gated flops
     - at least 92%
   * - Static IR drop, each rail
     - at most 3%
   * - Spare cells
     - 1% to 2% of the layout's cells, every register within 20 um
   * - Outline and pins
     - 152.80 x 190.50 um and every pin in its 1.2 box; the LEF abstract's
       outline and pins equal to 1.2's
   * - Timing model at SS, clk minimum period
     - at most 813.8 ps

Every check of 1.2 and 1.3 still passes on them.

Three-lane derivative
---------------------

Release 3.0 is the block at ``LANES = 3`` for a four-carrier modem: four
aggregated 100 MHz carriers at 30 kHz need 366.9 M elements/s, and three
lanes carry 3/8 x 1,105.92 = 414.7 M elements/s at 904 ps. It is a new hard
macro with its own outline, pins, views, scan chains and capture mask list.
The function is that of revision 0x02 with its ID, 0x4E43_4502, and CONFIG
reads 3. The core clock, the fabric clock, the uncertainties, the 5% OCV
derate, both modes, the 16 scan chains at 100 MHz, the ports and every port
budget are those of 1.2. So are the six SRAMs, 256 deep with two bundle
slots, the latency bound of 40 cycles, the result unit's schedule (beat 0
five cycles after a bundle's first close, its closes within seven cycles)
and the tape-out provisions of 1.2: spares, the revision field, ``scan_en``
timed in shift, the capture mask list and the ECO stage. The SRAMs' power
for IR drop is 7.5 mW for a 256x128 macro and 4.5 mW for a smaller one,
since each is accessed six times a frame instead of four.

Sources
~~~~~~~

The derivative's RTL is the RTL of revision 0x02 (the 1.2 sources with the
patch of 1.3) with a patch of its own on top, in a copy under the build
folder (``build/lanes3/src``). The patch sets ``LANES = 3`` as the top's
default, since the bench overrides no parameter, and adds the admission
rules below, which only take effect at three lanes. 1.2, 1.3 and 2.0 are
built from their own sources, which this patch does not touch, and the
grade's patch is not applied. The bench is the bench of revision 0x02. It
reads ``LANES`` from CONFIG and judges throughput against three lanes.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the derivative (revision 0x02 at three lanes with the
settings of 1.2, run 027) gave 77,570 cells, whose cells and SRAMs take
17,249.8 um2 by their LEF sizes. At 53% the core needs 32,547 um2, and with
an aspect of 1.25 that is 161.37 x 201.71 um. On the kit's grid the core is
2,988 sites by 747 rows, 161.352 x 201.690 um, and the die keeps the margins
of 1.2 around it: 163.386 x 204.002 um (33,331 um2, under the 35,500 um2
ceiling). The outline stays when later RTL adds cells.

* The SRAM columns are those of 1.2, centred on the taller core. Column A
  (two channel SRAMs, pins east) is flush with the west core edge, column B
  (the third channel SRAM and both sample SRAMs, pins west) faces it across
  a 20 um channel, and column C (the soft-symbol SRAM, pins east) stands back
  to back with B.
* Pins are placed by side: the three input streams on the west edge on M6,
  the results on the east edge on M6, and AHB, clocks, resets and test on
  the north edge on M5.
* The three lanes' capture registers take the channel read in the A-B
  channel and east of column C, so the read from the far SRAMs of column A
  reaches every lane with one select and a short wire. The lanes form three
  overlapping bands east of the SRAMs, the term stages east of them, and the
  accumulator and the result buffers along the east edge by the result pins.
  The mapper lies along the north edge by the soft-symbol SRAM. The placer
  arrives at this order from the SRAM columns and the pins, without fences
  (run 027).
* The power grid, halos and routing layers are those of 1.2.
* After the tree the ingress clock gate takes the LVT cell and the three
  ready registers are clocked one buffer after their leaf
  (``flow/post_cts_lanes3.tcl``). The port valids reach the gate's enable and
  the ready registers late in the cycle, and without it they met setup by
  3.1 ps at sign-off against the 5 ps of the targets (run 032).

Frame and SRAM schedule
~~~~~~~~~~~~~~~~~~~~~~~

Lane ``i`` reads in frame phase ``i``, so phases 0 to 2 are read phases and
phases 3 to 7 write phases. Each SRAM therefore sees three reads and, on
average, three writes in each frame of 8 cycles, with five write cycles to
serve them. Sample and channel beats are taken in phases 2 to 6 and written
one cycle later. LLR beats are taken in phases 4 to 7 and 0, and their
soft-symbol words are written 7 cycles later, in phases 3 to 7.

Accumulator
~~~~~~~~~~~

Each accumulator adds the three lanes' values of its slot in the same cycle
once a frame: a four-input 40-bit add and the restart choice, still one
cycle. Term stage ``i`` delays its outputs by ``2 - i`` cycles, so lane 0
has two alignment cycles, lane 1 one and lane 2 none. The loop met by
198 ps at placement in run 027.

Latency at three lanes
~~~~~~~~~~~~~~~~~~~~~~

Every lane's values reach the accumulator in the cycle set by lane 2, so a
bundle's first result beat leaves 19 cycles after the decision of its
frame's lane 0 (phase 7), whichever lane takes its last element: 19 cycles
from a lane 0 decision, 18 from lane 1 and 17 from lane 2. From the
acceptance of the last beat, with the LLR beat last, the element is written
and seen by issue after 8 to 11 cycles (one in the skid buffer, 0 to 3 for
an LLR take phase, 6 in the mapper, one for the write). For the first beat
to leave within 40 cycles, the last element must therefore be decided in a
frame whose lane 0 decision comes at most 21 cycles after the acceptance.
A bundle alone in the block meets that in every phase. The two-lane rules
do not keep it with bundles in front (run 027):

* Three one-element bundles accepted in consecutive cycles pass the
  bundle-start count (two beats and two open ends, under six places), and
  one bundle end per frame puts the third two frames after the first, 47 to
  48 cycles after its input.
* In the workload, a 3-element bundle between two 128-element bundles, with
  the first one's last element in lane 1, leaves lane 2 idle for a frame:
  the next bundle's first beat waits for its SRAM slot, which the bundle
  before is still being read from, and the LLR stream's next take phase then
  comes too late for lane 2. The bench's full-rate check fails on that one
  slot, and whether it happens depends on the offset from reset to traffic.
* A cap of two open ends, the plain cure for the first case, refuses the
  second one too.

Admission at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the skid buffers, the count of ``2 x LANES`` = 6
places for a stream that is not ahead, the three result buffers reserved by
a bundle's first beat, the early count of an element ready in phase 6 and
issue's rule of one bundle end per frame, and judges ahead from the ports'
places as the two-lane parts do. It also keeps each open bundle's length,
the smallest count at which any port has ended it so far, and a stream whose
next beat lies past that length is ahead as well. Four rules change, and
only at three lanes (the patch leaves the two-lane logic as it is):

* **Frame reservation.** In place of the bundle-start count, the ingress
  keeps a worst-case copy of the issue schedule. Frame ``n`` is the frame
  whose lanes are decided in phase 7 of window ``n`` (a window is phases 0
  to 7) and in phases 0 and 1 of window ``n + 1``. An element completed by a
  beat accepted in window ``w`` can issue in frame ``w + 1`` at the
  earliest. The copy books it there or after the elements booked before it,
  three to a frame and one bundle end to a frame. An element is booked once,
  in the cycle in which the beat that completes it is accepted: every other
  port holds the element or accepts it in that cycle, and no port ends the
  bundle below it. It is booked as a bundle end when it is the bundle's last
  by the length, whichever port's ``_last`` gave that length. Behind a bundle of fewer than three
  elements, a bundle's beats can wait for the slot of the bundle two back,
  so its elements are booked no earlier than two frames after that bundle's
  end. A beat is accepted only if its element, were it a bundle's last,
  would be booked in the frame after the acceptance's window when the
  acceptance falls in phase 0 or 1, or in the frame after that in any other
  phase. Because each ready is set a cycle ahead, the RTL decides this
  one cycle before the acceptance. The copy holds the frame of its last
  booked element with its count and end, and the frames of the last two
  bundle ends, counted from the current window. Each moves one frame closer
  at a new window and is marked passed once its frame has gone.
* **Exact counts.** Once a stream has ended a slot's bundle, the bundle's
  length is the smallest end among the streams, and a stream's count stops
  there. Beats past the length then leave the count at once, not when the
  bundle closes, so that a stream that sent too many beats does not hold
  places that the next bundle needs.
* **Slot release at the close.** The LLR stream may take the first beat of
  a bundle that waits for its slot (bundle ``i + 2``) in the cycle in which
  issue closes bundle ``i``, rather than in the cycle after. The take-phase
  rule still holds, so this happens for a close decided in phase 7 or 0,
  and a close decided in phase 1 leaves the beat to phase 4. Without it, the
  beat after a three-element bundle would come a cycle too late for lane 2,
  which would then stay idle for a frame.
* **Repacking.** The copy places an element later than issue takes it
  whenever its element was ready early, as when the LLR beat came well
  before the sample beat that completed it, and a stream that keeps the copy
  full would keep that lag for good: the beat after a bundle end would then
  be refused for most of a window, and a lane would stay idle. So the
  ingress counts the elements booked and not yet issued, split into those
  booked in an earlier window and those booked in the current one, and the
  bundle ends among them. Each cycle it packs them again, the first from the
  current window's frame and the others from the next frame, three to a
  frame, and the copy takes that packing where it is earlier than its own.
  The packing bounds issue as well, since an element booked in an earlier
  window can issue in the current frame. It is used only with at most one
  bundle end among those elements and no slot wait behind a short bundle.

The reservation is what keeps the latency. The copy never places an element
earlier than issue can take it, and issue takes every element at or before
its place, because the copy assumes the worst case of every rule that can
hold an element back: the LLR path, the one end per frame, and the wait for
a slot behind a short bundle. Repacking only moves the copy to another bound
of the same schedule, and assertions in the ingress check that every issued
element was booked and that the counts stay in range. A bundle's last beat is therefore decided in a
frame whose lane 0 decision comes at most 21 cycles after the beat's
acceptance, and beat 0 leaves 19 cycles after that decision: at most 40
cycles. An assertion in the ingress checks the 21 cycles for every bundle
end in every bench run. The bench's full-rate runs (workload and llr_last) run at 3 elements
a frame. Short bundles run slower, because each holds one of the three
result buffers for about 8L/3 + 32 cycles from its first beat (``L``
elements). Bundles of one to three elements back to back run at one bundle
per 13.2 cycles, so three-element bundles carry about 1.8 elements a frame
(run 031).

We checked the rules with the admission model extended to three lanes
(``model/admission.py --lanes 3 --rules three-lane``), which follows the
RTL cycle by cycle: the write phases at three lanes, each lane's cycles from
its decision to the first beat (19, 18 and 17), and throughput judged at 3
elements per frame. It runs the cases of the two-lane releases, the bench's
sequences at every frame offset, the two cases above as directed ones, clean
bundles right behind mismatched ones and the sample or channel stream
starting 4 or 8 cycles late, bundles of uneven lengths, and random patterns
with gaps on each stream and LLRs late or following. Its worst latency is 40
cycles, and every full-rate sequence runs at 3.000 elements per frame (run
032). The figures of each rule set that was tried are in runs 028 and 032.

Targets of 3.0
~~~~~~~~~~~~~~

Each figure is measured by the same committed scripts on 1.3 and on 3.0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Target of 3.0
   * - Sign-off
     - SIGNOFF PASS of ``matlock_nce_lanes3``, every check and locked goal,
       both modes, three corners
   * - Setup at SS in func
     - at least +5 ps at 904 ps
   * - Hold at FF in func and shift
     - at least +5 ps
   * - Throughput, workload and every full-rate run
     - at least 414 elements/us
   * - Latency, every bundle without backpressure
     - at most 40 cycles
   * - Outline
     - 1.25 times taller than wide, 53% of the first synthesis's cells and
       SRAMs, at most 35,500 um2
   * - SLVT share of the layout's cells
     - at most 25%
   * - Standard-cell area
     - at most 12,500 um2 (1.2's 10,338 um2 times the 1.21 area ratio of
       the first synthesis)
   * - Standard-cell power at full load, TT, mean of three seeds
     - at most 47.4 mW (1.3's 114.3 pJ per element at 414.7 M elements/s),
       with every full-load window taking at least 365 elements
   * - Idle standard-cell power
     - at most 0.55 mW, and within 15% of full load
   * - Clock-gated flops
     - at least 92%
   * - Static IR drop, each rail
     - at most 3%, with the SRAMs at 7.5 and 4.5 mW
   * - Spare cells
     - 1% to 2% of the layout's cells, every register within 20 um
   * - Timing model at SS, clk minimum period
     - at most 904 ps

Every check of 1.2, 1.3 and 2.0 still passes on them.

Floorplan
---------

The outline is a rectangle 1.25 times taller than wide, sized at the first
synthesis for 53% utilization of cells and macros. The SRAM area is
4 x 1,404 + 702 + 351 = 6,669 um2 (16.72 x 84, 16.72 x 42 and 8.36 x 42 um in the kit's LEF); with
about 7,000 um2 of cells the core is about 144 x 180 um. The die area joins
the limits at RTL freeze. The first synthesis set the outline at
152.80 x 190.50 um (core 150.77 x 188.19 um), and the outline stays frozen
when later RTL adds cells, so the utilization rises instead.

* Inputs on the west edge, results on the east, AHB, clocks and test on the
  north. Pins on M6 on the west and east edges and on M5 on the north.
* SRAMs in three columns in the west half. Column A, flush with the west core
  edge and mirrored so that its pins face east, holds two channel SRAMs.
  Column B faces A across a channel of about 20 um and holds the third channel
  SRAM and both sample SRAMs. Column C stands back to back with B, pins east,
  and holds the soft-symbol SRAM.
* Ingress and SRAM interface registers go in channel A-B. The mapper sits east
  of column C by the soft-symbol SRAM. Halos are about 2 um, set by script.
* Lanes east of the SRAMs in horizontal bands, each with its capture
  registers on its west side. The accumulator and result buffers along the
  east edge, the AHB slave and weight table near the north edge.
* Input wires cross the SRAMs on M5 to M7, which the macros leave free.
* Power: M1 and M2 follow-pins, M5 and M6 straps, M8 and M9 top mesh with the
  supply pins on M9. Signals on M1 to M7.

Timing budget
-------------

At the slow corner a 904 ps cycle leaves about 730 ps of logic per stage:
904 less 27 ps of uncertainty, 73 ps of scan-flop clock-to-output and 25 ps of
setup, with the 5% late derate on the data path and the unshared clock path.
Stages with a long wire get 700 ps.

* Every lane stage holds at most one multiplier. The H select is registered
  apart from the multiplier.
* The SRAM read path is 240 ps after derate, plus the wire to the lane's
  capture registers, up to about 170 um from the far channel SRAM.
* The accumulator loop is about 350 ps in LVT.
* LVT is the base, RVT recovers leakage where slack allows, and SLVT stays at
  or under 25% of cells, first on the multiplier stages.
* Hold is met at FF with 8 ps uncertainty. SRAM inputs need about 50 ps of
  hold.

Unit interfaces
---------------

The units meet at these ports. ``rst`` is the core's synchronous reset,
active high, and every unit's ``clk`` is its gated clock. Widths are in
brackets.

Mapper
~~~~~~

``soft_mapper`` has a fixed latency of 6 cycles and no stall. A beat given
with ``in_valid`` in cycle ``c`` appears with ``out_valid`` in cycle ``c + 6``.
The chain of five dependent multiplies needs the six stages at 730 ps each.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``in_valid``, ``in_llr[191:0]``, ``in_mod[7:0]``
     - in
     - one LLR beat
   * - ``in_tag[TAG_WIDTH-1:0]``
     - in
     - ingress's own tag (slot, index), carried unchanged
   * - ``out_valid``, ``out_soft[127:0]``, ``out_tag``
     - out
     - the soft-symbol word and its tag

Lane load
~~~~~~~~~

``bundle_buffer`` raises ``load[i]`` in the cycle after lane ``i``'s read, while
the SRAM outputs hold the element, with the element's tags
``load_last[i]`` and ``load_err[i]``. The read data buses ``rd_smp[95:0]``,
``rd_chn[383:0]`` and ``rd_soft[127:0]`` are shared by the lanes.

Regeneration to term stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

``regen_lane`` gives each residual with ``res_valid``, ``res_antenna[1:0]``,
``res_re[13:0]`` and ``res_im[13:0]``, antenna 0 first and each two cycles
after the previous. With antenna 0 it also gives ``res_last``, ``res_err`` and
``res_var_sum[9:0]``. ``busy`` is high while an element is inside.

Term stage to accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~

``term_stage`` reads the whole weight table as ``weights[255:0]`` (entry
``i`` in ``[8i+7:8i]``) and has three output channels ``c`` = 0 to 2, each
with ``term_valid[c]``, ``term_slot[c][4:0]``, ``term_value[c][29:0]``,
``term_last[c]`` and ``term_err[c]``, already aligned for its lane. Channels
0 and 1 are the term units, and channel 2 carries slots 16 and 17. A slot
always uses the same channel. ``busy`` is high while an element is inside.

Accumulator to result
~~~~~~~~~~~~~~~~~~~~~

``cov_accum`` takes every lane's channels. When slot ``k`` closes it raises
``close_valid[k]`` with the result on ``close_value[k][39:0]`` and the
bundle's ``close_err``. The 18 slots of a bundle close within 8 cycles, and
the next bundle's first close comes at least 8 cycles after the previous
bundle's first. ``open`` is high while a sum holds part of a bundle.

Result and credits
~~~~~~~~~~~~~~~~~~

``result_out`` counts 18 closes to fill a buffer, then sends its six beats.
It pulses ``credit_return`` when a buffer's sixth beat leaves, and
``ingress`` frees the buffer for the next bundle start.

Weight table
~~~~~~~~~~~~

``weight_table`` takes ``wr_en``, ``wr_index[4:0]`` and ``wr_data[7:0]`` from
the register block's core side and drives ``weights[255:0]``.
