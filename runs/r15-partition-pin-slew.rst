Slew at the partition pins, and the top rebuilt on limited views
=================================================================

Run r15 rebuilt ``irf_top`` from synthesis on partition views that state a
slew limit at every input, and carried the top's ECO with a new slew step.
Two findings led to it. Both came from runs on the r14 databases, made after
r14's sign-off run.

Repeaters sized in the ECO
--------------------------

The slew step that was added to the ECO's timing session after r14 read its
slews after hold repair and sized any buffer weaker than x12 to BUFx12f.
Loading the trimmed database of r14 with its extraction, before any repair,
showed the session and sign-off agree on the two open pins::

   pin u_bypass/wire8169/A slew 358.055084 334.926147
   pin wire8285/A slew 323.768677 299.571472

The 186 buffers of the earlier attempt came from two other sources. Nets
changed by hold repair carry the resizer's estimate, not the extraction,
and the partition pins read up to 893 ps (next section). The step now runs
before timing repair, on extracted parasitics only, and takes each weak
repeater up a ladder (BUFx4f, BUFx6f, BUFx8, BUFx10, BUFx12f) in its own Vt
until its loads are under the threshold. On the r14 database with a
threshold of 288 ps (the limit less 10%) it sized six repeaters::

   [INFO FLW-0996] eco: u_bypass/wire8170 BUFx3_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, load slew 358.1 to 289.1 ps
   [INFO FLW-0996] eco: wire8286 BUFx3_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, load slew 323.8 to 275.7 ps
   [INFO FLW-0997] eco: 6 repeaters sized up for slew

Sign-off's electrical and slack checks on the result (``--only``) cleared
both pins but found a third, ``u_bypass/wire7991/A`` at 0.3236 ns at SS. It
had read 284.9 ps before the ECO. Its driver was not touched; the ECO's
incremental routing moved its wire. Setup fell from +12.1 to +0.2 ps and
hold from +10.8 to +0.9 ps for the same reason. The threshold was raised to
80% of the limit (256 ps). That database was not used further.

Slew at the partition pins
--------------------------

The flat check gained a count of pins over the slew limit at every pin of
both levels. On r14 it failed::

   corner  mode    setup WNS    setup TNS   hold WNS     hold TNS  slew pins  seconds
   slow    func        12.08         0.00      52.39         0.00        509      149
   slow_func: 509 pins over the slew limit, worst gen_part[0].u_part/hold5803/A at 893.37 ps (limit 320.00)
   FAIL flat_timing: 1 misses in 1 sessions (149 s)

Every one of the 509 pins is a partition's first cell (input and hold
buffers) behind a top net: the write-back buses and indexes, which reach
all seven partitions, and the scan inputs. The partition's timing model had
no ``max_transition``, so the top's repair had no limit at those pins and
its sign-off checked none (its electrical check passed them). The
partition's own constraints assume a BUFx4 at each pin. The gap lay between
the two levels' budgets, so each level's sign-off passed.

The models that ``write_timing_model`` writes, for the top's flow and for
the hand-off, now state the kit's 320 ps (its ``default_max_transition`` at
every corner) as the maximum transition of every input. The specification
states the limit at the partition pins (Port budgets between the levels),
and review row R17 records the gap.

Flow changes found on the way
-----------------------------

- On a clean checkout, ``make signoff`` read the top's makefile before the
  partition existed, so the top would have been routed on the stand-in
  views. The partition's views are now built by a make of their own first,
  and the top's tree stage stops on the stand-in (seen once on a clean
  clone).
- The partition's stages hashed the whole shared script folder, so a new
  file there rebuilt the partition. They now hash the four scripts they
  source. The rebuilt partition's views were identical to r09's, byte for
  byte.

Top rebuilt on the limited views
--------------------------------

The top was rebuilt from synthesis on views that carry the limit, at commit
c887c99 (the partition's views are those of r09 with the limit added).
Placement repair now sees the partition pins, and after placement no pin of
the top read over its limit with placement parasitics; the pins of the worst
r14 net (``wb0_data[52]`` of partition 0) read 80 ps. Global routing had no
overflow, and detailed routing ended with one M2 spacing violation.

The routed tree came out late on one tap. The 48 leaf drivers of the north
tap of column 2 sat at 596 to 613 ps at SS on the final SPEF, against an
aim of 517 ps and 481 to 545 ps for the other taps, and that tap has no
delay stage to remove. The cause is the tap's riser, which carries the clock
from the spine across the north row::

   clock_column_2/Y   300.0 ps
   clock_riser_2/Y    324.7 ps   42.3 fF
   clock_north_2/Y    484.5 ps   (159.7 ps for the riser's wire and the tap driver)

The partitions block M1 to M6, so the router takes every riser up a
channel. The riser of column 2 went 43 um along the spine, up the channel
west of partition 2 on 84 um of M3, and back east along the north strip,
where the other risers used M5 and M6; its guides hold 107 um of M3 and
59 um of M2. A global route with the clock layers set to M5-M7 moved the
other three risers to M5 and M6 and left this one on M3, so the channel's
upper layers were full. The riser of column 1 took 71 ps from its driver's
output to the tap's output. Review row R11 had foreseen taps moving apart
after routing; r14 showed the same tap 45 ps late.

The ECO stage then ran with the slew step at 80% of the limit. It sized 14
repeaters, but three pins stayed over the limit in the session, the worst
``wire8684/A`` at 430 ps behind a driver that the step does not size, and
the riser's own load ``clock_north_2/A`` at 351 ps. The flat check on the
result (no sign-off run was made on it)::

   corner  mode    setup WNS    setup TNS   hold WNS     hold TNS  slew pins  seconds
   slow    func         3.31         0.00      45.09         0.00          3       93
   fast    func       273.10         0.00      -1.61        -1.61          2       89
   corner  mode     sinks  insertion   earliest     skew
   slow    func     25189     653.89     523.34   130.55
   fast    func     25189     445.98     326.89   119.09

.. list-table::
   :header-rows: 1

   * - Figure (flat check)
     - r14
     - r15
   * - pins over the slew limit at SS
     - 509, worst 893.4 ps
     - 3, worst 430.0 ps
   * - insertion at SS (595 ps)
     - 583.5 ps
     - 653.9 ps
   * - skew at SS and FF (100 ps)
     - 71.2 ps, 66.1 ps
     - 130.6 ps, 119.1 ps
   * - setup at SS, hold at FF
     - +12.08 ps, +8.04 ps
     - +3.31 ps, -1.61 ps

The boundary slew is fixed at its cause. The clock is not: r15 was set aside
and the risers were redesigned for run r16.

Riser redesign
--------------

Each north riser now starts at its half of the H-tree, whose buffer stands
at the channel between the two north partitions of that half, and goes up
that channel with a repeater halfway (``clock_channel_N``), so the riser no
longer runs 43 um along the spine before it turns. Starting a stage earlier
than the columns pays for the length. With placement estimates the four
north taps' leaves came to 482 to 505 ps against an aim of 489.9 ps, with
delay stages that the ECO can remove. A first version, with each riser on
its column and a repeater in the channel west of its partition, estimated
the north taps 30 to 55 ps after the aim and was replaced before routing.
