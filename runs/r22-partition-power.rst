r22: revision 1.3, partition power
==================================

Revision 1.3 is a new partition that draws less power on the sign-off
workload, placed in revision 1.2's top layout (specification, section
Revision 1.3: partition power). Run r22 is ``make -j 3 signoff
SIGNOFF_FLAGS=--record`` in a clone of the repository whose build folder
began empty. The clone was made at commit c77142d, where ``make
irf_part-abstract`` and ``make irf_top-busy`` built revision 1.2 (00:10 to
03:03). It was fast-forwarded to commit 5b347b0 for ``make
irf_part_lp-abstract`` (from 02:13), and to commit 882dabe before
``make -j 3 signoff`` started at 03:40. That make found every stage of
revision 1.2 up to date, finished the new partition's final stage and views,
merged the top's GDS with it (after commit 20e2932, which makes that step's
log folder), ran the sign-off command on the five configurations and the
project checks on both revisions, and wrote the hand-off from revision 1.3.

Revision 1.2 came out as released: the partition's LEF, its three Liberty
views, its netlist and DEF, and the BUSY ECO's and the timing ECO's netlists
and DEFs equal run r21's byte for byte. The separate make of the new
partition was stopped by mistake at 03:01, during its detailed routing; the
routing tools ran to their end (0 violations) and wrote the stage's stamp,
and ``make signoff`` took the partition on from its final stage. The
partition's first two sign-off runs (``irf_part`` and ``irf_part-lp``)
started before the clone's parent folder had the lock's copy beside it, so
their lock check reads "not applicable"; the three top runs compared the
lock.

Where the power goes
--------------------

The tables come from sign-off's instance power (``power/instances.tsv``, TT,
the workload run ``test=workload,seed=1``) and the final netlist, by
``flow/common/power_units.py``: registers, clock cells and macros by their
names, and each other cell shared among the units whose registers, macro
inputs and ports its outputs reach ("logic" rows). Sign-off adds the
specification's 1.2 mW for each macro to these sums: 2.40 mW in both
revisions.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Partition, unit (mW)
     - Revision 1.2, r21
     - Revision 1.3, r22
     - Change
   * - SRAMs (Liberty power of the two macros)
     - 8.874
     - 0.627
     - -8.247
   * - read muxes (logic before the output registers)
     - 2.586
     - 0.713
     - -1.873
   * - clock gates and tree
     - 1.367
     - 1.338
     - -0.029
   * - swap snapshot registers and their logic
     - 1.048
     - 1.047
     - 0.0
   * - window array registers and next-value selects
     - 0.894
     - 0.925
     - +0.031
   * - write-back registers and their logic
     - 0.394
     - 0.324
     - -0.070
   * - read output registers
     - 0.215
     - 0.215
     - 0.0
   * - the rest (sequencer, read index registers, macro inputs, ports)
     - 0.191
     - 0.158
     - -0.033
   * - sum of the instances
     - 15.569
     - 5.347
     - -10.222
   * - sign-off ``power_mw`` with 2 x 1.2 mW
     - 17.969
     - 7.747
     - -10.222 (-56.9%)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition, by kind (mW)
     - r21
     - r22
     - Goal
   * - internal
     - 12.255
     - 3.222
     -
   * - switching
     - 3.048
     - 1.858
     -
   * - leakage
     - 0.267
     - 0.267
     -
   * - clock network
     - 1.391
     - 1.359
     -
   * - sequential
     - 1.667
     - 1.665
     -
   * - combinational
     - 3.638
     - 1.696
     -
   * - macro, with 2 x 1.2 mW
     - 11.274
     - 3.027
     -
   * - total
     - 17.969
     - 7.747
     - 14.38 at most

The macro clock gates took the macros' clock pin energy (1.345 pJ an edge on
each of ``rclk`` and ``wclk``) from every cycle to the 144 cycles of 3,428 in
which the workload's partition 0 swaps, which is the SRAM row. The read index
isolation took the read muxes' switching from 1.613 to 0.449 mW and their
internal power from 0.970 to 0.261 mW. Leakage is the macros' 0.258 mW in
both; the logic's is 0.009 mW, so no Vt recovery was tried. The snapshot and
its share of the tree stay, since gating them made the tree later (section
What failed on the way).

