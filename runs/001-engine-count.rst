Engine count from the first synthesis
=====================================

The first full synthesis of the RTL at the SS corner (LVT, SLVT allowed,
registers kept, 0.952 ns) was repeated for each engine count. Each engine
synthesizes to about 30,000 cells against 26,000 planned: its register file
alone is 15,000 and its two CORDIC units, with six guard bits and two steps a
cycle, about 17,800 (unit synthesis). The covariance unit comes to 23,249
against 14,000, mostly in the eight lanes' two 17x17 products, which are split
over two stages for timing margin.

.. list-table::
   :header-rows: 1

   * - ``NUM_ENGINES``
     - Cells
     - Matrix interval with the engines alone (cycles)
   * - 1
     - 77,911
     - 8,841, over the 5,600 goal
   * - 2
     - 107,599
     - about 4,420
   * - 3
     - 138,162
     - about 2,950

One engine comes nearest 85,000 cells but misses the throughput by 58%, so it
is not an option. Two engines are the next nearest, keep the throughput with
21% of margin, and stay under the 110,000 synthesized cells that sign-off fits
on this machine in one level. Three would go past that. We set
``NUM_ENGINES = 2``, the default in ``rtl/jade.sv``.

The figure of 85,000 cells in the specification is an estimate. The locked
limits allow 170,000 cells as planned size, so 107,599 is within the size
check. The area, not the count, sets the outline.
