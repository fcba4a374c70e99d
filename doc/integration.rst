Matlock-NCE integration notes
=============================

Matlock-NCE is the noise covariance estimator of the modem. It takes the
received samples, the channel estimate and the first-pass LLRs on three
valid/ready streams, and gives a 4x4 Hermitian covariance per bundle of up to
128 resource elements on a result stream to the second-pass detector. Software
reaches its weight table and status over AHB-Lite. It is one flat hard macro
on ASAP7 with six SRAMs, closed at 904 ps at SS.

These notes are for the chip team. They say what the block delivers, what it
needs from the chip around it, and what is still open. Releases 1.2, 1.3 and
3.0 were laid out anew with the admission mend of run 032, and release 2.0
with the same mend as a netlist ECO of its synthesis in run 033. The
sections ECO provisions and Scan describe release 1.2, and the section
Release 1.3 its revision 0x02. The
other figures come from the layout of release 1.1 (run 014, built from
commit 6f5ad58), unless a figure names another run. They have not been
measured again on 1.2, whose views passed the same read-back with every port
arc within its budget (run 032). Release 1.2 keeps the outline, pins, supply
straps and functional constraints of 1.1 and 1.0.

Deliverables
------------

``make views`` writes the views of the final layout to ``build/flow/views``,
and ``make views-check`` reads each of them back.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back with
   * - Layout
     - ``matlock_nce.gds``
     - KLayout: one top cell, outline, pin labels
   * - Abstract
     - ``matlock_nce.lef``
     - OpenROAD, with the kit's technology and cell LEFs
   * - Gate netlist
     - ``matlock_nce.v``
     - OpenROAD, linked against the kit's cell LEFs and the SRAM LEFs
   * - Parasitics
     - ``matlock_nce.spef``
     - OpenROAD, on the linked netlist
   * - Constraints
     - ``matlock_nce_func.sdc``, ``matlock_nce_shift.sdc``
     - OpenROAD on the netlist, and STA on the timing models
   * - Timing models
     - ``matlock_nce_ss.lib``, ``matlock_nce_ff.lib``
     - STA, as a cell in a wrapper netlist

The netlist contains the filler, tap and decap cells, and the six SRAMs as
instances of the kit's ``fakeram`` masters. The kit ships abstract views of
these SRAMs only, so their cells are empty in the GDS.

Outline and pins
----------------

The outline is 152.80 x 190.50 um (29,109 um2), taller than wide. Pins sit on
three edges. Release 1.0 took their order along each edge from its
placement, and from release 1.1 on every signal pin keeps the box that 1.0
gave it (``flow/pin_map.tsv``, written from the final DEF of 1.0), so the
LEF of 1.1 has the same pins as that of 1.0. Take the positions from the LEF.

.. list-table:: Pins of releases 1.0 and 1.1
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge
     - Ports
   * - west
     - M6
     - 689
     - y 18.8 to 189.5 um
     - ``smp_*``, ``chn_*``, ``llr_*``
   * - east
     - M6
     - 131
     - y 1.0 to 65.0 um
     - ``res_*``
   * - north
     - M5
     - 124
     - x 2.3 to 150.6 um
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, AHB, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - south
     -
     - 0
     -
     -

Signal pins are 0.069 x 0.032 um on M6 and 0.024 x 0.084 um on M5. The
abstract blocks M1 to M9 over the whole outline, so no chip wire crosses the
block.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on M9 only.
Inside, M1 and M2 follow the rows, M5 and M6 straps run every 5.4 um, M7 lies
under the M9 straps, and M8 and M9 carry a mesh at a 21.6 um pitch per net.

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Straps on M9
     - Width
     - Left edges (um)
     - Length
   * - ``VDD``
     - 7, north to south
     - 1.6 um
     - 16.426 + 21.6 k, k = 0 to 6
     - y 1.071 to 189.279 um
   * - ``VSS``
     - 7, north to south
     - 1.6 um
     - 5.626 + 21.6 k, k = 0 to 6
     - y 1.071 to 189.279 um

M9 is the top routing layer of the kit, so the chip feeds the block from the
Pad layer through V9. The chip's grid must run across the outline and land on
every one of the fourteen straps, at intervals short enough that its own drop
along a strap stays within its share.

