First synthesis and the choice of THREADS
=========================================

Runs r01 (``irf_part`` synthesis, placement and clock tree) and r03
(``irf_top`` synthesis and placement with a stand-in partition view) gave the
first cell counts of both levels. Placed cells are counted without taps, fill
and decap, as the sign-off command counts them.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Placed
     - After clock tree and hold repair
   * - ``irf_part``
     - 25,116 (3,401 flops, 31 clock gates)
     - 24,023
     - 26,717 (888 clock tree cells, 1,801 hold buffers)
   * - ``irf_top``, own logic at 8 threads
     - 7,985 (1,412 flops)
     - 9,073
     - about 9,800 (estimate: the partition's growth from placement to the
       clock tree, 11%, less the hold share, applied to the top)

The partition grew by 6% from synthesis to the clock tree. The top's own
logic scales with the thread count in its crossbar, decoders and per-thread
state. About 9,100 cells are taken for 7 threads and 8,400 for 6.

.. list-table::
   :header-rows: 1

   * - THREADS
     - Estimated total placed cells
     - From 196,000
   * - 8
     - 8 x 26,717 + 9,800 = 223,500
     - +27,500
   * - 7
     - 7 x 26,717 + 9,100 = 196,100
     - +100
   * - 6
     - 6 x 26,717 + 8,400 = 168,700
     - -27,300

THREADS is therefore set to 7. Throughput is unchanged, since one thread
issues per cycle at any thread count. The partition is 16% larger than the
plan's estimate of 23,000 cells. Most of the difference is in the three 32 to
1 read multiplexers of 64 bits and in the scan-shift hold repair.

Seven partitions need their own floorplan and pin plan, given in the
specification (section Floorplan). The north row keeps four partitions and the
south row three, and the south-west slot holds the window-state unit and the
register port beside the west pins. The die keeps its four columns and its
2:1 shape. There are 14 SRAM macros and 31 scan chains.

Not checked: the top's count after its own clock tree, which r03 did not
reach. A later pass that removes much of the hold repair could move the
partition towards 24,500 cells, where 8 threads would come nearer. The choice
is made on the counts measured here, as the specification requires.
