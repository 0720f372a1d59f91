Lannion-IRF integration notes
=============================

The register file is delivered as the hard macro ``irf_top``, 401.328 x
200.880 um on ASAP7, with THREADS = 7. It holds seven hardened partitions
``irf_part`` of 90.72 x 79.38 um in two rows, the spine between them, a
north strip along its top edge and the window-state unit with the register
port in the south-west slot. The chip reaches it at the pins on its four
edges and at the bumps on its M9 supply straps. It is delivered at
revision 1.3, whose partition draws less power on the same ports, in
revision 1.2's top layout. Revision 1.2 added the BUSY flag of the register
port by an ECO on the routed top of revision 1.1. The pins, the abstract of
the partition, the top's layout and the register map are those of revision
1.2, so the pin positions, the supply grid and the bump pattern below hold
for revision 1.3. Only the partition's inside, its timing views, netlist and
parasitics, and the top's merged GDS are new (section Sign-off status). Each
table of measured figures names the revision and run of its figures.

Pins
----

Every signal pin is on the die edge, on M5 at the north and south edges and
on M4 at the east and west edges. The positions below are those of runs r14
to r19, which are equal, in um from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 22 52

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Ports
   * - North
     - M5
     - 342
     - x 7.836 to 388.860
     - operands and write-backs, bit-sliced (section North pin order)
   * - East
     - M4
     - 21
     - y 92.028 to 97.788
     - issue, centred on the spine
   * - West
     - M4
     - 85
     - y 29.628 to 53.820
     - register port with ``cfg_clk``, then trap requests
   * - South
     - M5
     - 65
     - x 1.020 to 398.556
     - ``core_clk``, resets, ``scan_en`` and 31 scan chains

North pin order
~~~~~~~~~~~~~~~

The north pins are agreed with the execute unit. They are bit-sliced, so the
bypass in the north strip stays local to each bit and the execute unit can
route each bit of its operands and results straight across the edge.

Slice i holds bit i of five buses, from west to east ``opd_a[i]``,
``opd_b[i]``, ``opd_c[i]``, ``wb0_data[i]`` and ``wb1_data[i]``, 0.096 um
apart. The slices run from bit 0 at the west to bit 63 at the east. The
control pins stand between slice 31 and slice 32, from west to east
``opd_valid``, ``opd_thread[2:0]``, ``wb0_valid``, ``wb0_thread[2:0]``,
``wb0_idx[4:0]``, ``wb1_valid``, ``wb1_thread[2:0]`` and ``wb1_idx[4:0]``,
each bus from bit 0. The 65 groups start 5.961 um apart, and a pin that would
fall on a power strap moves east to the next free track. Slice 0 starts at x
= 7.836 and the control group spans x = 197.724 to 199.740.

Operands and write-backs cross the north row of partitions on M7 inside the
top. The execute unit sees only the pins at the edge.

East, west and south pin order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The east and west pins are 0.288 um apart, each bus from bit 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Order
   * - East, south to north
     - ``iss_valid``, ``iss_thread``, ``iss_idx_a``, ``iss_idx_b``,
       ``iss_idx_c``, ``iss_win``
   * - West, south to north
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``, ``trap_valid``,
       ``trap_thread``, ``trap_kind``, ``trap_other``, ``trap_window``
   * - South, west to east
     - ``core_clk`` (x = 1.020), chains 30 and 28 (from x = 3.0), chains 0
       to 3 (51.5), chains 4 to 7 and 16 to 19 (149.7), ``core_rst_n`` and
       ``scan_en`` (200.7), chains 8 to 11 and 20 to 23 (248.6), chains 12
       to 15 and 24 to 27 (348.0), chain 29 (398.4)

The partitions' chains stand under the column of partitions that holds
them, and each chain's ``scan_in`` stands next to its ``scan_out``.

Port budgets
------------