The block's IR-drop share is 3% of the supply per rail, measured inside the
block from its M9 pins. The sign-off run of run 014 held every strap at the
supply along its whole length and found 1.52% on ``VDD`` (10.6 mV) and 1.39%
on ``VSS`` (1.53% and 1.36% in 1.0), at the sign-off power of 65.0 mW (TT,
0.7 V, workload activity, with 5 mW added for each 256x128 SRAM and 3 mW for
each smaller one). The chip's drop from its bumps to these
straps adds to the block's, and the cells see the sum. We have not analysed a
feed from discrete points.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mean arrival at the registers, SS / TT / FF
   * - ``clk``
     - 904 ps (1,105.92 MHz)
     - 27 ps
     - 8 ps
     - 244.2 / 180.2 / 144.2 ps (1.0: 252.5 / 188.7 / 153.2)
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 75 ps
     - 8 ps
     - 96.1 / 68.3 / 52.5 ps (1.0: 111.9 / 80.2 / 62.3)

The arrivals are those of the sign-off clocks check of run 014, measured from
the clock pin. At every corner each register at a port lies within 7.3 ps of
the mean on ``clk`` and within 4.1 ps on ``hclk``. The arrivals moved by 8 to
16 ps from 1.0, so a chip balanced to the 1.0 views must take the 1.1
figures.

* ``clk`` must keep running through DRX, since idle in the power budget means
  a running clock, and the core's resets act only on clock edges.
* ``hclk`` may stop while no AHB access is in flight, except during a core
  reset (section Resets). The streams and the bundle count run without it.
* In scan shift both clock pins carry the tester clock at 100 MHz.
* Every port budget counts from the mean arrival of its clock at the block's
  registers. The chip must clock the registers that talk to the block that
  much later than the block's clock pin, or take the difference out of the
  budget.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``smp_*``, ``chn_*``
     - clk
     - 320 ps
     - 410 ps
   * - ``llr_*``, ``res_ready``
     - clk
     - 450 ps
     - 410 ps (``res_*`` outputs)
   * - AHB, ``hresetn``
     - hclk
     - 1.25 ns
     - 1.25 ns
   * - ``rst_n``, test ports, and every port in shift mode
     - clk (``scan_in[0]`` on hclk)
     - 40% of the period
     - 40% of the period

Every port is timed with a BUFx4_ASAP7_75t_L driver and a 5 fF load, and every
minimum delay is 0. The views check of the 1.1 layout (run 014) held the
timing models to these budgets. ``scan_en`` and ``test_mode`` are held to
the shift budget, since they switch only between shift and capture at the
tester clock. The functional constraints hold both by case analysis, and the
shift constraints hold ``test_mode`` only (section Scan). The ``scan_en``
tree is built for 3 ns, so its setup arc in the SS model is 849 ps, with
4.9 ns to spare in shift. The tightest margins were:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Ports
     - Margin in 1.1
     - Margin in 1.0 (run 009)
   * - setup into the block
     - SS
     - ``llr_valid``, ``res_ready``
     - 26.0, 27.3 ps
     - 60.8 ps (``llr_valid``)
   * - clock to output
     - SS
     - ``llr_ready``
     - 103.0 ps
     - 204.2 ps
   * - hold into the block, zero minimum delay
     - FF
     - ``haddr``, ``hwdata[7:0]``, ``hresetn``
     - 14.5, 16.6, 17.7 ps
     - 19.7, 18.3 ps (``haddr``, ``hwdata[7:0]``)

Resets
------

* ``rst_n`` may be asserted asynchronously, at any time. The core enters
  reset at the second ``clk`` edge after it falls and leaves it at the fourth
  edge after it rises. Keep it low for at least four ``clk`` cycles and,
  while ``hresetn`` is high, four ``hclk`` cycles as well, with both clocks
  running.
* ``hresetn`` must be released synchronously to ``hclk``, as AMBA specifies.
  The AHB slave takes it directly as a synchronous reset, so it must be low
  for at least one ``hclk`` rising edge, and a transfer in the first ``hclk``
  cycle after release is served. A system that releases it asynchronously
  must synchronize it first.
* The two resets can come in any order, and either one can be applied alone.
  Core registers answer ERROR until the core is out of reset as seen from
  ``hclk``, while ``ID`` and ``CONFIG`` answer at any time.
* While the core is in reset every stream ready is low. After ``rst_n`` the
  readies rise one cycle after the core runs, and a beat offered in that cycle
  is taken.
* After ``rst_n`` the channel estimator, the detector and the sample source
  must all restart at the first beat of one bundle. The block pairs the three
  streams beat by beat and cannot tell a bundle resumed in the middle from a
  new one.
