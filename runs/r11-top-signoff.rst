Top with the fixes of its first sign-off
========================================

Run r11 rebuilt ``irf_top`` from synthesis with the fixes listed in
r10-top-first-route: clusters of at most 20 um, delay buffers on the clock
pins of early port registers, slew and capacitance margins of 30% and 20%
without gate cloning, setup and hold margins of 20 and 25 ps, and one row of
core margin at the south and north edges. The clock steps after the tree::

   [INFO FLW-0986] clock balance: clock_north_0 registers at 552.6 ps against 554.0 ps
   [INFO FLW-0986] clock balance: clock_north_3 registers at 569.1 ps against 554.0 ps
   [INFO FLW-0991] port registers: round 1, 6 leaf groups delayed against the mean 553.5 ps
   [INFO FLW-0991] port registers: round 4, 1 leaf groups delayed against the mean 554.3 ps

Global routing had no overflow, and detailed routing reached 0 violations.
The flow's final report (flow constraints, ``scan_en`` free)::

   cells of the top 13721, 1870 um2; partitions 7
   slow: setup WNS -17.8 ps TNS -24.5 ps; hold WNS 19.2 ps TNS 0.0 ps;
   fast: setup WNS 232.5 ps TNS 0.0 ps; hold WNS -7.5 ps TNS -10.8 ps;
   slow partition pin leaves 296.4 .. 313.1 ps; top registers 489.1 .. 626.4 ps, mean 583.3 (1354 pins)

.. image:: irf_top_final.png

A first sign-off pass without drc (out folder ``build/signoff/top_r11``, stopped
after the timing checks) read:

.. list-table::
   :header-rows: 1

   * - Check
     - r10
     - r11
   * - structure, grid, crossings
     - 17 constant outputs, 386 cut-off VSS pins, 436 unqualified pins
     - pass
   * - electrical, slew at SS
     - 255 pins, worst 0.620 ns
     - 8 pins, worst 0.391 ns (``u_bypass/_6346_/A``)
   * - setup, func, SS
     - -19.4 ps, 3 endpoints
     - -5.4 ps, 2 endpoints (history entry to operand register)
   * - hold, FF
     - -18.1 ps, 136 endpoints
     - -7.5 ps, 6 endpoints (window-state unit to a history entry's scan input)

The full sign-off run (``signoff run signoff/irf_top.toml --record``, 8 cores,
70 minutes) ended::

   SIGNOFF FAIL irf_top (not signed off): 25 passed; failed: drc, slack, clocks, electrical
   fail rule/V6.S.1-2-3: 70 of 'Min. spacing between V6 : 45nm' at (395.56, 52.11) in irf_top ...
   fail slew/func/TT: 166.65 ps (at most 60), u_writeback/gen_entry[2].fields[22]$_DFF_P_/CLK; 9 of 1374 pins over

Levels, goals, gatesim (11 runs on the synthesized and 11 on the final
netlist), mutants, coverage, power (134.9 mW with each partition at its own
17.97 mW), IR drop (VDD 1.168%, VSS 0.857% of the 2.0% share) and the port
skew of the registers at the ports pass. The V6 markers come from the core
grid's stacked vias from M2 to M7, which have no ``-cut_pitch``.

The clock slew at TT stayed at 166 ps on 9 clock pins of one history entry:
the leaf net of ``u_writeback/gen_entry[2].fields`` holds eight registers at x
= 183 to 185 um and three more at 54, 212 and 213 um, so its wire runs 160
um. The tree builder's clusters were limited to 20 um for the tap nets, and
this gated net kept a far member. Not fixed in this run.

Flat timing
-----------

``checks/flat_timing`` timed both levels' final netlists in sta, with the
partition's SPEF read on each of the seven copies, one session a corner and
mode (451 s for the four)::

   corner  mode    setup WNS    setup TNS   hold WNS     hold TNS
   slow    func        -5.44        -9.14      19.18         0.00
   fast    func       198.88         0.00      -7.46       -22.94
   corner  mode     sinks  insertion   earliest     skew
   slow    func     25189     667.59     520.25   147.34
   fast    func     25189     448.89     323.05   125.83
   corner  mode     partition clock pins  top mean  partition     SRAM
   slow    func         317.73 to 335.94    622.52     547.73   576.70

The worst setup and hold paths are the top's own and equal sign-off's, so
the partitions' views lose nothing here. Insertion and skew miss: the
latest sink is a bypass operand register at 667.6 ps and the earliest a
partition register at 520.3 ps. The balance after the tree aimed the top's
registers at the partition pins' mean plus the partition view's latest
clock tree path, measured with placement parasitics, where the top's
registers read 554 ps. Routed, its tree came out about 30 ps slower in the
flow's own report and 75 ps after the partitions' registers in the flat
view. The aim should be the partitions' mean register latency less the
growth of the top's tree from placement to routing, about 510 ps at the tree
stage; that needs another run from the clock tree and is open.

A scratch run (not committed) took the target 40 ps lower. The top's mean
moved only from 622.5 to 604.0 ps and its earliest register to 495.7 ps, so
skew grew to 169.7 ps and insertion stayed at 665.4 ps. The spread of the
top's own registers (gated branches and the delayed port registers), not
only their mean, has to shrink.
