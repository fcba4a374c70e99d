033: the admission mend in release 2.0, as a netlist ECO of its synthesis
=========================================================================

Run 032 mended the admission rules in the RTL of every part, but no layout
of the mended RTL met 813.8 ps, so release 2.0 kept the layout of commit
6964365 with the old rules. This run brings the mend into 2.0.

Why new syntheses missed
------------------------

Each layout below ran the grade's flow (``make grade-finish``, 8 threads,
5 to 7 minutes each) in a build folder of its own. Worst setup at SS and
hold at FF after the finish stage, as the flow reads them, and the flow's
design area (standard cells and SRAMs; release 2.0 has 18,058 um2 of which
11,273 um2 are standard cells):

.. code-block:: text

   netlist                                              synthesis estimate   setup    hold   design area   worst end
   release 2.0 (6964365, rebuilt)                       missed by 92 ps      +7.0     +8.2   18,058
   mended RTL, as committed (run 032)                   missed by 112 ps     -21.5    +8.2   18,233        term products
   mended RTL, 4 draws, the best by the estimate        missed by 92 ps      -21.3    +6.2   18,189        ingress gate's enable
   mended RTL, enable held to its budget                missed by 92 ps      -9.8     +8.0   18,299        term products
   the same, another draw                               missed by 106 ps     -10.8    +8.5   18,356        term products

* Synthesis is drawn anew by any change of its input. The mend touches the
  ingress alone, yet its default draw estimated the clock missed by 112 ps
  against 92 for release 2.0, and the term stages' products led the misses.
  Synthesis's own choice among four draws (``-tries 4``) recovered the
  estimate of 92 ps.
* With that draw the stream valids reached the ingress gate's enable
  through five gates (141 ps), where release 2.0 has one OR5 (72 ps).
  Synthesis times the gate from the ideal edge, while after the tree its
  clock pin is reached some 175 ps before the registers' mean arrival, from
  which the port budgets count (89 ps against 266 ps on that layout). A
  limit of the period less 175 ps on those paths, before the tree only,
  gave the OR5 back, but the draw moved again and the term stages missed by
  10 ps.
* Every new synthesis also grew the design by 130 to 300 um2 over release
  2.0, against 97 um2 left under the grade's 11,370 um2.

So the grade keeps release 2.0's synthesis, and the mend enters it as a
netlist ECO.

Netlist ECO
-----------

``make grade-eco-inputs`` (in ``grade.mk``) builds two syntheses:

* the base: the grade's sources with the mend taken back
  (``grade/base_ingress.patch``), synthesized as for release 2.0, which
  gives release 2.0's netlist byte for byte (``grade/base_netlist.sha256``)
  and writes its operator choices;
* the donor: the mended sources with those operator choices (154 of 165
  operators built as the base's) under ``constraints/eco_1229.sdc``.

``scripts/netlist_splice.py`` then takes the data cones of the 27 registers
of ``grade/eco_registers.txt`` (the three ready registers, whose cones the
mend changes, and the 24 port_index registers that it adds) from the donor
into the base, back to registers, SRAMs, clock gates and ports, which it
finds in the base by name:

.. code-block:: text

   registers 27 (24 added)
   cone cells taken 1045
   base cone cells 754, removed 434
   leaves 161
   cells 72675 (base 72040)

The layout runs on that netlist as on any synthesis. Layouts of the ECO:

.. code-block:: text

   form                                                       setup   hold   design area   worst end
   donor synthesized as committed                             -8.2    +5.3   18,119        a ready register
   the same, placed from release 2.0's global placement       -40.6   +8.5   18,133        a ready register
   donor under eco_1229.sdc                                   +3.0    +8.2   18,133        a ready register
   + SLVT ingress gate, ready registers one buffer later      +4.8    +6.8   18,099        res_ready to res_data
   + ECO stage to 8 ps, Vt recovery to 9 ps (committed)       +7.1    +6.8   18,100        res_ready to res_data

* The donor's ready-register cones took ``llr_valid`` through nine gates.
  The ready registers sit on the ingress gate's shallow subtree, 40 ps
  before the registers' mean arrival (227 ps against 267 ps), which
  synthesis does not see. ``constraints/eco_1229.sdc`` holds the stream
  ports' and ``res_ready``'s paths to them to the period less 40 ps, in the
  donor's synthesis only.
* Placing the ECO netlist from release 2.0's global placement (cells at
  their old places, new ones at their neighbours' mean) left the new cones
  badly placed, and was dropped.
* The ingress gate takes the SLVT cell, whose enable setup is 8.9 ps shorter
  than the LVT cell's at SS (the final timing of the layout before, with the
  cell swapped: +13.1 ps against +4.2 ps), and ``flow/post_cts_grade.tcl``
  clocks the three ready registers one buffer after their leaf, as at three
  lanes (``flow/ready_clock.tcl``, now shared; the three-lane layout rebuilt
  with it is byte-identical in DEF and netlist).