* A core reset returns the weight table to its reset contents, so software
  writes it again. A fabric reset alone leaves the streams running and the
  table unchanged, except that a weight write in flight takes effect whole or
  not at all. Read it back.

Streams
-------

The three input streams and the result stream are valid/ready streams, and a
beat moves on a rising ``clk`` edge with both high. ``valid`` must not wait for
``ready``, and data and ``_last`` hold while ``valid`` is high and ``ready``
low. The input streams run independently, and a sender may run ahead of the
others until the block holds its ``ready`` low (interface specification,
section Flow control).

* Element k of a bundle is the k-th beat of the bundle on each input stream,
  so the three senders must send the same bundles in the same order, with
  ``_last`` on the same element.
* A bundle holds 1 to 128 elements. Where the ``_last`` flags disagree, the
  bundle ends at the shortest, later beats up to each stream's own ``_last``
  are dropped, the result header carries the error bit and ``STATUS[0]`` is
  set. Short bundles back to back run below full rate (interface
  specification, section Bundle length and mismatches).
* Each bundle gives six 128-bit result beats, the last with ``res_last``.
  Three result buffers hold bundles from their first input beat until their
  last result beat leaves. While ``res_ready`` is low the inputs stop at the
  first beat of a fourth bundle. No data is lost.

The beat format and the arithmetic are in the interface specification,
sections Result stream and Ports, and the specification, section Arithmetic.

A stream holds ``ready`` low:

* while the core is in reset;
* when its two-entry skid buffer would be full;
* when it is not ahead of the other streams and four of its beats (2 x LANES)
  are accepted whose elements are not yet issued. A stream is ahead when more
  of its beats wait for issue than those of some other stream, so samples and
  channel estimates can run ahead of the LLRs;
* at the first beat of a bundle, when it is not ahead and those beats together
  with its bundle ends not yet issued reach four;
* at the first beat of a bundle, when all three result buffers are held.

A beat of a stream ahead of the others can wait in the skid buffer for its
SRAM slot. A beat that completes an element never waits there longer than
the latency limit allows.

At full rate the block takes one element every four cycles on each stream,
276.5 M elements/s with two lanes, which three aggregated 100 MHz carriers at
30 kHz need with 0.5% to spare. The latency from the last input beat of a
bundle to its first result beat is at most 40 cycles while ``res_ready`` is
high.

.. list-table:: Measured in the sign-off run of release 1.1 (run 014), the same as in 1.0
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Throughput, workload and LLRs last
     - at least 276 M elements/s
     - 276.55
   * - Latency, workload
     - at most 40 cycles
     - 34
   * - Latency, every bundle without backpressure
     - at most 40 cycles
     - 40, for two one-element bundles back to back

The bound has no margin.

Registers
---------

The slave follows AHB-Lite on ``hclk``, with 32-bit registers at word
addresses. ``hburst`` and ``hprot`` are not ports. Reads of any size return
the whole word, and writes must be word-sized (``hsize`` 2). Other sizes and
unmapped addresses answer ERROR and change nothing. Fabric registers answer
with no wait state. A core register access waits for the handshake with the
core, about 4 ``clk`` and 3 ``hclk`` cycles, then ends OKAY or ERROR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - ``[31:8]`` 0x4E_4345; ``[7:0]`` REVISION, set on metal (section ECO
       provisions): 0x01 in release 1.2, 0x02 in release 1.3
   * - 0x004
     - ``CONFIG``
     - fabric
     - RO
     - ``[3:0]`` LANES
   * - 0x008
     - ``STATUS``
     - core
     - RW
     - ``[0]`` sticky bundle error, write 1 to clear; ``[1]`` busy, read
       only
   * - 0x00C
     - ``BUNDLES``
     - core
     - RO in 1.2, RW in 1.3
     - ``[15:0]`` bundles closed since the core's reset, wrapping. In 1.3 a
       word write of any value sets it to 0 (section Release 1.3)
   * - 0x100 + 4i
     - ``WEIGHT[i]``
     - core
     - RW
     - ``[7:0]`` weight table entry i (0 to 31), reset value 128 - 4i

A weight write is taken only while ``STATUS.busy`` reads 0, and answers ERROR
otherwise. Software pauses the streams at a bundle boundary, waits for
``busy`` to fall and then writes. The outcome of requests that meet is in the interface specification,
section Outcomes where requests meet.

Scan
----

