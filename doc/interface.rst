Matlock-NCE interface specification
===================================

This is what is seen at the ports of ``matlock_nce``: the three input
streams, the result stream and the AHB-Lite register slave. The arithmetic
that turns inputs into results is in the specification, section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 904 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``smp_valid``, ``smp_last``
     - in
     - 1
     - clk
     - sample stream valid, last element of a bundle
   * - ``smp_data``
     - in
     - 96
     - clk
     - four antennas, 12-bit I and Q
   * - ``smp_ready``
     - out
     - 1
     - clk
     - sample stream ready
   * - ``chn_valid``, ``chn_last``
     - in
     - 1
     - clk
     - channel stream valid, last
   * - ``chn_data``
     - in
     - 384
     - clk
     - 4 x 4 channel estimate, 12-bit I and Q
   * - ``chn_ready``
     - out
     - 1
     - clk
     - channel stream ready
   * - ``llr_valid``, ``llr_last``
     - in
     - 1
     - clk
     - LLR stream valid, last
   * - ``llr_data``
     - in
     - 192
     - clk
     - four layers of eight 6-bit LLRs
   * - ``llr_mod``
     - in
     - 8
     - clk
     - modulation per layer, 2 bits each
   * - ``llr_ready``
     - out
     - 1
     - clk
     - LLR stream ready
   * - ``res_valid``, ``res_last``
     - out
     - 1
     - clk
     - result beat valid, last beat of a bundle
   * - ``res_data``
     - out
     - 128
     - clk
     - result beat
   * - ``res_ready``
     - in
     - 1
     - clk
     - result stream ready
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, released on hclk
   * - ``hsel``, ``htrans``, ``haddr``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - in
     - 1, 2, 12, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - clk, hclk
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk, hclk
     - scan chains (``scan_out`` reads 0 before stitching)

Every output comes straight from a register. In shift mode both clocks carry
the tester clock.

Input streams
-------------

The three input streams are valid/ready streams in the usual sense: a beat
transfers on a rising edge of ``clk`` where both ``valid`` and ``ready`` are
high. ``valid`` may not wait for ``ready``. Data and ``_last`` are held while
``valid`` is high and ``ready`` low. The streams run independently, and any
of them may run ahead of the others (section Flow control).

Element ``k`` of a bundle is the ``k``-th beat of the bundle on each stream.
``_last`` marks the bundle's last element on each stream. The block pairs the
three streams element by element, so the senders must send the same bundles
in the same order. Each stream's ``_last`` should come on the same element.

Bundle length and mismatches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A bundle's length ``L`` is the smallest element count among the three
  streams, where a stream's count ends with its ``_last``, capped at 128.
* Beats beyond ``L`` are accepted and dropped, up to and including each
  stream's own ``_last``. The next beat on each stream starts the next
  bundle, so the next bundle starts aligned on all three.
* A bundle with mismatched ``_last`` or more than 128 beats on any stream
  carries the error bit in its result header and sets the sticky error bit
  in ``STATUS``. Its result covers elements 0 to ``L - 1``.
* Bundles of 1 to 128 elements are legal. Bundles of fewer than about 4
  elements (6 at three lanes) sent back to back run below full rate,
  because each holds one of the three result buffers from its first beat
  until its last result beat leaves. The rates are in the specification,
  sections Latency and Admission at three lanes.

Flow control
~~~~~~~~~~~~

Each ready comes from a register. The block holds a stream's ready low
when:

* its two-entry skid buffer would be full;
* it is not ahead (below), and ``2 x LANES`` of its beats are accepted and
  their elements not yet issued;
* it is between bundles and not ahead, and its accepted, unissued beats
  together with its bundle ends that are not yet issued reach
  ``2 x LANES``;
* it is between bundles, and the next bundle would need a result buffer
  while all three hold bundles whose results have not left.

