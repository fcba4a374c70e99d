004: first whole sign-off run on the routed layout
==================================================

We routed the full design (LANES = 2) at commit 03d5713 with ``make finish``
on 8 threads, wrote the hand-off views with ``make views``, and ran the whole
sign-off command (``signoff run signoff/matlock_nce.toml -j 8``) on that
layout in both modes (``func`` and ``shift``) and at SS, TT and FF. The
sign-off configuration was that of commit 0391ac5, which adds the crossing
and unread-input entries.

Result
------

26 checks passed, ``drc`` and ``record`` failed, and ``lock``, ``frozen``,
``antenna``, ``rebuilt``, ``levels`` and ``faults`` did not apply. The lock
was not compared because the run was made in a clone outside the project's
usual place. ``record`` failed only because ``runs/signoff.csv`` had no row yet.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 224 s
   PASS  clocks       16 of 16 items passed, 1034 s
   PASS  ir           2 of 2 items passed, 753 s
   FAIL  drc          3 of 5 items passed, 938 s
         fail rule/M7.W.2: 117 of 'Max. horizontal width of M7 : 640nm'
         fail rule/V6.S.1-2-3: 1078 of 'Min. spacing between V6 : 45nm'

========================  =========  ============  ============
Figure                    SS         TT            FF
========================  =========  ============  ============
setup slack, func         +5.7 ps    +138.8 ps     +204.2 ps
hold slack, func          +29.3 ps   +20.2 ps      +10.6 ps
setup slack, shift        +197.3 ps  +427.9 ps     +555.2 ps
hold slack, shift         +29.3 ps   +20.2 ps      +10.6 ps
clk mean arrival          257 ps     190 ps        153 ps
========================  =========  ============  ============

Other figures of the run: clock skew 20.8 ps, port skew 11.8 ps, clock slew
26.7 ps, power 66.6 mW at TT on the workload (38.5 mW of it the SRAMs' own
figure), static IR drop 0.90% on VDD and 0.87% on VSS, 358 mm of signal wire,
no router violations, coverage 100% of lines and 99.3% of branches, mutants
96.7% and 85.0% in control, bench 276.55 elements per microsecond and a
latency of 40 cycles.

Diagnosis
---------

Both DRC rules fail in the core grid's via stacks from the M6 straps to the M9
straps. M7 carries no power straps, so each stack lands on an M7 pad as wide
as the M9 strap (1.6 um), and M7 allows 0.64 um in its non-preferred
direction. The V6 cuts of the same stacks sit closer than 45 nm, although the
connection was given a cut pitch of 0.114 um, so the pitch does not reach the
intermediate cut layers of the stack.

Next
----

- M9 straps narrower than 0.64 um at half the pitch, or M7 power straps with
  their own M6-to-M7 connection and cut pitch. The drop of 0.90% leaves room
  for narrower straps against the 3% limit.
- Rerun the flow from the floorplan, then ``--only drc``, then a whole run.

Not checked in this run: the idle against full-load power ratio (the
project's own script is not in yet), and the scan shift simulation on the
routed netlist (it ran on the placed netlist in CI).

A second whole run on the same layout with ``--record`` (configuration of
commit 0666553, with ``signoff/pending``) ended SIGNOFF OPEN: 26 checks
passed, ``drc`` is open on the pending list, and its 16 figures were written
to ``runs/signoff.csv``, which the sign-off command writes.