The flops are stitched into 16 chains of 643 or 644 scan flops. Chain 0
starts with the 67 ``hclk`` flops and passes to ``clk`` flops through a
lockup latch. From release 1.1 on the flops are ordered clock gate by clock
gate, so that a chain seldom passes from one gate's subtree to another's,
and each chain runs between its scan pins wherever its flops lie. The scan
pins are where 1.0 had them, but the order of the flops in each chain, and
the flops that each chain holds, differ from 1.0's. A pattern set written for
1.0 does not apply to 1.1. In shift mode ``test_mode`` is 1, ``scan_en`` is 1 while the chains
shift and 0 for capture, and both clock pins carry the tester clock at
100 MHz. ``test_mode`` also bypasses the reset
synchronizers, so ``rst_n`` drives the core reset directly. Reset and crossing
synchronizers are not scanned. In functional mode ``test_mode`` and
``scan_en`` must be held at 0.

The chain order of a layout is in ``build/flow/results/scan_chains.txt`` of
that build and changes with each layout. The 142 spare flops are plain
flops outside the chains.

From release 1.2, sign-off times ``scan_en`` switching in shift mode, where
it is no longer held. Its paths to every SE pin and clock gate test enable,
on ``clk`` and on ``hclk``, are timed for setup and hold at SS, TT and FF
against the shift budget of 0 to 4 ns after the mean clock arrival. In the
1.2 layout ``scan_en`` settles 4.7 ns before the next tester edge at SS, and
its hold is at least 45 ps at FF (run 034, ``make scan-enable-timing`` on the
sign-off timing of run 032). In shift it is timed
from ``clk`` alone; the functional constraints give it a launch on ``hclk``
as well, so that the flow repairs its hold at the ``hclk`` loads. The tester may therefore switch
``scan_en`` anywhere in that budget, once per cycle.

With ``scan_en`` low both clock pins still carry the tester clock, so the
functional paths between ``hclk`` and ``clk`` become capture paths. They
are timed for setup, but their hold is cut as in functional mode, because
the two trees are not balanced against each other, so under one tester
clock these paths can fail hold. The pattern generator must
therefore mask, in every capture cycle, the registers that capture data
launched on the other clock. ``signoff/capture_mask.tsv`` lists them with
their chain and position (``make capture-mask``, from the timing folder of
the last sign-off run). In 1.2 they are 300 endpoints: the 256 bits of the
weight table and its gate, the 16 response and 16 read data bits and the
handshake and status registers of the AHB slave, and the two crossing
synchronizers' first stages, which are not scanned. Four spare flops behind
the weight table's gate appear there too; they are outside the chains.
Functional mode is not affected. Release 1.3 has a list of its own (section
Release 1.3).

ECO provisions
--------------

From release 1.2 the layout carries spare cells and a revision field that a
change on metal and via layers alone can use.

Spare cells stand in identical groups, 71 in 1.2, spread over the
standard-cell area, outside the SRAMs and their halos, so that every
register lies within about 14 um of a group (at most 20 um). Each group holds two INVx2, two
NAND2x1, two NOR2x1, AO21x1, OA21x2, AO22x1, XOR2x1, BUFx2 and two
DFFHQNx1 in LVT, and the RVT delay cell HB4xp67. The kit has no 2:1 mux
cell, so AO22x1 with one of the group's inverters on its select serves as
one. Every instance and net of a spare begins with ``spare_`` and is named
``spare_gNN_KIND`` (``inv0``, ``nand1``, ``dff0``, ``dly`` and so on), with
the group's tie cell ``spare_gNN_tielo``. Every spare input is tied low
through that tie and every output is open. All spares are dont_touch in the
database that the views come from. The layout account lists the groups,
their members and places (``make account``).

A change that uses a spare must:

* cut the spare's inputs from the group's tie net and connect them to the
  new drivers, and connect its output to the new loads;
* for a spare flop, keep its clock pin where it is. It is clocked below the
  unit gate of the nearest unit, so it runs only while that unit's gate is
  open. A flop that must run at other times takes the clock of a leaf net of
  the unit that it serves instead. Spare flops have no reset and no scan, so
  the change decides how its flop starts and whether the patterns mask it;
* be timed again in both modes at SS and FF, and pass the equivalence check
  against the changed RTL.

