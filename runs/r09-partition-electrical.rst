Partition electrical repair
===========================

Run r09 rebuilt ``irf_part`` from synthesis with two changes to the scan
restitch that follows the clock tree. Sign-off of r06 had failed electrical on
it::

   fail slew/func/SS: 16 pins over; worst window.register[24].value[2]$_DFF_P_/SI 0.3412 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

The restitch connects the last flop of each chain straight to its scan output,
and that flop's QN also drives functional logic. It also adds a new SI load to
nets that had been repaired without it. The flow now puts a port buffer on each
scan output after the restitch, runs ``repair_design`` before the timing repair,
and repairs slew and capacitance with 15% and 10% of margin, since the flow's
estimate had read the same hops under 0.32 ns. The hold margin rose from 10 to
15 ps because hold inside a block reads a few ps worse in flat timing::

   [INFO FLW-0959] scan port buffer on scan_out[0]
   [INFO RSZ-0034] Found 30 slew violations.
   [INFO RSZ-0038] Inserted 34 buffers in 30 nets.

Detailed routing ran on 10 threads in 43 minutes, and its violations fell
from 13,157 to 0 in eight passes. The flow's final report::

   cells 25759 (other logic 20695, hold buffers 1137, clock buffers 526, scan flops 3401), 3326 um2
   utilization 53.4% of 7152 um2
   slow: setup WNS 4.9 ps TNS 0.0 ps; hold WNS 51.7 ps TNS 0.0 ps;
   fast: setup WNS 160.3 ps TNS 0.0 ps; hold WNS 8.0 ps TNS 0.0 ps;
   slow flop latency 206.5 .. 242.8 ps, mean 223.1, skew 36.3 ps (3401 pins)
   slow macro clock pins 251.4 252.3 252.3 252.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r09
   * - Sign-off electrical
     - 16 slew misses, 1 port without buffer
     - passes
   * - Cells
     - 25,582
     - 25,759
   * - Flow setup, SS (ps)
     - -16.0 (scan_en)
     - +4.9
   * - Flow hold, FF (ps)
     - +6.3
     - +8.0
   * - Flops and SRAM clock pins, SS (ps)
     - 210.1 to 251.8
     - 206.5 to 252.9

The flops and the SRAM clock pins together span 46.4 ps at SS, more than the
40 ps share that the specification gives the partition. The limit is 100 ps
across the hierarchy, and the flat check measures it.

The same run was repeated from an empty work folder after a fix to the clock
helpers that excludes gated nets as taps (the top's run r10 had hung a gate
below its own branch). The final DEF, netlist, abstract LEF and both Liberty
views came out byte for byte the same, and the SPEF differed only in its date
line, so the partition never used a gated net as a tap.

The sign-off run on r09 (``signoff run signoff/irf_part.toml``, 4 cores) is in
runs/index.rst with its figures.
