Top with its register clock structure and the routed clock trim
===============================================================

Run r14 rebuilt ``irf_top`` from synthesis on the RTL of r13 and the
partition views of r09, with the clock structure, the core grid and the
mesh of the specification (sections Clocks and clock tree, Power). It
started from commit 9e11f84, and its ECO stage from commit 64cd00e (the
ECO scripts changed three times during the run, see below).

Clock tree step
---------------

Every register of the top hangs on a leaf driver. The 31 clock gates got 59
copies, the 1,354 ``core_clk`` registers of the top sit behind gates or leaf
buffers, and the north risers have drivers of their own::

   [INFO FLW-0981] clock tree: trunk of 6 buffers over 294 um, H-tree to 7 partition pins, 31 gates with 59 leaf copies, 10 nets for the tree builder
   [INFO FLW-0983] clock tree: partition pins 304.1 .. 309.3 ps (skew 5.1 ps), top registers' mean 450.4 ps
   [INFO FLW-0989] clock balance: aim 488.7 ps (partition paths 184.0 .. 236.3 ps, growth 29 ps)
   [INFO FLW-0991] clock balance: 1354 top registers at 480.3 .. 508.0 ps, mean 493.5 ps

These are placement estimates. Global routing had no overflow, and detailed
routing ended with 0 violations in 30 minutes on 10 threads.

Routed and extracted
--------------------

On the final SPEF the top's registers spread from 462.3 to 561.1 ps (mean
520.0 ps) against a routed aim of 507.3 ps. Each tap stayed tight, but the
taps moved apart by different amounts from their estimates, as review row
R11 had foreseen:

.. list-table::
   :header-rows: 1

   * - Tap
     - Leaf drivers
     - Placement estimate (ps)
     - Routed (ps)
   * - north, column 1
     - 24
     - 481.0 to 501.3
     - 524.4 to 544.7
   * - north, column 2
     - 48
     - 480.9 to 499.0
     - 541.4 to 560.5
   * - north, columns 0 and 3
     - 19
     - 484.4 to 507.6
     - 483.7 to 500.5
   * - spine, columns 1 to 3
     - 26
     - 484.8 to 502.4
     - 462.3 to 495.2
   * - south-west slot
     - 36
     - 481.3 to 499.8
     - 474.2 to 495.4

The north taps of columns 1 and 2 had no delay stage to remove, so they
stayed late, and the trim raised the early leaf drivers to the aim. The
flow's final report at this point read setup -29.7 ps at SS and hold -27.1
ps at FF. Global-route parasitics were also tried as a guide and read the
taps 40 to 60 ps late in a different order (north column 3 latest), so the
trim stays on the extracted database.

ECO stage
---------