The revision field is ID bits 7:0. Bit k is driven by
``u_regs.g_revision[k].u_bit.u_drive`` (BUFx2, A to Y), whose input is wired
to ``u_regs.g_revision[k].u_bit.u_tie_hi`` (TIEHIx1, pin H) for a 1 or to
``u_regs.g_revision[k].u_bit.u_tie_lo`` (TIELOx1, pin L) for a 0. In the DEF
and the database the brackets are escaped (``g_revision\[k\]``). The 24
cells stand in one block near the AHB slave's read logic, each bit's three
cells side by side, so that the unused tie's pin lies within a micron of the
buffer's input. Release 1.2 wires bit 0 to its tie-high and bits 1 to 7 to
their tie-lows. Release 1.3 wires bit 1 to its tie-high and bits 0 and 2 to
7 to their tie-lows. A metal revision moves the buffer input of each bit that
changes to the other tie, a wire of about a micron on the lowest metal
layers and their vias.

Release 1.3
-----------

Release 1.3 is revision 0x02 of the block, laid out anew with the flow of
1.2 (run 032). Its outline, pins, supply straps, port budgets and the
constraints of both modes are those of 1.2, so it drops in for 1.2, but its
cells, clock tree, spares and routing are its own. It has its own views
(``make eco-views``), scan chains and chain order (``scan_chains.txt`` of its
build), and capture mask list, ``signoff/capture_mask_eco.tsv``, so patterns
of 1.2 do not apply to it. Its spares are placed as in 1.2 (section ECO
provisions). Up to commit 6964365, 1.3 was a change of the 1.2 layout on
metal and via layers alone; that patch and its scripts stay in the tree for
the layout of then.

Software
~~~~~~~~

A word write of any value to ``BUNDLES`` (0x00C) sets the bundle count to 0
and answers OKAY, in every state of the core, so that firmware can take a
count per frame without resetting the core. Reads and every other register
behave as in 1.2.

.. list-table::
   :header-rows: 1

   * - Access
     - Release 1.2
     - Release 1.3
   * - Read ``ID``
     - 0x4E43_4501
     - 0x4E43_4502
   * - Word write to ``BUNDLES``
     - OKAY, no effect
     - OKAY, the count is set to 0

Firmware reads ``ID[7:0]`` once after reset and uses the clear only where
REVISION is 0x02 or more. On 1.2 it takes a count per frame as the
difference of two reads, modulo 65,536. A bundle that closes in the cycle
of the clear is not counted, and bundles that close between a read and the
following clear are counted in neither (interface specification, section
Outcomes where requests meet). Firmware that must not lose a bundle between
frames counts by differences on 1.3 as well.

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - Model
     - Cells
     - Parasitics
     - SRAMs
   * - ``matlock_nce_ss.lib``
     - SS, 0.63 V, 100 C
     - the final report's extraction, by the open extractor that sign-off
       runs
     - typical view, delays +10%
   * - ``matlock_nce_ff.lib``
     - FF, 0.77 V, 0 C
     - the same extraction
     - typical view, delays -10%

Each model is written in a session of its own from the functional constraints
without driving cells. ``scan_en`` and ``test_mode`` are left free there, so
they carry arcs too. The chip holds both by case analysis in func and
``test_mode`` only in shift, where ``scan_en`` switching is timed.
Every input that the block reads has setup and hold arcs (``rst_n`` setup
only), and every output has clock-to-output arcs. ``haddr[1:0]``,
``htrans[0]`` and ``hwdata[31:8]`` are not read and have no arcs. The clock
pins carry the insertion delay as clock tree path arcs.

Points to know when the models are used:

* The clock-to-output arcs carry no on-chip variation derate, and the chip's
  own derate applies to them. On ``res_data[0]`` at SS the 1.0 model gave
  387 ps from the clock pin, the netlist 386 ps without derate and 405 ps
  with the block's 5% (run 009). This comparison was not repeated on 1.1.
* The setup arcs already contain the block's derate. On ``smp_data[0]`` at SS
  the 1.0 model asked for -3 ps, the derated netlist for -4 ps and the netlist
  without derate for -27 ps (run 009). The hold arcs were not compared this
  way.
* The arcs of ``hresetn`` towards ``clk`` and of ``rst_n`` towards ``hclk``
  enter reset synchronizers. The block's constraints bound them as crossings
  and take no hold check on them, and the chip should do the same.
* SRAM timing rests on typical-only views, so every figure on an SRAM path is
  an estimate.

Release 2.0
-----------

