Lane count from the first synthesis
===================================

The lane count was chosen from the first full-size synthesis, as the plan
asks: the count that comes nearest 50,000 cells. Both counts come from the
same RTL (commit 6b833a7) and the project's synthesis script at the slow
corner, with 4 threads. The LANES 3 run passed ``-parameter LANES=3`` to the
RTL reader in a scratch copy of the script and went no further.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell area (um2, with SRAMs)
   * - 2
     - 62,252
     - 9,534
     - 14,930
   * - 3
     - 74,828
     - 11,233
     - 16,657

LANES is set to 2. It is nearer 50,000 and carries 276.5 M elements/s against
the 275.2 M needed. Both counts are above the 50,000 estimate of the
statement of work. The mapper alone is about 18,000 cells, because it maps
all four layers of one LLR beat per cycle, and most datapath register enables
are built as multiplexers because the synthesis infers no clock gates from
them. Both are candidates for a smaller netlist, and neither is tried here.
The locked cell limit is 100,000, and the size check allows 1.5 times that.

The same LANES 2 netlist has 99.4% of its 9,534 flops behind a clock gate
and 16.8% SLVT cells, by the project's share script.