The budget of a port is the part of its clock's period that the top leaves
to the chip, counted from the mean clock arrival at the top's registers of
that clock at each corner. Every minimum delay is 0. Each input is taken as
driven by a ``BUFx4_ASAP7_75t_R`` and each output as loaded by 10 fF. In
``shift`` both clocks run at 100 MHz and every clocked port has half the
period.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 25 25

   * - Ports
     - Dir
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``iss_*``
     - in
     - ``core_clk``
     - 560
     - 5,000
   * - ``wb0_*``, ``wb1_*``
     - in
     - ``core_clk``
     - 500
     - 5,000
   * - ``opd_*``
     - out
     - ``core_clk``
     - 625
     - 5,000
   * - ``trap_*``
     - out
     - ``core_clk``
     - 440
     - 5,000
   * - ``cfg_req``
     - in
     - ``cfg_clk``
     - 4,500
     - 5,000
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - ``cfg_clk``
     - 4,500
     - 5,000
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - held
     - at most 1,250 from the pin to a ``core_clk`` register, no hold check
     - as ``func``
   * - ``scan_en``
     - in
     - ``core_clk``
     - 625, held at 0
     - 5,000, held at 1
   * - ``scan_in``, ``scan_out`` of chains 0 to 29
     - in, out
     - ``core_clk``
     - 625
     - 5,000
   * - ``scan_in``, ``scan_out`` of chain 30
     - in, out
     - ``cfg_clk``
     - 5,000
     - 5,000
   * - ``core_rst_n``, ``cfg_rst_n``
     - in
     - asynchronous
     - at most 1,250 from the pin to the first stage of each synchronizer,
       no hold check
     - as ``func``

The held register-port inputs are sampled by ``core_clk`` registers only,
after the synchronized request, so the requester must hold them from the
edge that launches ``cfg_req`` until it sees ``cfg_ack`` (section Register
port).

Clocks
------

``core_clk`` enters at x = 1.020 on the south edge, at the south-west
corner, where the core's clock spine ends. The top's constraints create it
at the pin as an ideal edge with no source latency, driven like every input
(section Port budgets), and propagate it through the top's own tree and the
partitions' trees. The port budgets count from the mean arrival at the top's
registers, so the chip's spine must deliver the edge at the pin ahead of the
registers on the far side of each port by that mean insertion (table below).
Skew left between those registers and the top's mean arrival counts against
a port's budget for setup and against its zero minimum delay for hold, one
for one. The top is timed with a clock uncertainty of 38 ps for setup and 8
ps for hold, and jitter beyond that is not covered. The specification holds
the insertion from the pin to 595 ps and the skew across the hierarchy to
100 ps at SS (the Lannion-IRF specification, section Clocks and clock tree).

``cfg_clk`` enters at the west edge, at the south end of the register port,
and is asynchronous to ``core_clk``. It has a small tree in the west region
only. The register port's crossings between the two clocks are bounded as
given in the Lannion-IRF specification, section Crossing.

Skew and insertion across the hierarchy are measured on the flat view of
both levels' final netlists and parasitics, as the late derated rising
arrival of ``core_clk`` at each of the 25,190 register and SRAM clock pins,
in ``func`` mode. The figures are those of run r23, whose revision 1.2
equals run r21's.

.. list-table::
   :header-rows: 1
   :widths: 32 12 14 14 14 14

   * - ``core_clk`` from the corner pin (ps)
     - Limit
     - Revision 1.3, SS
     - Revision 1.3, FF
     - Revision 1.2, SS
     - Revision 1.2, FF
   * - Insertion, latest sink
     - 595 at SS
     - 573.95
     - 359.25
     - 581.30
     - 361.38
   * - Earliest sink
     -
     - 519.01
     - 319.98
     - 517.65
     - 321.01
   * - Skew across the hierarchy
     - 100
     - 54.94
     - 39.27
     - 63.65
     - 40.36
   * - Partition clock pins
     - 330 at SS
     - 315.23 to 331.67
     - 205.25 to 218.07
     - 315.25 to 331.09
     - 205.40 to 217.70
   * - Mean of the top's registers, the reference of the port budgets
     -
     - 539.32
     - 338.67
     - 539.32
     - 338.67
   * - Mean of the partitions' registers
     -
     - 547.71
     - 340.36
     - 542.65
     - 337.73
   * - Mean of the SRAM clock pins
     -
     - 531.94
     - 328.58
     - 571.62
     - 353.92

