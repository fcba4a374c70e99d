002: setup repair before legalization rebuilds logic
=====================================================

Repository at 7614203 with the first form of the placement repair,
``repair_timing -setup -skip_last_gasp``. The same netlist as run 001 then
placed with no setup miss, the worst clk endpoint at +17.1 ps in the soft
mapper (``u_mapper.g_layer[1].g_axis[1].amplitude_4[11]``).

The repair reached that by more than sizing:

.. code-block:: text

   [INFO RSZ-0051] Resized 22098 instances: 2489 up, 0 up match, 1317 down, 18292 VT
   [INFO RSZ-9903] Rebuilt 950 cones of logic; equivalence checks take longer for it

Rebuilt cones and swapped pins change the netlist's form, which the
equivalence check of the last netlist against the RTL then has to undo. We
tried two narrower forms on the same netlist. ``-few_cells -skip_remap``
changed nothing and left the -66.0 ps of run 001. ``-skip_pin_swap`` sizes
and buffers only, and was kept (commit d8d9efe).

==================  ==============  ===============
                    rebuild logic   -skip_pin_swap
==================  ==============  ===============
worst clk slack     +17.1 ps        +21.1 ps
TNS                 0               0
design area         16,219 um2      16,207 um2
SLVT cells          17.0%           18.7%
cones rebuilt       950             0
==================  ==============  ===============

Not checked: the equivalence of either netlist, which runs on the netlist
after scan stitching.