A stream is ahead when another stream has not yet sent the element that the
stream's next beat belongs to (with three lanes, also when its next beat lies
past the bundle's length). Such a stream completes no element, so its sender can run ahead of
the others. The block takes its beats up to the end of the bundle
after the oldest unissued one and two beats of the bundle after that, then
holds its ready low, and no beat is lost. At full rate the block takes one
element every 4 cycles on each stream (8 / LANES cycles with LANES lanes) in
steady state, in any arrival order of the three streams, with no gap at
bundle boundaries.

Result stream
-------------

Each bundle gives six 128-bit beats in order, beat 5 with ``res_last``. A beat
is held while ``res_valid`` is high and ``res_ready`` low. With ``res_ready``
low, results wait in the three result buffers, and the input streams stop at
the first beat of any further bundle. No data is lost under backpressure.

.. list-table:: Beat format
   :header-rows: 1

   * - Bits
     - Field
   * - ``[39:0]``
     - slot ``3n``
   * - ``[79:40]``
     - slot ``3n + 1``
   * - ``[119:80]``
     - slot ``3n + 2``
   * - ``[123:120]``
     - bundle sequence number, modulo 16, 0 for the first bundle after reset
   * - ``[126:124]``
     - beat number ``n``, 0 to 5
   * - ``[127]``
     - error: the bundle's ``_last`` flags disagreed or it ran past 128

Slots are those of the specification, section Terms: 0 to 15 the weighted
covariance terms, 16 the weight sum and 17 the element count, each as a
40-bit two's complement number. The sequence number counts every bundle that
produced a result.

Latency from the last input beat of a bundle accepted to its first result
beat is at most 40 cycles with ``res_ready`` high.

AHB-Lite registers
------------------

The slave follows AHB-Lite: an address phase is taken when ``hsel``,
``htrans[1]`` and ``hready`` are high, and the data phase follows. ``hburst``
and ``hprot`` are not used. Registers are 32 bits at word addresses. Reads
of any size, at any byte address of a register, return the whole word.
Writes must be word-sized (``hsize`` 2); other sizes answer ERROR and change
nothing. An ERROR response takes two cycles, as AHB-Lite requires. While
``hresetn`` is low ``hreadyout`` is high and ``hresp`` low.

Registers marked fabric are answered in the hclk domain with no wait state.
Core registers cross to the core domain: the data phase waits (``hreadyout``
low) for the request and acknowledge to cross, about 4 clk and 3 hclk
cycles, then ends OKAY or ERROR.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Description
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - ``[31:8]`` 0x4E_4345, fixed; ``[7:0]`` REVISION, set by metal: 0x01
       in release 1.2, 0x02 in release 1.3
   * - 0x004
     - ``CONFIG``
     - fabric
     - RO
     - ``[3:0]`` LANES
   * - 0x008
     - ``STATUS``
     - core
     - RW
     - ``[0]`` sticky bundle error, set one cycle after an error bundle is
       counted in ``BUNDLES``, write 1 to clear; ``[1]`` busy (read only): a
       bundle is open somewhere in the core, or a stream has not yet sent
       its own ``_last`` of a bundle that issue has closed
   * - 0x00C
     - ``BUNDLES``
     - core
     - RO in 0x01, RW from 0x02
     - ``[15:0]`` bundles closed since the core's reset, wrapping. A bundle
       is counted at the end of the cycle in which its result buffer fills
       (its 18th slot closes, at most seven cycles after its first), before
       its last result beat leaves. From revision 0x02 a write of any value
       sets the count to 0, and the count runs from the last such write. In
       revision 0x01 a write answers OKAY and changes nothing.
   * - 0x100 + 4i
     - ``WEIGHT[i]``
     - core
     - RW
     - ``[7:0]`` weight table entry ``i`` (0 to 31), reset ``128 - 4i``

Unused bits read 0 and writes to them are ignored. A word write to ``ID`` or
``CONFIG`` answers OKAY and changes nothing. Any address outside these
registers answers ERROR.

``ID`` reads 0x4E43_4501 in release 1.2 (revision 0x01) and 0x4E43_4502 in
release 1.3 (revision 0x02). Each REVISION bit has a tie-high and a tie-low
cell of its own in the layout, and only the metal and via layers decide
which of the two it reads. A revision of the chip that changes those layers
alone can therefore give REVISION a new value. Bits 31:8 are fixed.