In revision 1.3 the macros' clock gates stand in the partition's tree, so
the SRAM clock pins come earlier than the flops' mean, where revision 1.2
clocked them last.

Resets
------

Both resets are asynchronous and active low at their pins. Each pin feeds
only the first stages of its two-flop synchronizers, and the logic behind
them is reset synchronously, so a pin may fall and rise at any time. The
rules below are those of the Lannion-IRF specification, sections Minimum
reset lengths, One reset alone, Cycles around the core reset and Cycles
around the cfg reset. Cycle b is the cycle, of the named clock, in which the
pin rises.

.. list-table::
   :header-rows: 1
   :widths: 12 20 40 28

   * - Pin
     - Minimum low
     - Alone it clears
     - First transfer taken after release
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (5 ns)
     - The top's issue and operand valid bits, the acceptance and the stall
       counters, and in each partition the valid bits, the swap sequencer,
       the fill state, ``bank_sel`` and the fill mask. STATE is loaded from
       RESET in each reset cycle. RESET, TRAPEN and the register port keep
       their contents.
     - Issue, write-back and register-port access in ``core_clk`` cycle
       b+3. Cycle b+2 may or may not be taken. A register-port access during
       the reset is held back and served once afterwards.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (40 ns), with both clocks running
     - Both sides of the register port, and RESET and TRAPEN to their reset
       values (``0x0007_0060`` and ``0x0000_0007``). STATE, the pipelines
       and the partitions carry on.
     - ``cfg_req`` is sampled again at the end of ``cfg_clk`` cycle b+2
       (b+3 if the first synchronizer stage resolves late), and a request
       high then is served once as a new transfer.

An issue or write-back that is not taken around a core reset is lost. A
register-port request raised during either reset is served and
acknowledged once after both have ended (the Lannion-IRF interface
specification, section Requests that meet).

Scan
----

Every flop is a scan flop, and each of the 31 chains has its own pins and a
single clock. No chain needs a lockup latch. Chain 4t + j is chain j of
partition t. ``scan_en`` is also the SE input of every clock gate, so a 1
opens all gates. It changes only between shift and capture, under the 10 ns
shift clock, and the sign-off modes hold it at 1 in ``shift`` and at 0 in
``func`` (section Port budgets).

The lengths and inversion are those of the scan shift check, which traces
each chain in the final database and shifts a pattern through it in
simulation. The top's check stops at the partitions' pins, so chains 0 to
27 are measured on the partition alone, and the top's wiring from its pins
to the partition's is not in the figures.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 24 12

   * - Chain
     - Flops
     - Clock
     - Pin to pin
     - Run
   * - 4t, t = 0 to 6
     - 851
     - ``core_clk``
     - inverting
     - r09, r18
   * - 4t + 1 to 4t + 3
     - 850
     - ``core_clk``
     - not inverting
     - r09, r18
   * - 28, the top
     - 678
     - ``core_clk``
     - not inverting
     - r20
   * - 29, the top
     - 677
     - ``core_clk``
     - inverting
     - r18, r20
   * - 30, the top
     - 21
     - ``cfg_clk``
     - inverting
     - r20

These are the chains of revision 1.2, whose ECO adds the read-hold bit of
BUSY to chain 28 and its ``cfg_clk`` read-data bit to chain 30. In revision
1.1 chain 28 had 677 flops and inverted, and chain 30 had 20 flops and did
not invert. Revision 1.3's partition has the same four chains (851 flops
inverting, three of 850 not inverting, run r23).

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. The requester
raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
launched at the same ``cfg_clk`` edge and holds all four until it sees
``cfg_ack`` at 1. It then drops ``cfg_req``, ``cfg_ack`` falls, and the next
request may follow once ``cfg_ack`` is seen at 0. With ``core_clk`` at 800
MHz and neither reset active, ``cfg_ack`` rises at the second ``cfg_clk``
edge after the edge that first samples ``cfg_req`` at 1, and ``cfg_rdata``
is valid while ``cfg_ack`` is 1. ``cfg_addr[5:3]`` selects the thread and
``cfg_addr[2:0]`` one of the registers RESET, TRAPEN and STATE. The register
map, the handshake and the outcome of an access that meets a window command
are given in the Lannion-IRF interface specification, sections Register map,
Handshake and Requests that meet.

