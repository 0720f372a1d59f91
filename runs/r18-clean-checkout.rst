Both levels from a clean checkout, and release 1.0
==================================================

Run r18 is ``make -j 2 signoff SIGNOFF_FLAGS=--record`` on a clone of commit
a9cd8cd whose build folder began empty, followed by ``signoff run
--release`` on both levels of the same build (release 1.0). It is the first
run in which one make rebuilt both levels, the top's clock trim and timing
ECO included, from committed files only.

Faults of the makefile
----------------------

The first attempt, on commit bee11ce, stopped one minute in. The flow's
stages give ORFS several goals at once, and under ``-j 2`` the outer
jobserver ran them side by side, so synthesis read its canonical RTL before
it was written::

   ERROR: File `.../base/1_1_yosys_canonicalize.rtlil' not found or is a directory

Commit a9cd8cd runs ORFS at ``-j1`` under any outer ``-j``. Run r18 then
went through, and showed two ordering faults of the ``signoff`` target.
Both are fixed in the makefile, but r18 itself ran with the old order:

* The project checks started at once, beside the partition's build, and
  failed on the missing top (``FAIL vt_report irf_top: no database``).
  They now start after both sign-off runs (commit 35333d3). In r18 they were
  run by ``make -k checks`` once the make had ended.
* The top's sign-off run started at 08:54, while the partition's run, which
  had emptied its folder, was still going (its report was written at
  09:02). Three checks of the top stopped on that::

     ERROR power        0 of 1 items passed, 4616 s
             error run: macro.report: there is no file build/signoff/irf_part/report.json

  The top's run now starts after the partition's (commit 5087f9b). In r18,
  power and ir were run again with ``--record --only power,ir`` once the
  report existed, and the release run repeated every check.

Build
-----

The partition's views are byte for byte those of runs r09 and r16, and the
top's final netlist after the ECO equals r17's (same checksum), so r18
reproduces r17 from the committed scripts. The ECO placed the same 16
channel repeaters::

   [INFO FLW-0999] eco: 16 repeaters in the channels
   [INFO FLW-0992] eco timing: 25 cells added, 93 nets to route again

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - ``irf_part`` synthesis to views
     - 06:53
     - 07:45
   * - ``irf_top`` synthesis to the ECO's GDS
     - 07:45
     - 08:54
   * - ``irf_part`` sign-off, beside the top's build
     - 07:45
     - 09:02
   * - ``irf_top`` sign-off
     - 08:54
     - 10:25
   * - ``make handoff`` (30 files)
     -
     - 10:27
   * - ``irf_top`` power and ir again, ``--record``
     - 10:19
     - 10:49

Sign-off verdicts
-----------------

::

   SIGNOFF PASS irf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL irf_top (not signed off): 26 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

and, with ``--record --only power,ir`` after the partition's run::

   PASS  power        4 of 4 items passed, 1548 s
   PASS  ir           2 of 2 items passed, 1752 s
   figures: power_mw=135.4

The record run wrote runs/signoff.csv. The partition's rows did not change
from r09. The top's rows changed from r14's:

.. list-table::
   :header-rows: 1

   * - ``irf_top`` figure
     - r14
     - r18
   * - setup slack, SS (ns)
     - 0.012077
     - 0.01546
   * - hold slack, FF (ns)
     - 0.010772
     - 0.013541
   * - cell area (um2)
     - 1,856.19
     - 1,957.64
   * - wire length (um)
     - 369,678
     - 374,799
   * - power of the workload (mW)
     - 134.857
     - 135.401

Project checks
--------------

``make -k checks`` after the make, and the IR split on the two reports that
hold a finished ir check::

   PASS vt_report irf_part: no SLVT, RVT 78.7% of 25759 instances
   PASS vt_report irf_top: no SLVT, RVT 72.7% of 14046 instances
   PASS scan_shift irf_part: every chain reachable at this level shifts (50 s)
   PASS scan_shift irf_top: every chain reachable at this level shifts (13 s)
   PASS xprop: RTL top after both resets (1 s)
   FAIL ir_split: irf_top: the ir check did not run to an end (error)
   PASS flat_timing: slow_func slow_shift fast_func fast_shift meet setup, hold, slew, skew, insertion and the register means (203 s)

   VDD total: 1.788 % (at most 3.0 %)
   VSS total: 1.652 % (at most 3.0 %)
   PASS ir_split

The first ir_split read the top's report with the stopped ir check and
failed, as it must. The flat figures equal r17's:

.. list-table::
   :header-rows: 1

   * - Flat check
     - SS
     - FF
   * - setup, ``func``
     - +15.46 ps
     - +312.50 ps
   * - hold, ``func``
     - +44.15 ps
     - +8.04 ps
   * - insertion, latest of 25,189 sinks
     - 581.30 ps
     - 361.37 ps
   * - skew across the hierarchy
     - 63.73 ps
     - 40.45 ps
   * - top's register mean less the partitions'
     - -3.32 ps
     - +0.97 ps
   * - partition clock pins
     - 315.17 to 331.08 ps
     - 205.31 to 217.70 ps
   * - pins over the slew limit
     - 0
     - 0

The IR drop of the top, fed at the bump pattern, is 0.803% on VDD and 0.801%
on VSS, against r14's 0.823% and 0.851%.

Release 1.0
-----------

The partition's release run (09:13 to 10:31) compared its figures with the
record and passed::

   SIGNOFF PASS irf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run (10:49 to 12:26) repeated every check on the same
build, with the partition's report in place, and compared its 21 recorded
figures with the record::

   PASS  power        4 of 4 items passed, 3188 s
   PASS  ir           2 of 2 items passed, 5044 s
   PASS  drc          3 of 3 items passed, 5872 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS irf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The IR split on the two release reports passed again. No check of either
release run failed, and none was left unrun. The DRC deck ran on 173 of the
top's 861 windows and 36 of the partition's 80, as the sign-off command
draws them. No ``make signoff`` has yet run end to end with the corrected
order of its steps.
