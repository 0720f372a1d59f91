Lannion-IRF integration notes
=============================

Placement of the interfaces
---------------------------

The top is about 384 x 192 um with its long edges north and south. Operands
and write-backs are at the north edge, issue at the east, trap requests and
the register port at the west, and reset and scan at the south. ``core_clk``
enters at the southwest corner, where the core's clock spine ends.

North pin order
---------------

The north pins are agreed with the execute unit. They are bit-sliced, so the
bypass in the north strip stays local to each bit and the execute unit can
route each bit of its operands and results straight across the edge.

Slice i holds bit i of five buses, from west to east ``opd_a[i]``,
``opd_b[i]``, ``opd_c[i]``, ``wb0_data[i]`` and ``wb1_data[i]``. The slices
run from bit 0 at the west to bit 63 at the east. The control pins stand
between slice 31 and slice 32, from west to east ``opd_valid``,
``opd_thread[2:0]``, ``wb0_valid``, ``wb0_thread[2:0]``, ``wb0_idx[4:0]``,
``wb1_valid``, ``wb1_thread[2:0]`` and ``wb1_idx[4:0]``.

Operands and write-backs cross the north row of partitions on M7 inside the
top. The execute unit sees only the pins at the edge.

Clocks and resets
-----------------

The insertion delay from the ``core_clk`` corner pin to the registers is at
most 595 ps at SS, and the port budgets count from the mean clock arrival at
the top's registers. ``cfg_clk`` is asynchronous to ``core_clk`` and enters at
the west edge with the register port.

Both resets are asynchronous and active low. ``core_rst_n`` must be held low
for at least 4 ``core_clk`` cycles and ``cfg_rst_n`` for at least 4
``cfg_clk`` cycles (40 ns). The derivation and the cycles in which requests
are taken around each reset are in the Lannion-IRF specification (section
Resets).

Obligations of the issuer
-------------------------

The issuer must not offer a write-back of a thread in cycles c to c+3 of that
thread's window command, and must let all write-backs that belong to the old
window arrive by cycle c-1. Issues of the thread in cycles c+1 to c+12 are
dropped, and the issuer should hold them back until c+13. These rules and all
other outcomes at the ports are in the Lannion-IRF interface specification.

Power
-----

The top's supply is an M8 and M9 mesh fed from a bump array. M8 and M9 carry
no signal. The static drop from the bumps to the partition pins is held to
2.0% of each rail, and the analysis takes each macro at 1.2 mW.

Hand-off
--------

The hand-off contains the top GDS with the partition abstracts, the LEF,
Liberty, netlist, SPEF and SDC views, and a threshold-voltage report for each
level that shows no SLVT instance.
