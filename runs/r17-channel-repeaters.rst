Repeaters in the channels for nets across the north row
========================================================

Run r17 repeated the timing phase of the ECO stage, then the final report
and GDS, on the trimmed and extracted databases of r16, with the step of
commit 8a22119. The partition and the top up to the clock trim are r16's.

Cause and fix
-------------

r16's sign-off and flat check both failed on the two spine loads of one net
(r16-channel-risers, section Flat check), which a BUFx16f repeater drives
from the north strip through the channel west of partition 2 on M3::

   fail slew/func/SS: 2 pins over; worst load_slew8983/A 0.4202 ns (at most 0.32), wire8981/A 0.4113 ns (at most 0.32)

After the sizing step, the ECO now looks for nets whose loads still read
over the threshold (80% of the limit) and lie across the north row from
their driver. Each gets a BUFx12f, in the driver's Vt, halfway down the
channel nearest the driver, which takes over the loads across the row, as
the clock risers have since r16. On r16's databases the step placed 16
such repeaters, among them the one on the failing net::

   [INFO FLW-0998] eco: eco_channel_13 on net12371, 2 loads across the north row
   [INFO FLW-0999] eco: 16 repeaters in the channels

Hold repair then added 9 buffers, and the incremental route ended with 0
violations.

Results
-------

Sign-off ran only the electrical, slack, clocks, routing and placement
checks on r17 (``--only``). All of them passed; electrical failed only on
the open row for the two pins, which had nothing left under it, and the row
was removed::

   PASS  slack        30 of 30 items passed, 40 s
   PASS  clocks       16 of 16 items passed, 82 s
   PASS  routing      6 of 6 items passed, 233 s
   figures: ... setup_slack_ns=0.01546 hold_slack_ns=0.013541

The flat check passed every session::

   corner  mode    setup WNS    setup TNS   hold WNS     hold TNS  slew pins  seconds
   slow    func        15.46         0.00      44.15         0.00          0       97
   fast    func       312.50         0.00       8.04         0.00          0       87
   corner  mode     sinks  insertion   earliest     skew
   slow    func     25189     581.30     517.57    63.73
   fast    func     25189     361.37     320.92    40.45
   PASS flat_timing: slow_func slow_shift fast_func fast_shift meet setup, hold, slew, skew, insertion and the register means (184 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - sign-off slew, pins over 0.32 ns
     - 2 at each corner, worst 0.420 ns
     - 0
   * - sign-off setup at SS, hold at FF
     - passes
     - +15.5 ps, +13.5 ps
   * - flat slew pins over the limit
     - 2
     - 0
   * - flat setup at SS, hold at FF
     - +9.02, +8.04 ps
     - +15.46, +8.04 ps
   * - flat insertion at SS, skew at SS and FF
     - 581.8, 62.3, 37.1 ps
     - 581.3, 63.7, 40.5 ps

A full sign-off run on r17 was started after these. When this record was
written it had passed 20 checks (lock, placement, size, design, structure,
equiv, grid, crossings, macros, rtl, lvs, electrical, parasitics, slack,
corners, clocks, constrained, exceptions, sdc and coverage), with none
failed, and its routing, power, bench, ir, gatesim, mutants and drc checks
had not finished.
