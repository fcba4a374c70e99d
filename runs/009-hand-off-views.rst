009: hand-off views, read back
==============================

We wrote the hand-off views of the routed layout with ``make views`` and read
each one back with ``make views-check``, first on the layout of run 005
(sources at e72fab6, 4 threads) and then on that of run 008 (09d55eb, 8
threads). The views now hold the shift constraints beside the functional
ones, and the timing models are written with ``scan_en`` and ``test_mode``
free. The list below describes the run 005 layout; the run 008 figures
follow it.

What was read
-------------

- The GDS in KLayout: one top cell, ``matlock_nce``, 152.801 x 190.501 um as
  the LEF gives, 251 cells, a label for each of the 946 pins. The only empty
  cells are the three SRAM masters, whose kit has no layout.
- The LEF and the netlist in a fresh OpenROAD session with the kit's
  technology, cell and SRAM LEFs. The 944 signal pins equal the 944 netlist
  ports by name and direction, and each lies on an edge on M5 or M6. ``VDD``
  and ``VSS`` are on M9 only, seven straps each. 74,503 cells and six SRAMs
  linked.
- The SPEF on that netlist, at SS and FF. 45 drivers have no parasitics, all
  of them unused carry and sum outputs of adder cells with no load.
- Both modes' constraints on the netlist with the SPEF, at SS and FF, and the
  mean clock arrival that the port budgets count from.
- Both timing models in STA as a cell in a wrapper netlist, with the
  boundary part of each mode's constraints, at their own corner. Each session
  timed nine path groups and ``check_setup`` reported nothing.
- The port figures of both models, held by ``scripts/check_views.py`` to the
  budgets of the limits.

.. code-block:: text

   netlist with SPEF, ss func: worst setup slack -1.70 ps, worst hold slack 32.35 ps, mean clock arrival clk 253.9 ps, hclk 143.4 ps
   netlist with SPEF, ff func: worst setup slack 222.16 ps, worst hold slack 8.72 ps, mean clock arrival clk 153.7 ps, hclk 82.4 ps
   FAIL ss model: minimum period of clk is 908.75708 ps, the clock's period is 904.0 ps
   unread inputs without arcs: haddr[1:0], htrans[0], hwdata[31:8]
   model with the func constraints, ss: 9 path groups, worst slack 52.52 ps
   llr_valid    inp  clk       1   450.0      80.6    173.1     92.5        80.2
   llr_ready    out  clk       1   410.0     577.4    720.9    143.5       226.7
   1166 passed, 1 failed

On the layout of run 008 the SPEF of the views comes from the same open
extractor as sign-off's (record 006), and the read-back agrees with sign-off
to 0.01 ps at SS:

.. code-block:: text

   netlist with SPEF, ss func: worst setup slack 14.66 ps, worst hold slack 28.09 ps, mean clock arrival clk 252.5 ps, hclk 111.9 ps
   netlist with SPEF, ff func: worst setup slack 206.86 ps, worst hold slack 11.54 ps, mean clock arrival clk 153.2 ps, hclk 62.2 ps
   ss model: clk minimum period 889.68 ps
   ff model: clk minimum period 524.33 ps
   model with the func constraints, ss: 9 path groups, worst slack 48.81 ps
   llr_valid    inp  clk       1   450.0     113.6    174.5     60.8       100.4
   llr_ready    out  clk       1   410.0     515.3    719.5    204.2       169.7
   1167 passed, 0 failed

Result
------

===============================  ==============  =====================  =====================
Figure                           before          run 005 layout         run 008 layout
===============================  ==============  =====================  =====================
constraints among the views      func            func, shift            func, shift
ports without arcs in a model    29              27, all unread         27, all unread
views read back                  none            all eight              all eight
worst setup margin, SS model     not checked     92.5 ps, ``llr_valid``  60.8 ps, ``llr_valid``
worst output margin, SS model    not checked     143.5 ps, ``llr_ready`` 204.2 ps, ``llr_ready``
worst hold margin, FF model      not checked     18.3 ps, ``hwdata``    18.3 ps, ``hwdata``
``clk`` minimum period, SS       not checked     908.76 ps (failed)     889.68 ps
===============================  ==============  =====================  =====================

With the test inputs free, the models gained arcs for ``scan_en`` and
``test_mode``. Against the models written with them held at 0, the
``hresetn`` hold arc towards ``clk`` grew by up to 15 ps, the ``rst_n`` setup
arc by up to 3.5 ps and one ``llr_valid`` arc changed by 0.3 ps, through the
reset synchronizers' test bypass. Every other arc stayed the same.

On the run 005 layout the check failed on the SS model's minimum period for
``clk``, 908.76 ps against 904 ps, because the views carried the layout
tool's extraction (setup -4.7 ps in its final report, -1.7 ps in OpenROAD,
against +1.3 ps at sign-off). On the run 008 layout both the extraction and
the margin changed, and the check passes.

Not checked
-----------

- DRC and LVS of the GDS. The view is a copy of ``6_final.gds``, which the
  whole sign-off run of each layout checked.
- The LEF's geometry beyond the outline, pins and obstructed layers.
- The hold arcs of the models against the netlist.
- Port budgets in shift mode, beyond the slack of the model sessions.

The checker was seen to fail on each of its 19 failing cases and to pass its
good one (``make views-cases``).
``make views`` took 26 s, and ``make views-check`` 3 min 26 s on 4 threads (3 min 1 s
on a rerun from an empty report folder, with the same output).