* The paths from ``res_ready`` to the result registers read 6.8 ps in the
  Vt recovery stage and 4.8 ps after the final extraction, since their port
  budgets follow the mean clock arrival anew. The grade's ECO stage now
  repairs setup up to 8 ps and Vt recovery keeps 9 ps (``ECO_SETUP_TARGET``
  and ``VT_RECOVERY_MARGIN``, whose defaults leave the other parts as they
  were).

A clean build (``make grade-finish`` from an empty ``build/grade``) gave the
last layout again: +7.1 ps setup, +6.8 ps hold, 18,100 um2, SLVT 9.3%.

The other parts keep their layouts. ``make finish`` of 1.2, which the new
constraints file sent back to synthesis, and ``make lanes3-finish`` of 3.0
from its tree stage, both with the changed ECO and Vt recovery scripts, gave
final DEFs and netlists byte-identical to those signed off in run 032.

Sign-off
--------

The whole sign-off run with ``--record`` on that build (``signoff run
signoff/matlock_nce_1229.toml -j 8 --record``, 25 min 26 s):

.. code-block:: text

   PASS  slack        48 of 48 items passed
     setup/func/SS   0.009085 ns, g_lane[1].u_term.column[2] to g_lane[1].u_term.product[27]
     hold/func/FF    0.006716 ns, u_ingress.u_llr_skid.spare_data[18] to spare_data[42]/SI
     setup/shift/SS  4.8051 ns
   PASS  clocks       slew 35.897 ps; clk port skew 28.7 ps at SS (at most 40.69), at the llr ready register
   PASS  ir           drop/VDD 1.7037 %, drop/VSS 1.5297 % (at most 3)
   PASS  gatesim      24 of 24 items passed (the bench on the synthesized and the final netlist)
   PASS  rtl          7 of 7 items passed; not a full proof: 2071 of 31887 compare points rest on 20000 random cycles
   PASS  mutants      28 of 30, 18 of 20 in control
   PASS  coverage     100 % of lines, 99.45 % of branches
   PASS  goals        307.2 and 307.2 elements/us, latency 34 and 40, die 29109 um2,
                      setup 0.009085 ns, hold 0.006716 ns
   figures: synth_cells=72669 cell_area_um2=11315 wire_length_um=4.2747e+05 power_mw=72.359
   SIGNOFF PASS matlock_nce_1229: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first whole run on the same build failed only slack and goals, on the two
rows of ``tb/pending`` that held the grade's miss of run 032, under which
nothing failed any more. The rows are gone.

Own checks (``make grade-checks``, the latency check, the views and the LEF
comparison) on the same build:

.. code-block:: text

   grade-shares     FIGURE gated_pct 99.45 (10,291 of 10,348 flops), FIGURE slvt_pct 19.17 (the spliced netlist)
   floorplan        check_floorplan: 0 failures
   reset            reset check rtl: pass; reset check netlist: pass
   scan             check_scan: 0 failures; scan shift: 16 chains, 646 to 647 flops, 83758 checks passed
   power            FIGURE full_cell_mw_range 38.0540 38.1020 mean 38.0783 over seeds 1 2 3
                    FIGURE idle_cell_mw_range 0.4496 0.4499 mean 0.4498; idle_pct_worst 1.18; 82 passed, 0 failed
   account          cell_area_um2 11314.74, slvt_share_pct 9.33, spares 1,050 (1.31%), reach 13.80 um,
                    revision 0x02, eco.nets 1001 nets named eco_, 0 of them neither in the patch nor in
                    the netlist ECO; checks: 17 passed, 2 not applicable, 0 failed
   latency          PASS latency: every bundle judged in 12 runs within 40 cycles
   views-check      ss model: clk minimum period 804.80 ps; 1171 passed, 0 failed
   grade-lef-check  compare lef: PASS, 0 differences (946 pins, SIZE 152.801 BY 190.501)
   lef-cases        equal 0, moved_pin 1, wider 1, dropped_pin 1, cut 2, each as expected
   capture mask     2701 endpoints written to signoff/capture_mask_1229.tsv

The layout account's check of nets named ``eco_``, which guards the metal
ECO's patch list, first failed on the 1,001 nets of the netlist ECO's cones.
It now also takes the nets that the spliced netlist declares
(``ACCOUNT_ECO_NETLIST``).

Failure cases of the splice, seen on bad inputs: a register list that
matches 27 registers against ``--expect 26`` stops with "27 registers of the
donor match grade/eco_registers.txt, not 26"; a base with one register
renamed stops with "the cone reads \u_ingress.port_bundle[0]$_DFF_P_, which
the base lacks", and its hash differs from ``grade/base_netlist.sha256``.

Equivalence
-----------

The proof of the spliced netlist against the mended RTL ended inconclusive
(exit 2) in every form tried, each on the routed netlist of the layout with
the donor under ``eco_1229.sdc`` (the third layout of the ECO above) and a
budget of 1,500 s:

.. code-block:: text

   hints                                    reset named               verdict
   the donor's stages                       no                        exit 2, 42572 compare points not decided
   the donor's and the base's stages        no                        exit 2, the base's ladder refused beside the donor's
   the base's stages                        no                        exit 2
   the donor's stages                       rst_n, hresetn, 4 cycles  exit 2, the search used up its share at 1094 s
   the same, unset registers chosen         rst_n, hresetn, 4 cycles  exit 2 at 1088 s

The donor's stages describe a synthesis whose datapath is not the base's,
and the base's describe the RTL before the mend, so neither ladder reaches
the spliced netlist. ``make grade-equiv`` on the committed layout gave
exit 2 after 500 s with the donor's stages as hints, and the same job with a
budget of 5,400 s and 8 threads ended so after 527 s. It is the last step of
``make signoff-2.0``, and CI leaves it out. Sign-off's rtl check proved all
but 2,071 compare points, and ran those, in the regeneration lanes'
products, over 20,000 random cycles; its gatesim check passed the bench on
both netlists.

Release runs
------------

``make release-2.0`` on the same build after the record was committed
(be4d77f), 23 min 14 s:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS matlock_nce_1229: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make release-1.3``, which run 032 left out, on the 1.3 build of that run
(a94b39a), 23 min 51 s:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS matlock_nce-eco: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI on a clean clone of c058ece passed in 12 min 13 s beside the release run
of 1.3, with the grade's two syntheses and netlist ECO through placement.

Not done
--------

* No proof ties the spliced netlist to the mended RTL (above).
* A clean checkout has not run ``make signoff`` of all four parts.
* 2.0 keeps 6.7 ps of hold at FF against 5 ps, 55 um2 of its 11,370 um2 and
  0.5 mW of its 38.6 mW at full load.