Software tells the revisions apart by ``ID[7:0]`` and must rely on the clear
of ``BUNDLES`` only where REVISION is 0x02 or more. On revision 0x01 a count
per frame is the difference of two reads, modulo 65,536.

.. list-table:: Registers that differ between revisions
   :header-rows: 1

   * - Access
     - Revision 0x01 (release 1.2)
     - Revision 0x02 (release 1.3)
   * - Read ``ID``
     - 0x4E43_4501
     - 0x4E43_4502
   * - Word write to ``BUNDLES``
     - OKAY, no effect
     - OKAY, the count is set to 0
   * - Byte or halfword write to ``BUNDLES``
     - ERROR, no effect
     - ERROR, no effect

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to ``WEIGHT[i]`` while ``STATUS.busy`` is 1
     - ERROR, the table is unchanged. The core decides when the request
       arrives, in the same cycle as the write.
   * - Write to ``WEIGHT[i]`` while the core is idle
     - OKAY. The first element taken after the write uses the new value.
   * - Read of ``WEIGHT[i]`` at any time
     - OKAY with the current value.
   * - Any core register while the core is in reset as seen from hclk
     - ERROR, no effect.
   * - A core access in flight when the core enters reset
     - ERROR, or OKAY if the core completed it before its reset. Either way
       the reset then clears the core's registers.
   * - Write 1 to ``STATUS[0]`` in the same cycle as a bundle error
     - The error wins: the bit stays set.
   * - Write to ``BUNDLES`` (revision 0x02) while the core is idle or busy
     - OKAY. The count is set to 0 in every state of the core.
   * - Write to ``BUNDLES`` (revision 0x02) in the same cycle as a bundle
       closes
     - The clear wins. That bundle is not counted, and the count reads 0
       until the next bundle closes. The ports show the same as for a close
       one cycle before the clear.
   * - Write to ``BUNDLES`` and a read of ``BUNDLES``
     - They never meet in the core, because the slave passes one core access
       at a time in the order of the AHB transfers. A read returns the count
       as it stands in the cycle in which its request reaches the core,
       without a bundle that closes in that cycle. A read before a clear
       therefore returns the count before it, and a read after returns the
       bundles closed since the clear. Bundles that close from the read's
       cycle up to the cycle of a following clear are counted in neither
       value.
   * - Write to ``BUNDLES`` while the core is in reset as seen from hclk
     - ERROR, no effect, as for every core register. The reset has already
       set the count to 0.
   * - ``hresetn`` during a core access
     - The access is abandoned. A weight write takes effect whole or not at
       all, and the value can be read back. A write to ``BUNDLES`` either
       clears the count or leaves it.
   * - ``ID`` or ``CONFIG`` while the core is in reset
     - OKAY, answered in the fabric domain.
   * - Stream beat while the core is in reset
     - Not accepted: every ready is low from the clk edge that enters reset
       to the edge after the one that leaves it.
   * - Sample or channel write and a lane read on the same SRAM
     - The read has the cycle. Writes use write phases only, so they never
       meet a read.
   * - Two streams on one SRAM
     - Cannot happen: each stream owns its SRAMs.
   * - Results under backpressure
     - Up to three bundles wait in result buffers. The first beat of a fourth
       is not accepted.

Resets seen at the ports
------------------------

.. list-table::
   :header-rows: 1

   * - Event
     - What the ports show
   * - ``rst_n`` low
     - From the second clk edge: every ready low, ``res_valid`` low, state
       cleared, weight table at reset values.
   * - ``rst_n`` high
     - From the fourth clk edge the core runs. The ready outputs rise one
       cycle later, and a beat offered in that first cycle is accepted. The
       senders restart at the first beat of one bundle on all three streams.
   * - ``hresetn`` low
     - The AHB slave is reset and ``hreadyout`` is high. Streams are not
       affected.
   * - ``hresetn`` high
     - An access in the first hclk cycle is served. A core access made
       then waits until the core side of the handshake is out of its copy of
       the fabric reset, a few cycles longer than usual.
