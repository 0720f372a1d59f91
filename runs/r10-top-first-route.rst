First routed top
================

Run r10 took ``irf_top`` from synthesis to GDS on the views of the routed
partition (r09) with three changes found on the way.

The first global route, on the floorplan of r08 and the views of r06, did not
converge and was stopped. After 30
extra iterations the congestion reports still listed 856 horizontal
overflows, all between y = 180 and 200 um, that is in the 6.48 um north strip
and over the north partitions, whose M2 to M6 are closed to the top::

   violation type: Horizontal congestion
   	srcs: net:candidate_data\[149\] net:candidate_data\[150\] net:part_wb0_valid\[1\] net:u_bypass/operand\[0\] ...
   	comment: capacity:25 usage:27 overflow:2

The strip holds the bypass, the write-back history and the operand
registers. Its cells fill only about a third of it, but the bypass selects run
along its whole length and every bit slice takes the history entries and the
crossbar output. The strip is now sized at 20% cell utilization instead of
45%, 12.96 um, which leaves the spine 27.00 um against the 23.4 um its buses
need. Global routing then finished with no overflow::

   M7              484157          6477            1.34%             0 /  0 /  0
   Total          4359155        624431           14.32%             0 /  0 /  0

The tree builder buffers each tap of the top's registers on its own, and the
taps arrived between 424 and 529 ps at SS while the partitions' registers
arrive at about 530 to 580 ps (pin plus the partition's own tree). After the
tree each tap now gets delay buffers until its registers reach the partition
pins' mean plus the latest clock tree path of the partition's slow view (552
ps), and the taps read 547 to 569 ps. The first attempt stopped with a domain
error: a clock gate had been moved onto a net of its own gated branch. Gated
nets are now excluded as taps.

Detailed routing ran on 10 threads and reached 0 violations. The flow's final
report, with the flow's constraints (``scan_en`` free)::

   cells of the top 11224, 1618 um2; partitions 7
   slow: setup WNS -47.7 ps TNS -138.1 ps; hold WNS 16.2 ps TNS 0.0 ps;
   fast: setup WNS 220.3 ps TNS 0.0 ps; hold WNS -12.4 ps TNS -33.3 ps;
   slow partition pin leaves 303.7 .. 322.7 ps; top registers 497.8 .. 635.3 ps, mean 591.5 (1354 pins)

Sign-off of r10 without drc, bench and mutants (``--only``, out folder
``build/signoff/top_r10``) passed equivalence, the RTL comparison, structure
apart from two entries, routing, macros, LVS by tracing, the SDC checks and
gatesim. It failed on:

.. list-table::
   :header-rows: 1

   * - Check
     - Reading
     - Cause and fix (run r11)
   * - clocks, slew at TT
     - 164 ps against 60 ps on 9 history-entry clock pins
     - clusters of the default diameter along the 400 um strip; at most 20 um now
   * - clocks, port skew
     - trap request registers 94 ps before the mean of 591.5 ps at SS
     - registers at the ports get clock delay buffers until within 20 ps of the mean
   * - electrical, slew
     - 255 pins, worst 0.62 ns against 0.32 ns, on spine-long ``scan_en`` nets
     - slew margin 30%, capacitance margin 20%, no gate cloning
   * - slack
     - setup -19.4 ps (bypass), hold -18.1 ps at FF (write-back inputs)
     - setup margin 20 ps, hold margin 25 ps
   * - grid
     - 386 VSS pins of the south row cut off
     - one row of core margin at the south and north die edges
   * - structure
     - 17 constant outputs
     - the reserved read-data bits listed under ``[[allow]]``
   * - crossings
     - held register-port pins not qualified by a synchroniser of their domain
     - the SDC bounds them with ``set_max_delay``, so they count as
       asynchronous; listed as scheme other with the reason, and covered by
       the cfgport bench run

Power, IR drop and levels could not run because the partition's run had not
yet written its report.
