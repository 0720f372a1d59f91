Timing ECO on the routed top, withdrawn
=======================================

Run r12 tried to close the last misses of r11 with a scripted ECO on the
routed database: the extracted SPEF read per corner, sign-off's func mode,
``repair_design`` at 30% slew margin, ``repair_timing`` at 5 ps setup and 15 ps
hold margin, the wires of every touched net dropped, incremental global
routing and detailed routing. Its first reading of the database equalled
sign-off's exactly (setup -5.4 ps, hold -7.5 ps, TNS -6.7 ps), so the
extraction and the mode were right.

The first session ran without the flow's dont-use list, which make passes on
the command line and each ORFS stage sets again. Slew repair then used
HB1xp67 delay cells as wire buffers and a bypass path lost 120 ps. With the
list set, the ECO added 493 cells, routed 1,477 nets again to 0 violations,
and sign-off read:

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r12
   * - slew at SS
     - 8 pins, worst 0.391 ns
     - 6 pins, worst 0.380 ns
   * - setup, func, SS
     - -5.4 ps, 2 endpoints
     - -7.2 ps, 2 endpoints
   * - hold, FF
     - -7.5 ps, 6 endpoints
     - -15.4 ps, 99 endpoints (write-back inputs to the history)
   * - clock slew at TT
     - 166 ps, 9 pins
     - 166 ps, 9 pins

Hold got worse. Slew repair split the long write-back input nets with
buffers, and the SPEF of each split net still described the whole old wire,
so the timer saw the data arrive late and the hold repair saw no need. After
routing, the short new segments were fast and 99 endpoints missed. The ECO
stage was taken out of the flow again, and sign-off reads r11. A next attempt
should route and extract once after the slew repair and only then repair
hold, and give the far history-entry clock sinks a buffer of their own.
