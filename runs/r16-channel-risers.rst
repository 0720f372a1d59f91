Top with channel risers, built from a clean checkout
=====================================================

Run r16 built both levels with ``make`` on a clone whose build folder began
empty. The partition was built at commits 79131e6 to c887c99, and its
stages reran once when the partition's stages stopped hashing the whole
shared script folder (r15). Its views came out byte for byte equal to those
of r09. The top was built from synthesis at commit e5d2033, with the risers
of the specification's clock plan (section Clocks and clock tree) and the
partition views that carry the input slew limit (r15). The steps were the
ones that ``make signoff`` runs: ``make irf_part-abstract``, ``make
signoff-part``, ``make irf_top-eco``, ``make signoff-top`` (both sign-off
runs with ``--record``), ``make checks`` and ``make handoff``.

Clock tree step
---------------

Each north riser starts at its half of the H-tree and goes up the channel
between the two north partitions of that half, with a repeater halfway. With
placement estimates every tap's leaves came within 16 ps of the aim::

   [INFO FLW-0989] clock balance: aim 489.9 ps (partition paths 184.0 .. 236.3 ps, growth 29 ps)
   [INFO FLW-0986] clock balance: clock_north_2, 48 leaves at 482.2 .. 503.2 ps against 489.9 ps
   [INFO FLW-0991] clock balance: 1354 top registers at 482.0 .. 507.4 ps, mean 495.9 ps

The guides of the four risers now hold 53 to 55 um of M5 each, up the two
channels, in place of r15's 107 um of M3 and 59 um of M2 for column 2.
Global routing had no overflow and detailed routing ended with 0
violations.

Routed and extracted
--------------------

On the final SPEF every register of the top arrived before the aim, the
whole top at 462.8 to 506.3 ps (r15: 481.9 to 614.7 ps), so the clock trim
could balance every leaf driver::

   [INFO FLW-0993] eco routed: setup WNS -4.3 ps, hold WNS 12.8 ps, top registers 462.8 .. 506.3 ps, mean 490.0 ps
   [INFO FLW-0994] eco: aim 515.4 ps, 155 leaf drivers delayed
   [INFO FLW-0993] eco clock: setup WNS 0.3 ps, hold WNS 5.2 ps, top registers 487.8 .. 523.8 ps, mean 508.2 ps

The ECO's slew step sized 19 repeaters before timing repair, and hold
repair added buffers that routed to 0 violations. The flow's report on the
final SPEF read setup +9.0 ps at SS and hold +12.3 ps at FF, with the top's
registers at 487.7 to 523.7 ps.

Flat check
----------

The flat view of both levels passes setup, hold, insertion, skew and the
register means, and fails on two pins over the slew limit::

   corner  mode    setup WNS    setup TNS   hold WNS     hold TNS  slew pins  seconds
   slow    func         9.02         0.00      44.28         0.00          2       97
   fast    func       312.52         0.00       8.04         0.00          2       95
   corner  mode     sinks  insertion   earliest     skew
   slow    func     25189     581.77     519.49    62.28
   fast    func     25189     361.47     324.39    37.08
   slow_func: 2 pins over the slew limit, worst load_slew8983/A at 420.23 ps (limit 320.00)

.. list-table::
   :header-rows: 1

   * - Figure (flat check)
     - r14
     - r15
     - r16
   * - pins over the slew limit at SS
     - 509
     - 3
     - 2
   * - insertion at SS (595 ps)
     - 583.5 ps
     - 653.9 ps
     - 581.8 ps
   * - skew at SS and FF (100 ps)
     - 71.2, 66.1 ps
     - 130.6, 119.1 ps
     - 62.3, 37.1 ps
   * - top mean less partition mean, SS (30 ps)
     - 19.3 ps
     - 39.7 ps
     - -1.8 ps
   * - setup at SS, hold at FF
     - +12.08, +8.04 ps
     - +3.31, -1.61 ps
     - +9.02, +8.04 ps

The two pins are the spine loads (``load_slew8983``, BUFx12, and
``wire8981``, BUFx12f) of one net that the repeater ``wire12375`` (BUFx16f)
drives from the north strip at (215.3, 189.0) um to the spine at y = 107 um.
The straight way crosses partition 2, and the router took the net down the
channel west of it (x = 204.7 um) on M3, as it took the clock riser in r15.
The ECO's slew step sizes only repeaters weaker than x12, and no repeater
can stand over a partition. A repeater halfway down the channel, as the
risers now have, is the fix still to be made.

Sign-off
--------

The partition's run (``make signoff-part`` with ``--record``) ended in
SIGNOFF PASS with 27 checks. Its lock check was not applicable in the
clone, which had no lock beside it; the lock passes in this checkout. Its
figures equal those of r09 in runs/signoff.csv.

The top's run (``make signoff-top``) was stopped after 19 checks, once r17
had cleared its one failure, to give the full run on r17 the cores. Until
then lock, placement, size, structure, design, equiv, parasitics, corners,
slack, grid, crossings, exceptions, clocks, constrained, sdc, lvs, rtl and
macros had passed, and electrical stood open on the two pins above at every
corner::

   OPEN  electrical   7 of 13 items passed, 48 s
        fail slew/func/SS: 2 pins over; worst load_slew8983/A 0.4202 ns (at most 0.32), wire8981/A 0.4113 ns (at most 0.32)

routing, power, coverage, bench, ir, gatesim, mutants and drc did not run
to the end on r16. The project's Vt, scan shift and four-state checks passed
on r16 (RVT 72.7% of the top's 14,030 cells, no SLVT), and ``make handoff``
wrote its 30 files.
