032: admission mend at two and three lanes, and the layouts of 1.2, 1.3, 2.0 and 3.0
=====================================================================================

Two faults in the ingress admission rules were found by simulation of the
released RTL (design review, cases M1 and M2), and the locked testbench now
holds both: last_mismatch ends with short clean bundles right behind
mismatched ones at every frame phase, and llr_last with the sample or channel
stream starting 4 or 8 cycles late.

Cause
-----

* M1, every part. A stream's count held its beats past a mismatched
  bundle's length until the bundle closed, in the skid buffer and in the
  slot. The ahead test compared the counts, so that stream looked ahead when
  it offered the first beat of the next bundle, and the place and
  bundle-start rules (the frame reservation at three lanes) were skipped for
  a beat that completed an element. At three lanes the reservation also
  booked an element as a bundle end only when the completing beat carried
  its own ``_last``.
* M2, three lanes. The reservation placed elements a frame later than issue
  took them when the sample beat that completed an element came well after
  its LLR beat, and nothing brought the copy back while the LLR stream kept
  it full. At the next long bundle's end the beat after it was refused for
  7 cycles and lane 2 stayed idle for a frame.

Fix
---

* Ahead from places (every part). Each port keeps its place in the element
  sequence, its bundle and the beats it has accepted in it, and a stream is
  ahead when another stream's place is behind its own. A port inside a
  bundle that issue has closed stands at the start of the oldest open one.
  The counts still bound a stream that is not ahead.
* Lengths (three lanes). The ingress keeps each open bundle's length, the
  smallest end accepted at any port, and a stream whose next beat lies past
  it is ahead too. The reservation books an element in the cycle in which
  its completing beat is accepted, and as a bundle end when it is the last
  by the length, whichever port's ``_last`` gave it.
* Repacking (three lanes). The elements booked and not issued are counted,
  split by the window in which they were booked, with the bundle ends among
  them. Each cycle they are packed again, three to a frame, from the current
  window's frame (those of earlier windows) or the next (those of this
  window), and the copy takes that packing where it is earlier, with at most
  one end among the elements and no slot wait behind a short bundle.
  Assertions check that every issued element was booked and that the counts
  stay in range.

The first form of the places (a compare for each pair of ports and each
case of their beats, lengths at two lanes too) made the ingress 844.8 um2
against 729.9 before the mend (the ingress alone, synthesized for area) and
left the port paths at -380 ps in synthesis. The committed form gives the
no-beat and beat cases from one difference per pair, judges a last beat
from the bundles alone, forms each port's admission for each case of its
own beat before the port signals select it, no longer moves the places with
the close decided in the cycle (which came from issue's own late logic), and
takes the ends of a cycle into the lengths in the next: 761.7 um2.

Model and bench
---------------

The admission model (``model/admission.py``) follows the new rules
(``released`` at two lanes, ``three-lane`` at three, with the rules before
the mend as ``counts`` and ``three-lane-counts``) and runs the failing
sequences of last_mismatch and llr_last as directed cases at every frame
phase. ``--bench``, with its default 2,000 random patterns:

.. code-block:: text

   rules                 bundles behind a mismatch   late start   worst latency   lowest full rate
   counts (two lanes)    43 cycles                   2.000        43              2.000
   released              39 cycles                   2.000        40              2.000
   three-lane-counts     43 cycles                   2.970        43              2.970
   three-lane            40 cycles                   3.000        40              3.000

A stress of 5,000 random patterns (seed 7) on the new rules kept 40 cycles
and full rate at both lane counts, and no longer finds the 41-cycle bundle
of run 028. The bench (``signoff run --only design,bench``) passes all 12
runs at two and three lanes on every form above: 276.55 and 414.82
elements/us, latency 34 and 35 cycles on the workload, 40 at worst, and the
three-lane latency assertion holds in every run.

Layouts
-------

Any change of the ingress moved the synthesis of unchanged units as well,
and with it the layout, so the parts were laid out again on each form. Runs
repeat exactly: a rerun of the same sources with another thread count gave
the same slacks. Worst setup at SS after the finish stage, as the flow
reads it:

.. code-block:: text

   form                                   1.2       1.3       2.0 (813.8 ps)   3.0
   first form (compares for every case)   +6.7      -         -6.4             -63.4
   three-lane repacking stored, 3 copies  -         -         -                -22.4
   three-lane pending count registered    -         -         -                -35.6 (global route)
   committed RTL                          +5.2      +6.9      -21.5            +3.8
   committed RTL, operator choices        -         +6.4      -34.0            -43.4
   committed RTL, 3.0 tree hook           -         -         -                +7.0

The grade missed at 813.8 ps on every form, by up to 34 ps, in the term
stages' products, the result unit and the accumulator, whose RTL the mend
does not touch. Its release layout (run 025) had 6 ps to spare there. The
operator choices of the released syntheses (``synthesize -like``) did not
steady it. 2.0 is not mended in this run.

At three lanes the committed RTL left sign-off setup at +3.1 ps, on the
paths from ``llr_valid`` to the three ready registers and the ingress gate's
enable. After the tree, ``flow/post_cts_lanes3.tcl`` gives the ingress gate
the LVT cell (16 ps shorter enable setup) and clocks the three ready
registers one BUFx2 after their leaf. Paths from the ready registers start
some 400 ps before the port valids and keep that margin. Sign-off slack then
read +7.04 ps setup and +5.57 ps hold.

Sign-off
--------

The whole sign-off runs with ``--record`` ran inside ``make signoff-1.2``,
``make signoff-1.3`` and ``make signoff-3.0`` on this machine's builds (1.2
and 1.3 from a94b39a, 3.0 from 02aed30), with their own checks, views and
capture mask lists:

.. code-block:: text

   SIGNOFF PASS matlock_nce: 28 passed; setup +7.124 ps, hold +7.824 ps, cells 65613 / 73444,
                cell area 10339.4 um2, power 65.66 mW, wire 386.9 mm
   SIGNOFF PASS matlock_nce-eco: 28 passed; setup +7.046 ps, hold +7.296 ps, cells 65245 / 73165,
                cell area 10288 um2, power 65.27 mW, wire 387.7 mm
   SIGNOFF PASS matlock_nce_lanes3: 28 passed; setup +7.040 ps, hold +5.573 ps, cells 80035 / 88751,
                cell area 12467 um2, power 88.70 mW, wire 473.6 mm

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - 1.2
     - 1.3
     - 3.0
   * - Latency over every bench run
     - 40 cycles at worst
     - 40
     - 40
   * - Equivalence (placed netlist for 1.2, routed for 1.3 and 3.0)
     - exit 0, 25 s
     - exit 0, 28 s
     - exit 0, 38 s
   * - Full load, idle (mean of three seeds, TT)
     - 31.75 mW, 0.408 mW (1.28%)
     - 31.28 mW, 0.423 mW (1.35%)
     - 42.99 mW, 0.472 mW (1.10%)
   * - Spares, worst register reach
     - 994 (1.35%), 13.7 um
     - 980 (1.34%), 13.8 um
     - 1,176 (1.33%), 13.8 um
   * - Scan chains
     - 16 of 643 or 644
     - 16 of 643 or 644
     - 16 of 756 or 757
   * - SLVT synthesized, in the layout; gated flops
     - 17.2%, 7.7%; 99.45% of 10,309
     - 16.0%, 8.8%; 99.45% of 10,309
     - 21.0%, 11.5%; 99.53% of 12,115
   * - Timing model at SS, clk; views check
     - 897.0 ps; 1,171 passed
     - 897.1 ps; 1,171 passed
     - 897.0 ps; 1,171 passed
   * - Capture mask list
     - 300 registers
     - 2,703 registers
     - 2,703 registers

3.0 keeps 33 um2 of its 12,500 um2 area limit and 0.6 ps of its 5 ps hold
target at FF. Its coverage fell to 99.3% of lines and 97.2% of branches
(limit 90%). The bench does not reach the place of a port still inside a
bundle that issue has closed, nor two cases of the repacking (nothing
booked while the copy holds a frame, and an end booked before the bundle
being placed), by the coverage report's list. 1.2's full-load power rose
from 31.61 to 31.75 mW, still above its 31.34 mW limit, and its row in
``tb/pending`` gives the new figure. 1.3 meets its own
31.77 mW. The grade's sign-off on the committed RTL (``--only slack,size``)
read setup -20.5 ps at SS, 363 of 21,323 endpoints missing, and hold +8.2
ps; its two rows stand in ``tb/pending``.

Not done
--------

* 2.0 is not mended. Its release layout is that of commit 6964365, with the
  old admission rules. Its own checks and views were not run on the mended
  layout, and no functional ECO of the release layout was tried.
* Of the release runs, ``make release-1.2`` (27 min) and ``make
  release-3.0`` (29 min) ended SIGNOFF PASS with 29 checks each, the
  records compared. ``make release-1.3`` was not run, and no clean checkout
  ran ``make signoff``.
* The layouts of 1.2 and 1.3 are new, so chip integration takes their views,
  scan chains and capture mask lists afresh. 1.3 is no longer a metal-only
  change of 1.2.

