One make signoff to SIGNOFF PASS at both levels
===============================================

Run r19 is ``make -j 2 signoff SIGNOFF_FLAGS=--record`` on a clone of commit
3841303 whose build folder began empty. It is the first make with the step
order of commits 35333d3 and 5087f9b, and it ended with exit status 0::

   SIGNOFF PASS irf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS irf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check passed after both sign-off runs, and the hand-off was
written (30 files, listed in its MANIFEST).

Faster bench build
------------------

Commit 3841303 changed only the bench. Its cycle task ``tick()`` held the
work of a whole cycle (sampling the outputs, the protocol check, driving the
inputs and stepping the reference model). The simulator inlines a task at
every call site, and with the calls nested in other tasks the bench's main
process became one C++ function of 261,345 lines, which took 25 minutes to
compile at ``-O1``. That compile is repeated by every check that builds the
bench (bench, gate simulation, coverage, mutants and power at each level).

The work now runs in one ``always`` block at the falling edge, and
``tick()`` only asks for it and waits for its event, so it is compiled once.
The generated C++ of the bench fell from 21.6 MB to 11.0 MB and its compile
from about 25 minutes to 98 s. All twelve runs of the bench printed the same
lines as before the change, apart from the simulator's own timing lines.

.. list-table::
   :header-rows: 1

   * - Step
     - r18
     - r19
   * - ``irf_part`` sign-off run
     - 77 min
     - 8 min
   * - ``irf_top`` sign-off run
     - 91 min
     - 22 min
   * - ``make ci``, fresh clone
     - 35.5 min
     - 7.0 min
   * - ``make -j 2 signoff``, clean checkout
     - 3 h 34 min, then checks again
     - 2 h 25 min

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - ``irf_part`` synthesis to views
     - 13:08
     - 13:58
   * - ``irf_top`` synthesis to the ECO's GDS
     - 13:58
     - 15:06
   * - ``irf_part`` sign-off, beside the top's build
     - 13:58
     - 14:06
   * - ``irf_top`` sign-off, after the partition's
     - 15:06
     - 15:28
   * - ``make checks`` and ``make handoff``
     - 15:28
     - 15:33

Build
-----

The partition's views (LEF and the three Liberty files) are byte for byte
those of r18, and so are the top's netlists after routing and after the ECO,
and the layout picture. The merged GDS files differ from r18's in their
time stamps alone. runs/signoff.csv, written again by the record run, is
unchanged.

Project checks
--------------

::

   PASS vt_report irf_part: no SLVT, RVT 78.7% of 25759 instances
   PASS vt_report irf_top: no SLVT, RVT 72.7% of 14046 instances
   PASS scan_shift irf_part: every chain reachable at this level shifts (44 s)
   PASS scan_shift irf_top: every chain reachable at this level shifts (11 s)
   PASS xprop: RTL top after both resets (0 s)
   VDD total: 1.788 % (at most 3.0 %)
   VSS total: 1.652 % (at most 3.0 %)
   PASS ir_split
   PASS flat_timing: slow_func slow_shift fast_func fast_shift meet setup, hold, slew, skew, insertion and the register means (184 s)
   PASS gds_merged irf_part: 7 instances, 112 cells alike, outline (0,0;90.72,79.38)

The flat figures equal r18's in every line but the run times: setup +15.46
ps at SS, hold +8.04 ps at FF, insertion 581.30 ps, skew 63.73 ps at SS and
40.45 ps at FF, the top's register mean 3.32 ps before the partitions', and
partition clock pins from 315.17 to 331.08 ps at SS.

Release 1.1
-----------

``signoff run --release`` then ran on both levels of the r19 build, side by
side at ``-j 7`` each, with their own output folders (15:34 to 15:43 for the
partition, 15:34 to 15:59 for the top). Both compared their figures with
runs/signoff.csv::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS irf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS irf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The IR split on the two release reports passed (VDD 1.788%, VSS 1.652%).
No check of the make or of the release runs failed, and none was left
unrun. The DRC deck ran on the windows that the sign-off command draws, as
in r18, not on the whole die.