The first two attempts stopped. In the first, the incremental detailed route
met connectivity breaks on 484 nets that had not been touched and ended in a
segmentation fault: the session had extracted the database before routing
it, and extraction drops the router's patches. In the second, the timing
repair stopped with RSZ-0074 (no global routes in a loaded database for the
resizer's buffering). The stage now runs three sessions: the clock trim and
slew repair on the final SPEF, the extraction of the trimmed database, and
the timing repair on that extraction, by sizing and Vt for setup and by hold
buffers::

   [INFO FLW-0994] eco: aim 507.3 ps, 80 leaf drivers delayed
   [INFO FLW-0992] eco clock: 555 cells added, 943 nets to route again
   [INFO FLW-0993] eco clock: setup WNS -6.8 ps, hold WNS -7.6 ps, top registers 490.8 .. 546.0 ps, mean 521.4 ps
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 63 hold buffers.
   [INFO FLW-0992] eco timing: 63 cells added, 130 nets to route again

Both incremental routes ended with 0 violations. The variant's final report
(flow constraints, ``scan_en`` free)::

   cells of the top 13498, 1856 um2; partitions 7
   slow: setup WNS 12.1 ps TNS 0.0 ps; hold WNS 12.2 ps TNS 0.0 ps;
   fast: setup WNS 295.6 ps TNS 0.0 ps; hold WNS 4.8 ps TNS 0.0 ps;
   slow partition pin leaves 288.6 .. 305.5 ps; top registers 490.8 .. 546.5 ps, mean 521.6 (1354 pins)

.. image:: irf_top_final.png

Flat timing
-----------

``checks/flat_timing`` on both levels' final netlists (203 s)::

   corner  mode    setup WNS    setup TNS   hold WNS     hold TNS
   slow    func        12.08         0.00      52.39         0.00
   fast    func       247.31         0.00       8.04         0.00
   corner  mode     sinks  insertion   earliest     skew
   slow    func     25189     583.52     512.32    71.21
   fast    func     25189     382.68     316.57    66.11
   corner  mode     partition clock pins  top mean  partition   offset     SRAM
   slow    func         309.85 to 328.22    557.07     537.76    19.31   566.73
   fast    func         200.98 to 215.07    359.12     334.16    24.96   350.35
   PASS flat_timing: slow_func slow_shift fast_func fast_shift meet setup, hold, skew, insertion and the register means (203 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r14
   * - insertion from the corner pin, SS
     - 667.6 ps
     - 583.5 ps (limit 595)
   * - skew across the hierarchy, SS and FF
     - 147.3 and 125.8 ps
     - 71.2 and 66.1 ps (limit 100)
   * - top register mean less the partitions', SS
     - 74.8 ps
     - 19.3 ps (limit 30)
   * - flat setup at SS, hold at FF
     - -5.44 and -7.46 ps
     - +12.08 and +8.04 ps
   * - partition scan input of window register 2, bit 32
     - -2.42 ps
     - met

The partition scan input that the flat check had found at -2.42 ps in r11
is met. Its cause was the offset of the two levels' clock references: each
level counts its port budgets from its own mean register arrival, and the
top's mean sat 74.8 ps after the partitions', so a scan input launched at the
top's budget arrived 75 ps later than the partition's own budget assumed.
The flat check now fails when the two means are more than 30 ps apart, the
top's share of the skew budget.

The latest sink is a write-back history register of the north tap of column
2, whose tap could not be made earlier. Insertion is 11.5 ps inside the
limit.

Own checks on the final databases: Vt (no SLVT, RVT 78.7% of the partition,
72.1% of the top), scan shift at both levels and the four-state reset
simulation pass.

Sign-off
--------

``signoff run signoff/irf_top.toml --record`` (8 cores, 90 minutes) ended::

   OPEN  electrical   9 of 13 items passed, 40 s
           fail slew/func/SS: 2 pins over; worst u_bypass/wire8169/A 0.3581 ns (at most 0.32), wire8285/A 0.3238 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_bypass/wire8169/A 0.325 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 4325 s
           note: static, with ideal supplies: VDD at the 114 points of power.sources; VSS at the 120 points of power.sources
   SIGNOFF FAIL irf_top (not signed off): 25 passed; failed: drc, slack, clocks; open: electrical

drc, slack and clocks failed only because their rows in signoff/pending had
nothing left under them, and the rows were removed. Setup slack is +12.1 ps
and hold slack +10.8 ps, the clock slew at TT is within 60 ps, and the deck
finds no V6 spacing marker (173 windows). The IR drop from the bump pattern
is 0.823% on VDD and 0.851% on VSS of the top's 2.0% share, and with the
partition's own 0.985% and 0.851% the sums are 1.808% and 1.702% of 3%
(checks/ir_split). Power is 134.86 mW.

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r14
   * - drc
     - 70 V6 markers
     - pass
   * - slack
     - setup -5.4 ps, hold -7.5 ps
     - setup +12.1 ps, hold +10.8 ps
   * - clocks (slew at TT)
     - 166.7 ps on 9 pins
     - pass
   * - electrical (slew)
     - 8 pins, worst 0.391 ns
     - 2 pins, worst 0.358 ns
   * - ir (top)
     - 1.168% and 0.857%, ideal supplies on the M9 pins
     - 0.823% and 0.851% from the bumps

The two slew misses are the far ends of BUFx3 repeaters that drive 82 um of
M7 over a north partition, from the spine to the north strip, where no
repeater can stand. The ECO's timing session repairs by sizing only, and its
slew repair ran before the hold buffers. Not fixed in this run.

The hand-off views were written from this run (``make handoff``, 30 files).

After the sign-off run
----------------------

A slew step was added to the ECO's timing session: after hold repair, each
buffer whose loads read over 288 ps at SS (the limit less 10%) is sized to
BUFx12f. It ran once on the r14 trimmed database and routed to 0 violations,
but it sized 186 buffers, not the 2 that sign-off had found, and among them
it sized BUFx24 drivers down, reading up to 439.5 ps on loads that sign-off
reads under the limit::

   [INFO FLW-0996] eco: u_bypass/wire8170 (BUFx3_ASAP7_75t_L) drives 358.1 ps of slew, sized to BUFx12f_ASAP7_75t_L
   [INFO FLW-0996] eco: max_cap7365 (BUFx24_ASAP7_75t_R) drives 439.5 ps of slew, sized to BUFx12f_ASAP7_75t_L
   [INFO FLW-0997] eco: 186 buffers sized up for slew

The script was then restricted to buffers weaker than x12, and the session
stopped at its end because the script changed while it ran. Its database was
set aside and the r14 database restored, so every figure above is r14's. The
next run of the ECO stage uses the restricted step. The difference between
the session's slew view (the SPEF from before hold repair, new nets without
parasitics) and sign-off's needs to be understood before the step is
trusted.
