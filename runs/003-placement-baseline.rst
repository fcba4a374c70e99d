003: full design through detailed placement
============================================

Repository at d8d9efe, built from a clean export with ``make synth``,
``make floorplan``, ``make place`` and ``make ci``. This is the first run of
the committed RTL with the committed flow. It fixes the floorplan and is the
reference for the placement stage.

Synthesis gave 63,392 cells, 9,533 of them registers, in 15,057 um2 by
Liberty areas, of which the six SRAMs take 6,536 um2. All flops are LVT
DFFHQN (9,523) but for the 10 DFFASRHQN of the synchronizers, and the 11
clock gates of the RTL are kept. 20.0% of the synthesized cells are SLVT.

The core came out 151.36 x 189.00 um, aspect 1.249, with the synthesized
cells and macros at 53.1% of it. After the scan swap, taps, buffering and
repair the cells and macros fill 56.9%. The SRAM columns stand as planned,
with a 20.0 um channel between columns A and B. Global placement ended at an
overflow of 0.0989.

Placed timing at SS with ideal clocks, scan flops, clock gates, 5% OCV, 10%
on the SRAMs and 27 ps of uncertainty meets setup in every group. The worst
clk endpoints lie in the term stages, the soft mapper and the regeneration
lanes:

.. code-block:: text

   g_lane[1].u_term.unit_value[41]$_DFFE_PP_/D                 21.7 (MET)
   u_mapper.g_layer[3].g_axis[0].amplitude_4[11]$_DFFE_PP_/D   21.8 (MET)
   g_lane[0].u_regen.product_ir[46]$_DFFE_PP_/D                22.2 (MET)
   u_mapper.g_layer[3].g_axis[0].big_m_2[12]$_DFFE_PP_/D       22.7 (MET)

==========================  ==============
figure                      run 003
==========================  ==============
setup WNS, TNS              0, 0
worst clk setup slack       +21.7 ps
worst hold slack (ideal)    +25.1 ps
placed cells                66,791
scan flops                  9,523
SLVT share of placed cells  17.0%
design area                 16,272 um2
==========================  ==============

Times on this machine, 8 threads: synthesis 10 s, floorplan 12 s, placement
34 s, and the early sign-off run in ``make ci`` 3 min 35 s. The early run
gave SIGNOFF PARTIAL with placement, exceptions, constrained and sdc passed;
lock was not applicable in the export, which has no shared folder beside it.
The floorplan and scan check passed with no failure.

Not yet done: scan stitching, so the 9,523 SI pins are open and the early run
leaves them out; the clock tree, so hold is with ideal clocks; routing, so
there is no DRC count and no extracted timing. Timing at the fast corner was
not run.
