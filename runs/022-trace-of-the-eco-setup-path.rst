022: trace of the ECO setup path
================================

Run 019 found that sign-off's worst setup slack at SS in func fell from +6.60 ps on release 1.2
to +5.67 ps on the 1.3 ECO. In 1.3 the worst path runs from ``u_accum.holding[10]`` to
``u_result.value[1158]``, and no net of the patch is on it. We timed that path on both layouts as
sign-off does and compared it stage by stage, with the parasitics of every net on its data and
clock paths. The two figures belong to different paths. The worst path of 1.2, from
``g_lane[0].u_regen.res_im[10]`` to ``g_lane[0].u_term.product[27]``, has +6.60 ps there and
+6.59 ps in 1.3. The traced path had +10.51 ps in 1.2, so it lost 4.83 ps.

What was run
------------

We read the sign-off run folders of run 021's clean-checkout build, from its project root:

.. code-block:: text

   SIGNOFF_DIR=build/signoff/matlock_nce CORNER=SS MODE=func \
     PATH_FROM='u_accum.holding\[10\]$_DFFE_PP_/CLK' PATH_TO='u_result.value\[1158\]$_DFFE_PP_/D' \
     openroad -no_splash -no_init -threads 2 -exit scripts/compare_path.tcl > path_1.2.log
   # the same with build/signoff/matlock_nce-eco, into path_1.3.log
   grep '^Net ' path_1.2.log | cut -d' ' -f2 > path_nets.txt
   awk -F'\t' '!/^#/ {print $3; if ($4 != "-") print $4}' eco/patch.tsv | sort -u > patch_nets.txt
   scripts/compare_spef.py build/signoff/matlock_nce/parasitics/SS.spef \
     build/signoff/matlock_nce-eco/parasitics/SS.spef --nets path_nets.txt --mark patch_nets.txt

``scripts/compare_path.tcl`` sets up the timer through ``scripts/signoff_session.tcl``, reports
the path with both clock paths expanded and its 32 nets (108 s per layout).
``scripts/compare_spef.py`` compares each net's capacitance, resistance and coupling partners
(11 s). Both stop on a pin, path, net or SPEF line that they cannot find or read. The sessions
gave sign-off's worst slacks, +6.604 and +5.672 ps.

Figures
-------

==========================================  ========  ========  ======
Path, in ps                                 1.2       1.3       Change
==========================================  ========  ========  ======
launch clock at ``holding[10]/CLK``         275.693   275.693   0.000
data, CLK to D                              811.039   815.878   +4.839
capture clock at ``value[1158]/CLK``        233.808   233.812   +0.004
CRPR, common up to ``clknet_leaf_0_clk``    +10.380   +10.380   0.000
setup time                                  23.949    23.948    -0.001
slack                                       +10.507   +5.672    -4.835
==========================================  ========  ========  ======

The capture clock counts from the edge at 904 ps, and the uncertainty is 27 ps in both. Every
stage that changed by more than 0.1 ps is at ``net5167`` or just after it. Slews and delays are
in ps:

===============================================  ======================  ======================
Stage                                            1.2                     1.3
===============================================  ======================  ======================
``net5167`` wire capacitance                     5.705 fF                6.780 fF, 1.632 coupled
``rebuffer5167`` (INVx2, 20 loads), load         18.306 fF               19.381 fF
``rebuffer5167`` output slew, delay              126.7, 79.31            133.1, 82.07
wire to ``_087939_/A``, ``_087939_`` (NOR2x1)    2.09, 64.79             2.14, 66.46
``_108689_`` (OA21x2) input slew, delay          63.5, 40.52             65.0, 40.82
===============================================  ======================  ======================

The rest of the data path adds 0.07 ps. No resistance changed, and the wire capacitance of every
other net on the data and clock paths is within 0.004 fF of 1.2.

Cause
-----

``net5167`` runs on M5 at x = 138.012 um from y = 49.356 to 68.220 um. The patch routed
``eco_clear_n_gate``, the clear from ``spare_g52_buf`` to ``spare_g19_ao21`` at the result clock
gate's enable, north on the next M5 track at x = 137.964 um from y = 44.220 to 64.668 um
(``NEW M5 ( 137964 44220 ) ( * 64668 )`` in the 1.3 DEF). The two wires run side by side, 48 nm
apart centre to centre, for 15.3 um. The wires of ``net5167`` did not change, but extraction now
gives it 1.63 fF of coupling to the new wire and 0.56 fF less to ground and to the nets that the
new wire screens, 1.07 fF more in all. The timer counts the coupling as load, so the INVx2 slows
by 2.76 ps and its slower edge costs 2.0 ps more in the next two stages. The clock paths and the
CRPR credit are unchanged. Of the 32 nets on the path and its clocks, ``net5167`` alone couples to
a patch net. The SPEF holds one other entry between them, a zero one where ``_014461_`` crosses
``eco_clear_n_gate``.

Across the layout the patch's wires load their neighbours in the same way. In the whole design
2,066 nets differ between the two SPEF files, 46 of them patch nets. Besides ``net5167``, 67 nets
outside the patch gained 0.1 fF or more, and for each of them the largest change is its coupling to
a patch net (the next after ``net5167`` is ``_031747_``, +0.68 fF beside ``_016657_``).
``make eco-timing`` times the paths through the patch's nets, so it does not cover a path that only
runs beside one. Sign-off's slack check does, and 1.3 meets its 5 ps target with 0.67 ps to spare. No
fix was tried.

Not checked
-----------

* Hold and the FF and TT corners were not compared.
* 149 endpoints lost more than 1 ps in sign-off's endpoint slacks, and only this path was traced
  (``u_mapper.g_layer[3].g_axis[1].big_m_3[12]``, for example, fell from +11.13 to +6.96 ps).
* Nearness to the patch's wires rests on the SPEF's coupling entries. The DEF is quoted for the
  pair above only.
