017: scan enable timed at sign-off
==================================

Up to release 1.1 both sign-off modes held ``scan_en`` by case analysis, 0 in
func and 1 in shift, so no sign-off check timed its switching between shift
and capture. Shift mode now leaves it free (``constraints/shift.sdc``), so
its paths to every SE pin and clock gate test enable are timed for setup and
hold at 100 MHz at SS, TT and FF, against the shift mode's port budget of 0
to 4 ns. Func still holds it at 0.

The shift SDC cuts hold from ``clk`` to ``hclk``, since no chain passes that
way and the functional crossings would fail it under one tester clock. The
cut also took ``scan_en``'s launch on ``clk`` to the 67 ``hclk`` flops of
chain 0 and the AHB slave's gate, so ``scan_en`` got a second port delay on
``hclk`` (``constraints/matlock_nce.sdc``). The first sign-off run of the
shift mode on the integration layout of run 016 (``--only timing,crossings``,
6 threads, 10 min) then failed:

.. code-block:: text

   FAIL  slack        46 of 48 items passed, 529 s
         fail hold/shift/TT: -0.017543 ns (at least 0), scan_en to u_regs.core_hold[2]$_DFFE_PP_/SE; 30 of 31502 endpoints miss
         fail hold/shift/FF: -0.028242 ns (at least 0), scan_en to u_regs.core_hold[2]$_DFFE_PP_/SE; 36 of 31502 endpoints miss
   PASS  crossings    9 of 9 items passed, 606 s

Every miss was the launch on ``hclk`` reaching a ``clk`` flop. That launch
counts from ``hclk``'s mean arrival, well ahead of ``clk``'s because
``hclk``'s tree is short, while the ``clk`` flops' own requirement is the
launch on ``clk``. A hold cut of the launch on ``hclk`` towards ``clk``
removed the misses (+6.8 ps at FF), but sign-off's exception check found that
the cut, written through the ``scan_en`` port or through its buffer's pin,
matched no path in any mode, and failed it. So shift mode has no launch on
``hclk``: its hold cut from ``clk`` to ``hclk`` now starts on the ``clk``
registers alone, and ``scan_en``'s launch on ``clk`` keeps its hold check at
the ``hclk`` loads. Func keeps the launch on ``hclk``, which the flow times at
those loads. Both cuts are between the two clocks, so no proof inside one
clock is needed.

The release layout with the final constraints (run 018; ``make
scan-enable-timing`` on its sign-off folder):

.. list-table::
   :header-rows: 1

   * - ``scan_en`` to
     - pins
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``clk`` scan flops
     - 10,208
     - +4,909.9 ps
     - +146.9 ps
     - +62.1 ps (``u_regs.core_hold[2]``)
   * - ``clk`` clock gates
     - 10
     - +4,917.5 ps
     - +371.6 ps
     - +194.4 ps
   * - ``hclk`` scan flops
     - 67
     - +5,200.2 ps
     - +251.4 ps
     - +138.9 ps (``u_regs.request_index[1]``)
   * - AHB slave's gate
     - 1
     - +5,325.5 ps
     - +454.9 ps
     - +239.9 ps

Every one of the 10,286 SE pins is timed for setup and hold at both
corners, and none is below zero. Shift mode as a whole passed with +4.82 ns
of setup at SS and +6.8 ps of hold at FF (a scan hop in the mapper), and the
exception check passed with 15 exceptions. The timing checks of the sign-off
run took 51 minutes, where the whole release run of 1.1 took 20, most of it in the audit of the
exceptions with ``scan_en`` free. On the 1.1 constraints the same report
fails, since setup was untimed at all 10,286 pins.

The crossing check passes in shift with the existing entries, because it
takes ``scan_en`` as 0 there, as in func. With ``scan_en`` low both clock pins
carry the tester clock, so the functional paths between ``hclk`` and ``clk``
become capture paths. They are timed for setup and their hold is cut as in
func, so the pattern generator must mask the registers that capture them
(integration notes, section Scan).

The flow reads the same SDC, so its hold repair now also sees ``scan_en``'s
launch on ``hclk`` at the ``hclk`` loads.