Revision 1.2 adds BUSY, the thread's stall after a window command, as a
read-only bit 3 of STATE, which revision 1.1 reads as 0 (interface
specification, section Busy flag). ``cfg_rdata[3]`` carries it. No pin, pin
position, pin order, budget or other register bit changes.

Obligations of the issuer
-------------------------

The issuer must not offer a write-back of a thread in cycles c to c+3 of that
thread's accepted window command, and must let all write-backs that belong to
the old window arrive by cycle c-1. Issues of the thread in cycles c+1 to c+12
are dropped, and the issuer should hold them back until c+13. These rules and
all other outcomes at the ports are in the Lannion-IRF interface
specification, section Operation.

Power
-----

The top's supply is an M8 and M9 mesh fed from a bump array, on M7 straps
that land on the partitions' M6 supply pins. M8 and M9 carry no signal. The
supply pins of the top are its M9 straps, 19 for each rail over the full
height of the die, with the ends of the M8 straps and of the M1 and M2
rails at the die edge.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Layer
     - Straps
   * - M9, vertical
     - width 1.6 um, spacing 1.6 um, pairs at a pitch of 21.6 um, VSS
       centred at x = 4.0 + 21.6 k and VDD at x = 7.2 + 21.6 k, k = 0 to 18
   * - M8, horizontal
     - width 1.6 um, spacing 1.6 um, pairs at a pitch of 21.6 um
   * - M7, vertical
     - width 0.288 um, spacing 0.384 um, pitch 5.4 um, down to the M1 and M2
       rails and onto the partitions' M6 straps

The mesh is designed for a checkerboard of VDD and VSS bumps at a pitch of
43.2 um, 10 columns by 4 rows on the die, 20 bumps for each rail. Each bump
is a 16 um pad over every second M9 strap pair and feeds the strap of its
own rail under it. The sources of the top's IR-drop analysis are generated
from this pattern, with three feed points on the strap under each pad.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bumps
     - Position (um)
   * - Columns k = 0 to 9
     - over the strap pair at x = 4.0 + 43.2 k (VSS) and 7.2 + 43.2 k (VDD)
   * - Rows r = 0 to 3
     - y = 35.64 + 43.2 r
   * - Rail
     - VDD where k + r is even, VSS where it is odd

The drops of the two levels add, and the 3% static drop of each rail is
shared as 1.0% inside a partition and 2.0% from the bumps to the partition
pins (the Lannion-IRF specification, section Power and IR drop). The drops
are static, with each SRAM macro of a partition taken at 1.2 mW, and are
given in percent of the 0.70 V supply.

.. list-table::
   :header-rows: 1
   :widths: 32 8 15 15 15 15

   * - Static IR drop
     - Share
     - VDD, revision 1.3, r23
     - VSS, revision 1.3, r23
     - VDD, revision 1.2, r21
     - VSS, revision 1.2, r21
   * - ``irf_part``, from its M6 pins
     - 1.0%
     - 0.264%
     - 0.423%
     - 0.985%
     - 0.851%
   * - ``irf_top``, fed from the bump pattern
     - 2.0%
     - 0.632%
     - 0.556%
     - 0.803%
     - 0.801%
   * - Sum of the two levels
     - 3%
     - 0.897%
     - 0.979%
     - 1.788%
     - 1.652%

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Power of the sign-off bench's workload, TT (mW)
     - Revision 1.3, r23
     - Revision 1.2, r21
   * - ``irf_top`` with its seven partitions
     - 63.870
     - 135.407
   * - One ``irf_part``
     - 7.747
     - 17.969

Every figure in this table and in the drop table above is an estimate, since
sign-off's drop analysis runs at this power, which includes the SRAM macros'
power from their Liberty view, whose only corner is typical at 0.7 V
and 25 C (the Lannion-IRF specification, section Backing store). Of the
partition's saving of 10.22 mW, 8.25 mW is the macros' own clock-pin energy
in that view, in which the power of its two macros falls from 8.874 to
0.627 mW.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Layers
     - ``irf_top``
     - ``irf_part``
   * - M1
     - rails and cell pins
     - rails and cell pins
   * - M2 to M6
     - signals, clock from M4
     - signals, with M5 and M6 supply straps
   * - M7
     - signals and supply straps, signals over the partitions
     - left to the top
   * - M8, M9
     - supply mesh only
     - not used

