005: power grid DRC fixed, whole sign-off run passes
=====================================================

We changed the core grid so that M6 reaches M9 through M7 power straps
(commit f6ed40c), rebuilt the layout with ``make finish`` on 8 threads, and
ran the whole sign-off command (``signoff run signoff/matlock_nce.toml -j 8
--record``) from the project's checkout at commit e72fab6, whose RTL is that
of 9965e0c. The project's own checks ran on the same layout (``make verify``,
``make -f tools/power.mk power`` and ``make latency``).

Cause and fix
-------------

Run 004 failed two DRC rules in the M6-to-M9 via stacks. Each stack landed on
an M7 pad as wide as the M9 strap (M7.W.2, 117 markers), and its V6 cuts sat
34 nm apart (V6.S.1-2-3, 1,078 markers), because the cut pitch given to the
stack did not reach its intermediate cut layers. We added 0.544 um M7 straps
under the M9 straps and connected each layer pair on its own: M6 to M7 with a
cut pitch of 0.078 um (45 nm spacing for the 32 nm V6 cut), M7 to M8 and M8
to M9 with 0.114 um. The drc check alone then reported no violation, and the
whole run followed.

Result
------

The sign-off command ended with SIGNOFF PASS: 28 checks passed, and
``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record``
did not apply (``record`` wrote ``runs/signoff.csv``). The lock was compared
and passed.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 296 s
   PASS  drc          3 of 3 items passed, 1086 s
   PASS  ir           2 of 2 items passed, 1016 s
   drc  deck  ran 258 rules; markers in .../drc/violations.txt
   slack setup/func/SS 0.0013 ns (at least 0), g_lane[0].u_regen.res_im[8] to g_lane[0].u_term.product[25]
   ir   drop/VDD 1.5239 % (at most 3), 10.7 mV at u_buffer.u_chn_ram0.u_macro
   SIGNOFF PASS matlock_nce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===================  ===================
Figure                      run 004 (03d5713)    run 005 (e72fab6)
==========================  ===================  ===================
DRC markers                 1,195 in 2 rules     0
setup slack, func, SS       +5.7 ps              +1.3 ps
hold slack, FF              +10.6 ps             +9.9 ps
hold slack, SS              +29.3 ps             +32.1 ps
setup slack, shift, SS      +197.3 ps            +195.3 ps
IR drop VDD / VSS           0.90% / 0.87%        1.52% / 1.30%
clock slew, TT              26.7 ps              33.7 ps
port skew, clk, SS          11.8 ps              10.8 ps
signal wire                 358 mm               355 mm
power, TT, workload         66.6 mW              66.1 mW
cells in the layout         74,869               74,503
==========================  ===================  ===================

The drop rose because the supply now passes through the narrower M7 straps
and three via arrays in place of one stack; it stays at half the limit. The
setup margin at SS is small (+1.3 ps). The flow's own report after routing
read -4.7 ps on three endpoints with its parasitic estimate, and sign-off's
extraction gave +1.3 ps.

Own checks on this layout
-------------------------

- Equivalence of the placed netlist with the RTL: proved. Four-state reset
  check on the RTL and the netlist: pass. Scan check: 16 chains, 9,524 scan
  flops, one lockup latch, no chain ending on a synchronizer.
- Gated flops 99.38%, SLVT 16.79% of the synthesized cells (16.8% of the
  routed cells, flow report).
- Idle against full-load standard-cell power at TT: 1.77% (0.578 mW against
  32.71 mW), every pin annotated.
- Latency of every bench run without backpressure: FAIL. Six of twelve runs
  have bundles over 40 cycles, worst 61 in ``backpressure``. The item stands
  in ``signoff/pending`` as ``latency``, and the verification plan, section
  Weaknesses, gives the diagnosis. The sign-off command's own latency goal
  reads only the workload run, which gives 40.

After the run, the scan shift simulation also ran on the routed netlist and
passed (16 chains, 77,244 checks). On the routed DEF, the scan check first
failed on a scan_en net of 195 loads. That figure was wrong: the DEF reader
took the routed wiring's points for connections. With the reader fixed, the
widest scan_en net of the routed layout has 49 loads, and the placed DEF
gives the same results as before (widest net 57 loads).

RTL freeze
----------

We declare RTL freeze on this run: the RTL of commit 9965e0c, signed off at
commit e72fab6, with a die outline of 152.80 x 190.50 um (29,109 um2) and a
core of 150.77 x 188.19 um (28,373 um2). Coverage (100% of lines, 99.3% of
branches) and mutants run in CI. After freeze, an RTL change needs a reason
from a report, a review or a failing test. The latency check above is such a
failing test.

Next
----

- The latency miss needs an architecture change: the budget of the
  specification's Latency section uses all 40 cycles, so a beat accepted at
  the port must not wait before its element issues. Holding only the last
  beat at the head of its skid buffer was tried and did not help.
- Setup at SS has 1.3 ps of margin; a later layout change must be judged
  with the slack check before a whole run.