The top with the new partition
------------------------------

The top of revision 1.3 is revision 1.2's database (its database, DEF and
netlist equal byte for byte), with its GDS merged again with the new
partition. Sign-off counts each partition with the partition's own run.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Top, unit (mW)
     - Revision 1.2, r21
     - Revision 1.3, r22
     - Change
   * - seven partitions
     - 125.786
     - 54.230
     - -71.556
   * - wires to the partitions (repeaters of the broadcast)
     - 2.420
     - 2.435
     - +0.015
   * - north strip, with its input logic
     - 1.990
     - 1.990
     - 0.0
   * - bypass, with its input logic
     - 1.702
     - 1.702
     - 0.0
   * - clock gates and tree
     - 1.368
     - 1.370
     - +0.002
   * - crossbar
     - 0.989
     - 0.989
     - 0.0
   * - window-state unit, issue registers, register port, resets
     - 0.581
     - 0.582
     - +0.003
   * - scan and output ports
     - 0.571
     - 0.571
     - 0.0
   * - sign-off ``power_mw``
     - 135.407
     - 63.868 (goal 110.3 at most)
     - -71.539 (-52.8%)

The top's own 9.64 mW is unchanged within 0.02 mW, since its cells and
activity are those of revision 1.2. By kind the top reads internal 4.679,
switching 4.953, leakage 0.007, clock network 1.919, sequential 1.647 and
combinational 6.074 mW without the partitions.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Top, sign-off, ps
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - r21, ``irf_top-eco``, ``func``
     - +15.5
     - +44.2
     - +227.9
     - +26.4
     - +318.6
     - +13.7
   * - r22, ``irf_top-lp``, ``func``
     - +15.5
     - +44.2
     - +198.8
     - +26.4
     - +293.4
     - +13.7
   * - r21, ``irf_top-eco``, ``shift``
     - +454.8
     - +44.2
     - +705.0
     - +26.4
     - +841.5
     - +13.7
   * - r22, ``irf_top-lp``, ``shift``
     - +454.8
     - +44.2
     - +705.0
     - +26.4
     - +841.5
     - +13.7

Flat timing of revision 1.2's top with the new partition's netlist and
parasitics (``make check-flat-lp``), against revision 1.2's flat figures
(run r21):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Flat check
     - r21
     - r22
     - Limit
   * - setup WNS, SS, ``func``
     - +15.46 ps
     - +15.46 ps
     - 0
   * - hold WNS, FF
     - +8.04 ps
     - +13.29 ps
     - 0
   * - insertion from the corner pin, SS
     - 581.3 ps
     - 573.13 ps
     - 595 ps
   * - skew across the hierarchy, SS and FF
     - 63.7 ps, 40.4 ps
     - 54.11 ps, 38.86 ps
     - 100 ps
   * - top mean less partition mean, SS
     - -3.3 ps
     - -8.01 ps
     - 30 ps
   * - pins over the slew limit
     - 0
     - 21 at SS, 63 at FF
     - 0

The slower boundary arcs cost the top nothing that its runs can see: the
worst paths at the top are the top's own, and the flat hold is 5.3 ps better
and the insertion 8.2 ps earlier. The flat check fails only on the
partition's slew item, once in each of its seven copies.