The top's abstract blocks M1 to M9 over the whole die, and the partition's
abstract blocks M1 to M6 over the partition. The chip routes nothing over
the top and reaches it only at its edge pins and its bumps.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff``, one folder for each level, with a MANIFEST that lists
each file with its level, kind, corner or mode and source database. It fails
if an input is missing or a step fails, and then leaves neither a MANIFEST
nor a partial folder behind. ``make signoff`` ends with it. Each timing
session loads one corner. Times are in ps and capacitances in fF, as in the
kit's Liberty files. The timing models of both levels state the kit's 320 ps
as the maximum transition of every input. The views are those of revision
1.3: the partition's from its own final database, and the top's from
revision 1.2's database, with the top's GDS merged with the new partition's
layout and its timing views written on the new partition's models.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - File, for LEVEL ``irf_part`` and ``irf_top``
     - Contents
     - Corner or mode
   * - ``LEVEL.gds``
     - layout, the top's with the partitions' GDS merged in
     -
   * - ``LEVEL.lef``
     - abstract, pins and full-area obstructions
     -
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing model with the clock tree's latency and no source latency,
       from the final constraints without port drivers
     - SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.70 V 25 C
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - netlist without and with the VDD and VSS pins, both without taps,
       fill and decap cells
     -
   * - ``LEVEL_nominal.spef``
     - parasitics of the final extraction, read at every corner
     - the kit's one OpenRCX corner
   * - ``LEVEL_MODE_CORNER.sdc``
     - the level's constraints as sign-off evaluates them, written by the
       timer with clocks propagated
     - ``func`` and ``shift`` at slow, fast and typical
   * - ``LEVEL_vt.txt``
     - cells by threshold voltage
     -

The constraints are written once for each corner because each port delay
refers to the register clock pin nearest the mean arrival at that corner.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Run
     - SLVT cells
     - RVT share
     - RVT at least
   * - ``irf_part``, revisions 1.1 and 1.2
     - r18
     - 0
     - 78.7%
     - 30%
   * - ``irf_top``, revision 1.2
     - r21
     - 0
     - 72.8%
     - 30%
   * - ``irf_part``, revision 1.3
     - r23
     - 0
     - 78.5%
     - 30%

Sign-off status
---------------

The hand-off is revision 1.3, the new partition in revision 1.2's top. The
pins, the partition's abstract, the top's layout and the register map are
those of revision 1.2. Run r23 (``make signoff`` from a checkout whose build
folder began empty) gave SIGNOFF PASS for all five configurations, revision
1.3's ``irf_part-lp`` and ``irf_top-lp`` among them, the partition after a
scripted ECO on its routed database that split three nets near the slew
limit (run record r23). One project check fails: 649 of the new partition's
736 boundary arcs at SS are slower than revision 1.2's, by up to 34.1 ps on
the clock to ``rd_data`` and 50.8 ps on the write-back data setup. With
them the top's sign-off slack and its flat setup are those of revision 1.2,
the flat hold is +13.30 ps and the insertion 573.95 ps. Revision 1.3 is
therefore not signed off, and the open item is on signoff/pending.
Revision 1.2, signed off on run r21 (release 1.2, run record r21), is the
last signed-off revision.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Timing of ``irf_top``, worst slack (ps)
     - Sign-off, revision 1.2, r21
     - Flat check, revision 1.2, r21
     - Sign-off, revision 1.3, r23
     - Flat check, revision 1.3, r23
   * - Setup, ``func``, SS
     - +15.5
     - +15.46
     - +15.5
     - +15.46
   * - Hold, FF
     - +13.7
     - +8.04
     - +13.7
     - +13.30

Every slack of this section, in the text and in the table, is an estimate.
The top's sign-off slack rests on the partition's abstract timing views, and
the flat check includes the macros' paths, which rest on the macro's
typical-only Liberty view.
