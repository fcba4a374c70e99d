Matlock-NCE integration notes
=============================

Matlock-NCE is delivered as one flat hard macro with its GDS, LEF, gate
netlist, Liberty views at SS and FF, SPEF and SDC. These notes cover what the
surrounding modem must provide and what it can rely on.

Clocks
------

* ``clk`` is the modem's 1,105.92 MHz core clock (904 ps), nine times the
  122.88 Msps sample rate. It must keep running through DRX, because the
  block's idle power target assumes a toggling clock with no traffic, and
  because ``rst_n`` takes effect only on clock edges.
* ``hclk`` is the 400 MHz fabric clock, asynchronous to ``clk``.
* In scan shift both clock pins carry the tester clock at 100 MHz.

Resets
------

* ``rst_n`` may be asserted asynchronously at any time. The core enters reset
  on the second ``clk`` edge after it falls and leaves it on the fourth edge
  after it rises. Hold it low for at least four ``clk`` cycles.
* ``hresetn`` must be released synchronously to ``hclk``, as AMBA specifies.
  The AHB slave uses it directly as a synchronous reset, so the first
  transfer after release is served. A system that releases ``hresetn``
  asynchronously must synchronize it before the block.
* After ``rst_n`` the channel estimator and the detector must restart all
  three streams at the first beat of the same bundle. The block cannot tell a
  bundle that one sender resumed in the middle from a new one.
* Either reset can be applied alone. A core reset clears the weight table to
  its reset contents, so software must write the table again afterwards. A
  fabric reset leaves the core streaming and the table unchanged, except that
  a weight write in flight may or may not have taken effect. Read it back.
* The core answers ERROR to register accesses while it is in reset.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``smp_*``, ``chn_*``
     - clk
     - 320 ps
     - 410 ps
   * - ``llr_*``, ``res_ready``
     - clk
     - 450 ps
     - 410 ps (``res_*`` outputs)
   * - AHB and ``hresetn``
     - hclk
     - 1.25 ns
     - 1.25 ns
   * - test ports, and every port in shift mode
     - clock of the port
     - 40% of the period
     - 40% of the period

Budgets count from the mean clock arrival at the block's registers. Every
port is timed with a BUFx4_ASAP7_75t_L driver and a 5 fF load. Every output
comes straight from a register.

Software
--------

* The weight table can be written only while ``STATUS.busy`` is 0, which
  means no bundle is open anywhere in the core. A write at another time is
  answered ERROR and has no effect. Pause the streams at a bundle boundary,
  wait for ``STATUS.busy`` to read 0, then write.
* ``STATUS[0]`` records a bundle whose ``_last`` flags disagreed or that ran
  past 128 elements. The result header of that bundle carries the same bit.

SRAM power
----------

The kit's SRAM views are abstract and typical only. For the static IR-drop
analysis each 256x128 macro counts 5 mW and each smaller one 3 mW, which
totals 26 mW for the six. Figures that rest on these views are estimates.