Verdicts of run r22
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - ``make signoff``, r22
   * - ``irf_part``, revision 1.2
     - SIGNOFF PASS, 27 checks passed (lock not run, see above)
   * - ``irf_top``, revision 1.1
     - SIGNOFF PASS, 29 checks passed
   * - ``irf_top-eco``, revision 1.2
     - SIGNOFF PASS, 30 checks passed
   * - ``irf_part-lp``, revision 1.3
     - SIGNOFF FAIL, 27 passed, electrical failed (the slew item); goals
       power_mw 7.747 of 14.38 and die area pass, frozen passes
   * - ``irf_top-lp``, revision 1.3
     - SIGNOFF FAIL, 27 passed; frozen stopped ("run frozen.start is the
       final layout itself"), levels failed (the partition's report),
       goals stopped on cells_added, which the frozen check measures;
       power_mw 63.868 of 110.3 passes

The project checks passed on revision 1.2, and on revision 1.3 but for
check-lp-arcs and check-flat-lp, whose misses are above: the LEF equals
revision 1.2's, no SLVT and 78.5% RVT, four chains shift, four states, IR
split (VDD 0.264% + 0.632% = 0.896%, VSS 0.423% + 0.556% = 0.979% of 3%).
The hand-off of 30 files was written from revision 1.3 (the partition's
LEF and GDS from its own build, the top's GDS the merge of revision 1.3).
After the run, the top's configuration dropped its cells_added goal, since
the frozen check that measures it cannot run on an unchanged database, and
``make check-lp-top`` was added to compare the database, DEF and netlist
with revision 1.2's; the three files equal.

Release 1.3 was not run. The release bars allow no open item, and revision
1.3 has the partition's slew item and what follows from it open, so both
release runs would fail on them; the next step is the partition ECO.

Timing, cells and threshold voltage of the partition
-----------------------------------------------------

Worst slack in ps from sign-off, every corner and mode:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Partition
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - r21, ``func``
     - +112.4
     - +51.7
     - +210.9
     - +29.8
     - +253.5
     - +8.0
   * - r22, ``func``
     - +91.8
     - +54.0
     - +223.5
     - +30.9
     - +270.5
     - +13.3
   * - r21, ``shift``
     - +4612.4
     - +51.7
     - +4726.9
     - +29.8
     - +4792.0
     - +8.0
   * - r22, ``shift``
     - +4610.5
     - +54.0
     - +4723.5
     - +30.9
     - +4783.9
     - +13.3

The worst setup path of revision 1.3 is ``rd_valid_q`` through the index
isolation to ``window.read_data_b[7]`` (+91.8 ps at SS). The final stage
report of the two revisions:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Final stage
     - r21
     - r22
   * - cells (hold buffers, clock buffers)
     - 25,759 (1,137, 526)
     - 24,671 (297, 521)
   * - utilization
     - 53.4%
     - 52.4%
   * - flop latency at SS, mean, skew
     - 206.5 to 242.8 ps, 223.1 ps, 36.3 ps
     - 212.6 to 243.0 ps, 228.8 ps, 30.4 ps
   * - macro clock pins at SS
     - 251.4 to 252.9 ps
     - 212.4 to 219.4 ps
   * - clock skew (sign-off)
     - 36.3 ps
     - 30.4 ps
   * - IR drop, VDD and VSS (1.0% share)
     - 0.985%, 0.851%
     - 0.264%, 0.423%

Cells by threshold voltage (checks/vt_report.tcl on the final databases):
revision 1.2 has no SLVT and 78.7% RVT of 25,759 instances, revision 1.3 no
SLVT and 78.5% RVT of 24,671 (LVT 5,303).

Sign-off found 9 pins over the 0.32 ns slew limit at FF and 3 at SS, all on
one net::

    fail slew/func/FF 9 pins over; worst _39679_/C 0.3255 ns (at most 0.32), _39503_/C 0.3253 ns (at most 0.32)
    fail slew/func/SS 3 pins over; worst _39679_/C 0.3208 ns (at most 0.32), _39503_/C 0.3206 ns (at most 0.32)

The net is bit 2 of read port b's isolated index: the isolation gate
drives an INVx13 LVT, which drives 56 OA211 inputs of that port's mux. The
flow's repair, on estimated parasitics with the 15% slew margin, left it,
and the flow's own final report shows the same 3 pins at SS (worst 320.81
ps), which no step after routing repairs. The fix is a scripted ECO on the routed partition that splits the
net with a buffer. It was not made, and the item is on signoff/pending.

Boundary arcs and insertion
---------------------------

The LEF of revision 1.3 equals revision 1.2's byte for byte, and the frozen
check found no change of ports, pins, pin order or outline. The insertion of
the slow view is 7.6 ps earlier (``max_clock_tree_path`` rise 236.3 to
228.7 ps, fall 249.0 to 239.1 ps). Most other arcs are slower
(checks/liberty_arcs, slow views)::

    irf_part: 736 arcs judged, 646 slower by more than 0 ps, 344 reported only, 0 pins or arcs in one model only
    FAIL liberty_arcs: 646 of 736 arcs slower than released by more than 0 ps

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Arcs, slow view
     - Worst change
     - Cause
   * - clock to ``rd_data_a/b/c``
     - +10.0 ps
     - the output registers' clock, with the flops' mean 5.7 ps later
   * - setup of ``wb0_data``, ``wb1_data``, read indexes
     - +9.9 ps, +16.8 ps
     - input buffering and hold repair placed anew
   * - setup of ``rd_valid``, ``wb0_valid``, ``wb1_valid``
     - +47.3 ps
     - the read valid now also drives the index isolation
   * - setup of ``swp_*``, ``rst_n``
     - +5.2 to +19.2 ps
     - placed anew
   * - scan ports (``shift`` only at the top)
     - +98.3 ps
     - chains stitched anew

This is a miss of the plan's bar, which is on signoff/pending. The top's runs
with the new views (section The top with the new partition) show what it
costs there.

What failed on the way
----------------------

Each attempt below was judged at the floorplan or the tree stage, before any
routing, in the working build, whose figures the clone's make repeated where
it ran the same inputs (the tree stage report of both was the same).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - What the tool reported
     - Fix
   * - Isolation of the write-back data as well as the read indexes, in RTL
       AND gates
     - Synthesis grew by 127 um2, and the floorplan stopped:
       ``[ERROR FLW-0951] predicted final utilization 55.5% exceeds 54%``.
       Synthesis alone, with the macros: no isolation 3,400.1 um2, read
       isolation 3,434.0, write-back isolation 3,512.9, both as library
       cells 3,520.8, read isolation as library cells 3,405.3 (revision
       1.2: 3,415.1).
     - Read isolation only, as library cells (``irf_isolate``).
   * - The isolation wrapper's instance named ``cell``
     - Sign-off's design check stopped: ``syntax error, unexpected cell``
       (a SystemVerilog keyword for the simulator).
     - Renamed ``gate``.
   * - Clock edits and repair in the tree stage's session
     - ``Signal 11 received`` in ``rsz::RepairDesign::repairDriver`` after
       the gates' rebalance had destroyed freed clock buffers. The same
       repair on the saved database in a new session finished, and in
       session it finished without the rebalance.
     - Repair, scan stitching and detailed placement run in a session of
       their own (``flow/irf_part/lp_post_clock.tcl``).
   * - Snapshot shift registers behind 16 clock gates
     - Tree stage: flops 229.8 to 290.3 ps at SS, mean 261.4 ps, skew 60.6
       ps, against revision 1.2's 212.7 to 250.8 ps, mean 230.8 ps, skew
       38.0 ps. The tree builder put three more delay stages ahead of the
       free-running register tree.
     - The snapshot keeps revision 1.2's logic.
   * - Macro clock gates left to the tree builder
     - Flops 236.0 to 269.9 ps, mean 257.1 ps: one more delay stage ahead of
       the register tree.
     - The gates are held out of the tree and hung on it afterwards, and
       the delay stage that the builder still adds ahead of the register
       tree's root beyond revision 1.2's one is taken out
       (``FLW-0927 register tree root: 2 delay stages, 1 taken out``).
   * - Macro gate taps within 45 um of the macros
     - The gate's own stage is 88 ps at SS, so the leaf taps near the macros
       put the macro pins at 313.5 and 318.8 ps against a mean of 245.5 ps.
     - Twelve candidates anywhere in the partition, each measured: 226.3
       and 232.7 ps against a mean of 232.9 ps at the tree stage.

Verification
------------

The released (locked) bench passes on the patched partition with the
released top, 12 runs, and the BUSY bench of revision 1.2 on both patches
(``irf_top-lp``), 12 runs; both print 3.0 operands per cycle, latency 5 and
reissue 13. Mutants on the patched partition RTL: 30 of 30 and 20 of 20
caught, none replaced as proved equivalent, so no survivor is listed;
coverage 100% of 77 lines and 44 branches. Equivalence and the RTL check
prove the final netlist against the patched RTL. A reader who had no part in
the plan ran the released and the patched partition side by side for
198,000 cycles in each of three runs (protocol traffic, random core resets,
random ``scan_en``), comparing every output, window register and macro row
in every cycle, with no difference. That simulation is the reader's own and
is not in the repository.