Release 2.0 is the 1,228.8 MHz grade of revision 0x02, a second macro for
modems whose core clock runs at 1,228.8 MHz (813.8 ps at SS). It is a
drop-in for the 1,105.92 MHz macro of 1.2 and 1.3: the outline, every pin and
its shape, the ports, the port budgets in nanoseconds, both modes, the fabric
clock, the supply pins and the register map are the same, and its sign-off
holds the ports, pins, pin order and outline to the 1.2 layout. ID reads
0x4E43_4502 and REVISION 0x02, as in 1.3, so software and the test program
tell the grades apart by the chip's own part identity.

To use the grade, the chip team changes:

* the clock of the macro's ``clk`` to 813.8 ps, with the chip's own
  constraints for it (``matlock_nce_func.sdc`` of the grade's views carries
  the block's own at 813.8 ps);
* the views: the grade's GDS, netlist, SPEF, SDC of both modes and timing
  models at SS and FF from ``make grade-views`` (``build/grade/views``). Its
  abstract LEF has the outline and pins of 1.2, which ``make grade-lef-check``
  compares, so the floorplan and the chip's wiring stay;
* the scan patterns and the capture mask list. The grade's 16 chains hold
  other flops in another order (646 or 647 flops each), so its chain file
  (``scan_chains.txt`` of its build) and its own list,
  ``signoff/capture_mask_1229.tsv`` (2,701 registers, written from the
  grade's sign-off timing), replace those of 1.2 and 1.3. No pattern set of
  1.2 or 1.3 applies to it. The layout of run 033 replaces that of run 025,
  so views, chains and list are taken anew from it;
* the power budget: 38.08 mW of standard cells at full load and 0.450 mW
  idle at TT, against 31.61 and 0.416 mW (power report, section Release
  2.0), and the SRAMs at 5.56 mW for a 256x128 macro and 3.34 mW for a smaller
  one in IR drop.

The spares of the grade are 1,050 cells in 75 groups (1.31% of its cells),
every register within 13.8 um of a group, and its revision field stands as in
1.3 (bit 1 on its tie-high). A metal change of the grade is a change of the
grade's own layout, with its own patch list; the ECO of 1.3 does not apply to
it.

Release 3.0
-----------

Release 3.0 is the three-lane derivative of revision 0x02 for four-carrier
modems: 414.7 M elements/s at 904 ps. It is a macro of its own and does not
drop in for the two-lane parts. The clock (``clk`` at 904 ps, ``hclk`` at
2.5 ns), the ports, their budgets, both modes, the supply pins on M9 and the
register map are those of 1.2. The macro and its GDS top cell keep the name
``matlock_nce``, so a chip holds either the two-lane or the three-lane
macro. ID reads 0x4E43_4502 and REVISION 0x02, as in 1.3, and software tells
the parts apart by CONFIG, which reads the lane count (3).

A chip team takes:

* the views from ``make lanes3-views`` (``build/lanes3/views``): GDS,
  netlist, SPEF, the SDC of both modes, timing models at SS and FF (clk
  minimum period 897.0 ps at SS) and an abstract LEF with the derivative's
  own outline, 163.386 x 204.002 um, and pins: the three input streams on
  the west edge on M6, the results on the east edge on M6, AHB, clocks,
  resets and test on the north edge on M5;
* the scan patterns of its own chains, 16 of 756 or 757 flops (the chain
  file ``scan_chains.txt`` of its build), and its capture mask list,
  ``signoff/capture_mask_lanes3.tsv`` (2,703 registers). No pattern set of
  the two-lane parts applies;
* the power budget: 42.99 mW of standard cells at full load and 0.472 mW
  idle at TT (run 032; power report, section Release 3.0), and the SRAMs at
  7.5 mW for a 256x128 macro and 4.5 mW for a smaller one in IR drop.

Its spares are 1,176 cells (1.33% of its cells), every register within
13.8 um of a group, and its revision field stands as in 1.3.

Open items
----------

* The latency bound of 40 cycles is met with no margin.
* Capture paths between ``hclk`` and ``clk`` are not timed for hold, and the
  300 registers of ``signoff/capture_mask.tsv`` must be masked in capture.
  In 1.3, 2.0 and 3.0 the flops behind the result unit's clock gate are
  masked as well, each part by its own list.
* A read of ``BUNDLES`` and the clear that follows it are two accesses, so
  in 1.3 a bundle that closes between them is counted in neither.
* Spare flops have no reset and no scan and run only while their unit's
  gate is open.
* Two mutants of the sign-off draw are not proved equivalent (verification
  plan, section Weaknesses). They concern an internal compare and the
  accumulator's slot match, not the ports' protocol.
* The GDS holds empty cells for the six SRAMs, because the kit has no layout
  of them.

