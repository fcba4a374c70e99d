008: closure of the admission RTL, whole sign-off run passes
============================================================

We rebuilt the layout of the RTL of record 007 with ``make finish`` on 8
threads, with the ECO stage of record 006 between routing and finish, and ran
from the checkout at commit 09d55eb the project's own checks (``make verify``,
the routed shift simulation, ``make -f tools/power.mk power``), the whole
sign-off command (``signoff run signoff/matlock_nce.toml --record -j 8``,
lock compared) and ``make latency`` on its bench logs. The sign-off run took
27 minutes.

What failed on the way
----------------------

* Synthesis read -240 ps on the registered stream readies. The port valids
  ran through the admission count adders. The sums and compares are now
  formed from registers for each case of the beats accepted (e631920).
* The flow sized the outline from the synthesized area at 53%, so the added
  cells grew the die to 154.95 x 193.19 um (29,935 um2, over the locked
  29,400). The outline is now given as at RTL freeze (73692cd).
* Global routing stopped on stacked pins (GRT-0080): the scan stitch put
  ``scan_in[12]`` on the track of ``clk`` and ``scan_in[0]`` on that of
  ``hrdata[14]``. Each scan pin now takes the nearest free north track
  (3813aed).
* The equivalence check ended undecided (exit 2 after 574 s). The three
  result buffers sat behind two-bit pointers, and the reference and the
  netlist gave the unreachable index 3 different values. The pointers are
  one-hot now (09d55eb), and the check proves the placed netlist in 29 s.
* The floorplan check failed on 31 scan flops whose ``scan_en`` passed a
  clock inverter that the repair had chosen. The check now counts clock
  inverters as inverters.

The ECO stage found no violation on the extracted parasitics (setup +14.3 ps
at SS, hold +12.1 ps at FF) and left the layout unchanged.

Result
------

.. code-block:: text

   PASS  slack        48 of 48 items passed, 433 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  gatesim      24 of 24 items passed, 1333 s
   PASS  goals        5 of 5 items passed, 0 s
   slack setup/func/SS 0.014663 ns (at least 0), u_issue.index[1] to u_ingress.u_chn_skid.in_ready
   slack hold/func/FF  0.012108 ns (at least 0), u_accum.sum[160] to u_accum.sum[161]/SI
   goals bench_max_latency_cycles 40 (at most 40), die_area_um2 29109 (at most 29400)
   SIGNOFF PASS matlock_nce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS latency: every bundle judged in 12 runs within 40 cycles

The own checks passed on the same layout: equivalence (29 s), the four-state
reset check, the scan check on the placed and routed DEFs, the shift
simulation on the routed netlist (16 chains of 642 or 643 flops, 83,239
checks), the floorplan check, gated flops 99.45% and SLVT 18.95% of the
synthesized netlist, and idle power at 1.82% of full load (0.607 mW against
33.35 mW of standard-cell power at TT, worst of three seeds, also 0.606 mW
after traffic has drained).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005 (e72fab6)
     - Run 008 (09d55eb)
   * - Setup at SS, func
     - +1.3 ps
     - +14.7 ps
   * - Hold at FF, TT, SS
     - +9.9, +19.6, +32.1 ps
     - +12.1, +19.9, +28.1 ps
   * - Shift setup at SS
     - +195 ps (crossings bounded at 904 ps)
     - +4,827 ps (one tester clock, design review C1)
   * - Worst latency without backpressure
     - 61 cycles (own check failed)
     - 40 cycles
   * - Throughput, workload and LLRs last
     - 276.55, 276.55 elements/us
     - 276.55, 276.55 elements/us
   * - Cells synthesized, in the layout
     - 62,246, 74,503
     - 65,864, 77,859
   * - Utilization of the frozen core
     - 53%
     - 61.8% with the macros
   * - Wire
     - 355 mm
     - 380 mm
   * - Power at TT, workload
     - 66.1 mW
     - 67.1 mW
   * - IR drop VDD, VSS
     - 1.52%, 1.30%
     - 1.53%, 1.36%
   * - Clock slew, clk port skew, mean clk arrival at SS
     - 33.7 ps, 10.8 ps, 257 ps
     - 33.1 ps, 8.5 ps, 253 ps
   * - SLVT in the layout
     - 16.8%
     - 21.5%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 17 of 20 (2 more proved equivalent)

Worst paths
-----------

The worst setup path at SS now runs from the issue index to the channel
stream's registered ready, through the admission count (+14.7 ps). The next
ones are the mapper's multiply chain and the regeneration residual into the
term multiplier, which record 006 describes for run 005. We changed nothing
for them here: all have positive slack, and the admission path already
lost its port valids from the adders.

Not closed here
---------------

* Five mutants survive: 4, 23, 93, 94 and 109 (verification plan, section
  Mutants).
* The latency bound has no margin, and hold at FF has 12.1 ps.
* The ECO stage ran as a no-op. Its repair was shown on the run 005 layout
  and on a tightened scratch constraint (record 006), not on this layout.
