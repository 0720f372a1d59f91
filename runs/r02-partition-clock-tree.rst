Partition outline, clock tree and scan order
============================================

Run r01 placed ``irf_part`` on an 88.56 x 85.59 um die at +43.5 ps and built
its clock tree at +7.6 ps setup and +10.0 ps hold, but 48.5% utilization left
the partition too tall for a 2:1 top, and hold repair added 1,801 buffers.

Diagnosis
---------

The hold buffers were counted by the pin they drive: 621 drove scan inputs
directly and 752 were chained buffers, most of them on scan hops. The chains
had been stitched by placement before the clock tree, so consecutive flops
often sat under different clock gates. The 31 clock gates had a shallow tree of
their own, reached at about 99 ps against 247 ps for the flops, and their
branches arrived far from the flops on other branches. The tree builder had
also added 888 clock cells, many of them dummy loads.

Fixes in r02
------------

- Outline 90.72 x 78.84 um core, 90.72 x 79.38 um die, derived in the
  specification (section Floorplan) for 54% at most and a 2:1 top.
- Chains re-stitched after the clock tree in tree order, so that 2,965 of the
  3,397 hops share a leaf net (547 before).
- Clock gates upsized to ICGx4 LVT, driving their leaf buffers directly and
  hung on the register tree where their arrival fits. Each SRAM pair has its
  own buffer fed from a tap chosen for the flops' mean arrival. No dummy loads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
   * - r01 place
     - 24,023
     - 48.5%
     - +43.5
     - -10.6 (no tree)
     -
   * - r01 clock tree
     - 26,717
     - 50%
     - +7.6
     - +10.0
     - 1,801
   * - r02 place
     - 24,044
     - 50.7%
     - +5.9
     - (no tree)
     -
   * - r02 clock tree
     - 25,568
     - 53.2%
     - +4.8
     - +9.6
     - 1,002 (9 on scan inputs)
   * - r02 global route
     - 25,571
     - 53.3%
     - +0.7
     - +10.3
     - 1,005

Global routing had no overflow (M2 56%, M3 56%, M4 40%, M5 22%, M6 7%).
Flop clock latency at SS is 215 to 245 ps (mean 230, skew 30 ps) and the SRAM
clock pins arrive at 259 ps, so flops and SRAMs together span 44.5 ps, over
the 40 ps share of the partition. The gated branches still arrive 97 to 121
ps, because each gate's 64 flops span the whole bit-sliced width.

The hold repair that remains (527 buffers on SRAM inputs, 465 on flop inputs)
is the data-side delay that the specification plans for the SRAM inputs and
the port inputs with a zero minimum delay. The lower partition count
(25,568) does not change the choice of THREADS in run r01: 8 threads
would give about 214,300 cells and 7 about 188,100, and 7 is still nearer.

Scan shift after the restitch
-----------------------------

The scan shift simulation (``checks/scan_shift``) on the r02 clock-tree
database failed on one chain::

   chain 1: 850 flops on core_clk, not inverting, 867 bits checked, 454 wrong
   chain 1: bit 2 out as x, expected 1

The restitch after the clock tree moved port ``scan_out[1]`` to a new net, and
the net it left, still named ``scan_out[1]``, carried the buffered partition
reset. The written netlist joined the two, so the port had two drivers. The
restitch now renames the net that a port leaves, and the rebuilt clock-tree
database (run r06) shifts all four chains with 0 wrong bits. The databases of
r02 had the fault and are not used for the views.
