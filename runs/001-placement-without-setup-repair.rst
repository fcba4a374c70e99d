001: first full-size placement, no setup repair before legalization
=====================================================================

Repository at 7614203, with ``POST_RESIZE_TCL`` cleared on the make command
line so that the placement stage ran as the stock flow does: global
placement, port and fan-out buffering, detailed placement. Timing is at SS
with ideal clocks, scan flops, clock gates, 5% OCV, 10% on the SRAMs and
27 ps of setup uncertainty, on wires estimated from the placement.

Seven endpoints missed setup. The worst was an input path:

.. code-block:: text

   450.0  450.0 ^ input external delay
    10.4  460.4 ^ llr_valid (in)
    ...
    70.6  698.9 ^ rebuffer4610/Y (BUFx2_ASAP7_75t_SL)     fanout 15
    97.8  796.7 v _106276_/Y (NOR2x1_ASAP7_75t_R)        8.6 fF
   108.7  905.3 v _106277_/Y (AO331x1_ASAP7_75t_L)       8.2 fF
          911.9 v u_ingress.u_llr_skid.head_data[26]$_DFFE_PP_/D
   -66.0  slack (VIOLATED)

llr_valid, with its 450 ps budget, chose the skid buffer's data input for
every LLR bit. The last two cells were weak ones driving long wires, which
only the buffering steps had touched. The other six misses were in the soft
mapper, the worst at -12.0 ps.

We added a setup repair after the resizing step (``flow/post_resize.tcl``),
since the stock flow repairs setup only after the clock tree. The RTL was
changed as well, after this run, so that the skid buffer loads its entries
without the port's valid.

=================  ==========  ==========
                   run 001     run 002
=================  ==========  ==========
setup WNS          -66.0 ps    met (+17.1 ps at clk)
setup TNS          -93.6 ps    0
failing endpoints  7           0
=================  ==========  ==========

Not checked: hold, which only means something once the tree is built, and
routing.
