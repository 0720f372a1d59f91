Lannion-IRF specification
=========================

Overview
--------

Lannion-IRF is the windowed integer register file of a multithreaded in-order
core. Each cycle it reads three 64-bit operands for one thread and takes two
64-bit write-backs. It keeps the SPARC V9 window state of each thread and
raises spill, fill and clean-window trap requests. It is built on ASAP7 for
800 MHz at SS, 0.63 V and 100 C, without SLVT cells.

The design has two levels. The partition ``irf_part`` holds the active window
and the backing store of one thread. It is hardened once and placed THREADS
times. The top ``irf_top`` holds the issue path, the thread-select crossbar,
the bypass, the window-state unit and the register port. Each level has a
sign-off configuration (``signoff/irf_top.toml`` and
``signoff/irf_part.toml``).

THREADS is a parameter of the top, and 6 to 8 are legal. The plan had 8, and
the first synthesis set it to 7 (section Sizes from the first synthesis), so
the top holds seven partitions and 14 SRAM macros.
NWINDOWS is fixed at 8. The register index has five bits and follows the SPARC
numbering.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Index
     - Register
   * - 0
     - %g0, reads as zero and ignores writes
   * - 1 to 7
     - globals
   * - 8 to 15
     - outs
   * - 16 to 23
     - locals
   * - 24 to 31
     - ins

``core_clk`` runs at 800 MHz (1.25 ns) in the functional mode ``func`` and at
100 MHz in the scan shift mode ``shift``. ``cfg_clk`` runs at 100 MHz and is
asynchronous to ``core_clk``. The ports are listed in the Lannion-IRF
interface specification, which also gives the outcome wherever two requests
meet.

Pipeline
--------

Cycle 0 is the cycle in which a request is at the top's input pins. Partition
inputs are captured by flops at the partition edge and partition outputs leave
flops. Each level therefore closes its timing against a registered boundary.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Operand path
   * - 0
     - Issue at the east pins, captured at the end of the cycle in the issue
       register of the top.
   * - 1
     - Issue register. Acceptance, thread decode, and broadcast of
       ``rd_valid``, the indexes, ``swp_req`` and ``swp_dir`` to the
       partitions, whose read register captures them at the end of the cycle.
       The window-state unit decides a window command and registers its
       outputs.
   * - 2
     - Partition remap and three 32-to-1 read multiplexers of 64 bits. The
       output register is loaded at the end of the cycle. The trap request is
       at the west pins, and ``swp_go`` with the window numbers is sent to the
       partition.
   * - 3
     - Partition output registers drive the OR tree along the spine, which is
       captured in the crossbar register.
   * - 4
     - Bypass against the write-back history. The operand register is loaded
       at the end of the cycle.
   * - 5
     - The operand register drives ``opd_valid``, ``opd_thread``, ``opd_a``,
       ``opd_b`` and ``opd_c`` at the north pins.

The top carries the valid bit, the thread and the three indexes of each
accepted issue through stages 1 to 4 of its pipeline beside the partition.

Partition
---------

Window array and bank exchange
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window is held in 31 flop registers of 64 bits without reset: the globals
G[1] to G[7], the locals L[0] to L[7], and two banks A[0] to A[7] and B[0] to
B[7] that serve as outs and ins. The bit ``bank_sel`` assigns the banks. With
``bank_sel`` at 0 the outs are bank A and the ins are bank B, and with 1 the
roles are exchanged. A window move flips ``bank_sel``, and the old outs
thereby become the new ins without copying. The index is remapped before the
read decoder and the write decoder (8 to 15 select the outs bank at index
minus 8, 24 to 31 the ins bank at index minus 24).

Read and write ports
~~~~~~~~~~~~~~~~~~~~

The window has three read ports and two write ports. A read of index 0 returns
zero. The output registers take the read data in a cycle that follows a read
and zero in any other cycle, which lets the crossbar OR the partitions
together.

A write-back is remapped with the ``bank_sel`` of the cycle in which it is
written. The data input of each register selects, in order of priority,
``wb0`` (execute), ``wb1`` (load return) and the fill from the backing store.

Clock gating
~~~~~~~~~~~~

Each window register has its own clock gate (``irf_clock_gate``), enabled by a
write-back or a fill that hits the register.

Backing store
~~~~~~~~~~~~~

The backing store is two ``fakeregfile_64x64`` macros behind the wrapper
``irf_sram_64x64``. The macro is the kit's 1R1W memory of 64 rows of 64 bits,
8.36 x 28 um, with all pins on its left edge on M4. One macro holds the locals
and one the ins. Row 8w+k holds register k of window w, with w taken modulo 8.
A save increments CWP and the outs of window w are the ins of window w+1. The
ins macro therefore also holds the outs. Both ``rclk`` and ``wclk`` are on
``core_clk``, both enables are active high, and ``wmask_in`` is tied to all
ones because each write is a whole register. Read data appears after the
rising edge that samples ``ren_in`` and ``raddr_in`` and holds until the next
read. The testbench uses a model of its own
(``tb/models/fakeregfile_64x64.v``) because the kit's behavioral model does
not match the macro's ports. The macro has a typical-only timing view. Its
timing is therefore derated by 10%, and figures that rest on it are estimates.

Swap sequence
~~~~~~~~~~~~~

A window command of the thread is at the top's pins in cycle c. For a move
from window p to window n, n is p+1 for a save and p-1 for a restore. The
partition loads a snapshot of the 16 outgoing registers at the end of c+2,
namely L[0] to L[7] and the outgoing bank under the ``bank_sel`` of cycle c+2
(the bank that holds the ins for a save, the outs for a restore). At the same
edge ``swp_go``, ``swp_old_cwp`` (p) and ``swp_new_cwp`` (n) are captured. If
``swp_go`` is 1, ``bank_sel`` flips, the fill mask is cleared and the
sequencer starts. If it is 0 (a trap or a flush) the snapshot is not used.

In each of the cycles c+3 to c+10 both macros are read and written, with their
pins driven by flops and sampled at the edge that ends the cycle. Access k (0
to 7) writes snapshot register k and reads the incoming register k.

.. list-table::
   :header-rows: 1
   :widths: 8 34 16 20 22

   * - Cycle
     - Sequence
     - Locals macro
     - Ins macro, save
     - Ins macro, restore
   * - c
     - Command at the east pins.
     -
     -
     -
   * - c+1
     - Decision of the window-state unit, stall counter loaded. The read
       register captures ``swp_req`` and ``swp_dir`` at the end.
     -
     -
     -
   * - c+2
     - Operands read in the old window. Trap request at the west pins.
       Snapshot, ``swp_go``, ``bank_sel`` and mask at the end.
     -
     -
     -
   * - c+3
     - Access 0. Crossbar register loaded.
     - W 8p+0, R 8n+0
     - W 8p+0, R 8(n+1)+0
     - W 8(p+1)+0, R 8n+0
   * - c+4
     - Access 1, fill 0. Operand register loaded.
     - W 8p+1, R 8n+1
     - W 8p+1, R 8(n+1)+1
     - W 8(p+1)+1, R 8n+1
   * - c+5
     - Access 2, fill 1. Operands of the command at the north pins.
     - W 8p+2, R 8n+2
     - W 8p+2, R 8(n+1)+2
     - W 8(p+1)+2, R 8n+2
   * - c+6
     - Access 3, fill 2.
     - W 8p+3, R 8n+3
     - W 8p+3, R 8(n+1)+3
     - W 8(p+1)+3, R 8n+3
   * - c+7
     - Access 4, fill 3.
     - W 8p+4, R 8n+4
     - W 8p+4, R 8(n+1)+4
     - W 8(p+1)+4, R 8n+4
   * - c+8
     - Access 5, fill 4.
     - W 8p+5, R 8n+5
     - W 8p+5, R 8(n+1)+5
     - W 8(p+1)+5, R 8n+5
   * - c+9
     - Access 6, fill 5.
     - W 8p+6, R 8n+6
     - W 8p+6, R 8(n+1)+6
     - W 8(p+1)+6, R 8n+6
   * - c+10
     - Access 7, fill 6.
     - W 8p+7, R 8n+7
     - W 8p+7, R 8(n+1)+7
     - W 8(p+1)+7, R 8n+7
   * - c+11
     - Fill 7, the last.
     -
     -
     -
   * - c+12
     - Last cycle in which the thread is stalled.
     -
     -
     -
   * - c+13
     - The next issue of the thread is accepted and reads the new window in
       c+15.
     -
     -
     -

W is the row written and R the row read, all rows modulo 64. The read and
write rows of one macro never coincide because NWINDOWS is larger than 2.

Fill and mask
~~~~~~~~~~~~~

Fill k writes the data of access k into the window at the end of cycle c+4+k.
The locals data goes to L[k]. The ins macro data goes, for a save, to the bank
that holds the outs under the new ``bank_sel``, and for a restore to the bank
that holds the ins.

The fill mask has one bit for each of the 16 incoming registers. A write-back
that is written into one of them during the swap sets its bit with the same
enable, and a fill of a register whose bit is set is dropped. At the edge of
its own fill the write-back is selected by priority. A write-back therefore
always keeps its value against the fill of the same register.

Partition reset
~~~~~~~~~~~~~~~

The partition registers its ``rst_n`` once (``rst_q``) and uses that copy
synchronously. It clears the read and write-back valid bits, the swap
sequencer, the fill state, ``bank_sel`` and the mask. The window registers,
the snapshot and the macros are not reset.

Top
---

Issue acceptance and stall
~~~~~~~~~~~~~~~~~~~~~~~~~~

An issue in the issue register (cycle 1) is accepted when ``iss_valid`` was 1,
``iss_thread`` is less than THREADS, the thread is not stalled, and the
synchronized core reset was active neither in cycle 0 nor in cycle 1. The
partitions register the reset once more, and the check of cycle 0 keeps
acceptance off until they have left their reset.

Each accepted window command (save, restore or flush, trapping or not) of a
thread at the pins in cycle c stalls the thread in pin cycles c+1 to c+12.
Each thread has a stall counter that the command loads with 12 at the end of
c+1 and that counts down to 0. An issue is dropped while its thread's counter
is nonzero. A dropped issue has no operands, no trap request and no window
effect.

Thread decode
~~~~~~~~~~~~~

The top decodes the thread of an accepted issue into ``rd_valid`` and
``swp_req`` of that partition. The indexes and ``swp_dir`` go to all
partitions on shared buses.

Crossbar
~~~~~~~~

Only the partition that read drives nonzero data in cycle 3. The thread-select
crossbar is therefore an OR tree of the partitions' outputs, three buses of 64
bits along the spine, into the crossbar register.

Write-back path
~~~~~~~~~~~~~~~

A write-back at the north pins in cycle w is captured in the north strip at
the end of w. In w+1 the top decodes its thread into ``wb0_valid`` or
``wb1_valid`` of that partition, with the index and data on shared buses. The
partition's write register captures it at the end of w+1, and the window
register is written at the end of w+2. A write-back to index 0 or to a thread
at or beyond THREADS is neither written nor bypassed.

Bypass and history
~~~~~~~~~~~~~~~~~~

The partition read of an issue at the pins in cycle i happens in cycle i+2 and
sees all write-backs with w at most i-1. The bypass in cycle i+4 covers w = i
to i+3 from a history of four cycles of both ports, eight candidates of valid
bit, thread, index and data. H0 is the capture register (w = i+3), and H1, H2
and H3 hold w = i+2, i+1 and i. An operand whose thread and index match a
valid candidate takes its data. The newest cycle is searched first, and within
one cycle ``wb0`` before ``wb1``. Index 0 never matches.

Window-state unit
-----------------

The window-state unit sits at the west end of the spine, beside the trap
outputs and the register port. For each thread it keeps CWP, CANSAVE,
CANRESTORE, OTHERWIN and CLEANWIN (three bits each, arithmetic modulo 8) and
the trap enables ``spill_en``, ``fill_en`` and ``clean_en``. The invariant
CANSAVE + CANRESTORE + OTHERWIN = 6 is kept by software and not enforced.

A window command at the pins in cycle c is decided in cycle c+1 on the
thread's state at the start of that cycle. The first condition that holds in
the table decides.

.. list-table::
   :header-rows: 1
   :widths: 11 21 38 30

   * - Command
     - Condition
     - Outcome with the trap enabled
     - Outcome with the trap disabled
   * - save
     - CANSAVE = 0
     - spill trap, window CWP+CANSAVE+2
     - plain move
   * - save
     - CANRESTORE >= CLEANWIN, compared unsigned
     - clean-window trap, window CWP+1
     - normal save
   * - save
     - otherwise
     - normal save
     -
   * - restore
     - CANRESTORE = 0
     - fill trap, window CWP-1
     - plain move
   * - restore
     - otherwise
     - normal restore
     -
   * - flush
     - CANSAVE other than 6
     - spill trap, window CWP+CANSAVE+2
     - no effect
   * - flush
     - CANSAVE = 6
     - no effect
     - no effect

A normal save sets CWP to CWP+1, decrements CANSAVE and increments CANRESTORE.
A normal restore sets CWP to CWP-1, increments CANSAVE and decrements
CANRESTORE. A plain move changes CWP in the same direction and swaps the
windows, but leaves the counters as they are, so that a trap handler can reach
any window. CLEANWIN and OTHERWIN are never changed by a command. A trap has
no window effect, and a flush never moves the window.

A save with the clean-window trap disabled leaves CLEANWIN as it is, so the
window that it takes is not counted as clean. The clean-window condition is
therefore an unsigned comparison and not the equality CLEANWIN = CANRESTORE
of SPARC V9, which holds only while CLEANWIN never falls below CANRESTORE.
For example, from CANSAVE 4, CANRESTORE 2, OTHERWIN 0 and CLEANWIN 2 a save
with the trap disabled gives CANSAVE 3 and CANRESTORE 3. Once the trap is
enabled again, the next save traps, where the equality would have read
CLEANWIN - CANRESTORE = 7 (modulo 8) and handed out a window that was never
cleaned. The same holds for counters written through the register port with
CANRESTORE above CLEANWIN.

A trapping command still delivers its three operands, read in the old window.
Its trap request is registered at the end of c+1 and is at the west pins for
the single cycle c+2. It carries the thread, the kind, whether OTHERWIN is
nonzero (``trap_other``) and the window that the handler must reach
(``trap_window``).

For each move, normal or plain, ``swp_go`` of the thread's partition is 1 in
cycle c+2, with ``swp_old_cwp`` set to the old CWP and ``swp_new_cwp`` to the
new one.

Register port
-------------

Structure
~~~~~~~~~

The register port is a four-phase request and acknowledge handshake on
``cfg_clk``. Its registers (RESET, TRAPEN and the live STATE of each thread)
are in the ``core_clk`` domain.

On the ``cfg_clk`` side, ``cfg_req`` is first registered in the flop
``req_q``. The core side's acknowledge flag is synchronized by two ``cfg_clk``
flops, and the second drives ``cfg_ack``. ``cfg_rdata`` is a ``cfg_clk``
register that follows the core side's read-data register while ``cfg_ack`` is
low and holds from the edge at which ``cfg_ack`` rises until ``cfg_ack``
falls. By that edge the read-data register has been stable for at least one
``cfg_clk`` cycle, so ``cfg_rdata`` is valid while ``cfg_ack`` is high.
``req_q`` and the acknowledge synchronizer are cleared by the ``cfg_clk`` copy
of the cfg reset.

On the ``core_clk`` side, ``req_q`` is synchronized by two flops
(``irf_sync_clear``). The access executes in the cycle in which the
synchronized request is 1, the acknowledge flag is 0, and neither the core
reset nor the ``core_clk`` copy of the cfg reset is active. ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` are taken from the pins in that cycle. A write
updates its register at the end of the cycle, a read loads the read-data
register, and the acknowledge flag is set. The flag is cleared when the
synchronized request is 0. The request synchronizer and the flag are cleared
by the ``core_clk`` copy of the cfg reset and never by the core reset. A core
reset therefore only holds back a new access and the acknowledge always
follows the request.

Crossing
~~~~~~~~

The requester holds ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` from the
``cfg_clk`` edge that launches ``cfg_req`` until it sees ``cfg_ack``. Within
the 4.5 ns port budget they are valid at least 5.5 ns before the edge that
sets ``req_q``. The core takes them at the earliest 2.5 ns after that edge, so
they have been stable for at least 8 ns. The read-data register is loaded at
the latest 5 ns after that edge and taken into ``cfg_rdata`` 20 ns after it,
which leaves at least 15 ns of stable data. Registering ``cfg_req`` in
``req_q`` first gives this margin. A request synchronized straight from the
pin could execute 2 ns before data that arrive late within the budget.

The request and the acknowledge cross through two-flop synchronizers. Each
path between the clocks, including the capture of address, write flag and
data, is bounded with ``set_max_delay`` without clock latency to at most one
``core_clk`` period (1.25 ns, the specification's limit), and hold is not
checked on these paths.

Order with a window command
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a port access and the decision of a window command of the same thread
fall in one cycle, the window-state unit decides on the state and enables as
they were before the port write. At the end of the cycle the fields that the
port writes take the port's value and the others take the command's update.
CWP always takes the command's update because the port cannot write it. A read
in that cycle returns the state before the update.

Resets
------

Synchronizers
~~~~~~~~~~~~~

Because ASAP7 has no scan flop with an asynchronous reset, both resets are
asserted asynchronously at their pins and used synchronously behind
synchronizers. Each synchronizer is two flops, and its first stage can resolve
one cycle late.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Pin
     - Synchronizer
     - Clears
   * - ``core_rst_n``
     - two ``core_clk`` flops (``irf_sync``), then one more register in each
       partition (``rst_q``)
     - In the top, the valid bits of the issue register and of the
       operand register, the acceptance and the stall counters, and it loads
       the live STATE from RESET. In the partition, what is listed
       under Partition reset.
   * - ``cfg_rst_n``
     - two ``cfg_clk`` flops
     - ``req_q`` and the acknowledge synchronizer
   * - ``cfg_rst_n``
     - two ``core_clk`` flops
     - the port's request synchronizer and acknowledge flag, RESET and TRAPEN

The valid bits of stages 2 to 4 of the top's pipeline and of the write-back
capture and history have no reset. They drain in the first three reset cycles,
since the issue register takes nothing during the reset, and the minimum
length below gives at least three. A write-back captured during the reset
reaches only partitions that are in reset themselves, which drop it. The swap
sequencer is cleared in the first cycle of the partitions' reset.

One reset alone
~~~~~~~~~~~~~~~

A core reset clears the ``core_clk`` logic listed above and loads STATE from
RESET at the end of each core reset cycle. STATE thus holds what RESET held in
the last cycle of the reset. RESET, TRAPEN and both sides of the register port
keep their contents. A register-port access waits until the core reset has
ended, and no request is lost.

A cfg reset clears both sides of the register port and returns RESET and
TRAPEN to their reset values at the end of the first cycle of the ``core_clk``
copy, 2.5 to 5 ns after the pin falls. A window command decided after that
edge uses the reset enables. The live STATE, the pipelines, the partitions and
the ``core_clk`` interfaces carry on unchanged.

With both resets applied each does what it does alone. When both pins fall
together and each is held for its minimum length, STATE ends with the reset
value of RESET, because the core reset lasts at least three cycles and the
``core_clk`` copy of the cfg reset clears RESET at most one cycle after the
core reset's first cycle. A register-port request raised during either reset
is served and acknowledged exactly once after both have ended.

Cycles around the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles count ``core_clk`` cycles. The pin falls during cycle a and rises
during cycle b. The synchronized reset is active from a+2 to b+1, and the
partitions' copy from a+3 to b+2. A figure in parentheses is the case in which
the first stage resolves late, one cycle later at that end.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Request at the pins
     - Taken up to
     - Uncertain
     - Not taken
     - Taken from
   * - Issue, operands
     - a-3
     - a-2, b+2
     - a-1 to b+1
     - b+3
   * - Issue, trap request
     - a
     - a+1, b+2
     - a+2 to b+1
     - b+3
   * - Write-back
     - see below
     - b+2
     - up to b+1
     - b+3
   * - Register-port access, by the core_clk cycle in which it would execute
     - a+1
     - a+2, b+2
     - a+3 to b+1
     - b+3

An issue or a write-back that is not taken is lost. A register-port access
that is not taken is held back and executes later. No port request is lost.

An issue at the pins in cycle i has its operands in the operand register from
the end of i+4, and the first clearing edge is the end of a+2 (a+3). The
operands of i = a-3 are therefore always delivered. An issue either delivers
all three operands or none. ``opd_valid`` and ``trap_valid`` are 0 from cycle
a+3 (a+4) until the first delivery after release. The trap request of a
command is registered at the end of c+1. A command at a-2 to a therefore still
raises it while its operands are lost. STATE is loaded from RESET in each
reset cycle, and no window effect of these commands survives. Delivered
operands follow the normal rules, including the bypass. A write-back at the pins from a-2 to b
may or may not reach its register, and one at b+1 never does, because the
partitions' copy of the reset still clears its valid bit. A global keeps its
value against a write-back that is not taken.

Cycles around the cfg reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles count ``cfg_clk`` cycles. The pin falls during cycle a and rises during
cycle b, and r is the cycle at whose end ``req_q`` first samples a request.
The ``cfg_clk`` copy of the reset is active from a+2 (a+3) to b+1 (b+2).
The ``cfg_clk`` side needs only ``cfg_clk``, so ``cfg_ack`` is 0 from a+3
(a+4) while ``core_clk`` is stopped too. The core side is cleared only while
``core_clk`` runs, and both clocks must run for the minimum length of the
reset for the rules below to hold.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Outcome
   * - r at most a-2
     - Served and acknowledged.
   * - r from a-1 until ``req_q`` is cleared
     - May or may not take effect. It is acknowledged only if ``cfg_ack``
       rises before it is held low.
   * - ``cfg_ack``
     - 0 from a+3 (a+4) until the first transfer after release.
   * - First taken after release
     - ``req_q`` samples ``cfg_req`` again at the end of b+2 (b+3). A request
       that is high then, raised during the reset or held through it, is
       served once as a new transfer.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` must be low for at least 4 ``core_clk`` cycles (5 ns). The
first edge after the fall may resolve either way, so the synchronized reset is
active for at least three cycles, and the partitions' register copies it for
as long. Three cycles drain the valid bits of stages 2 to 4 and of the
write-back history. The issue register, the acceptance, the operand register
and the stall counters are cleared in every reset cycle, and the swap
sequencer in the first cycle of the partitions' reset. This refines the
architecture plan (Lannion-IRF architecture, section Top), which expected the
length to cover the five-cycle operand pipeline and the swap sequence. Only
the three middle stages drain, and the swap sequence is cut off rather than
completed.

``cfg_rst_n`` must be low for at least 4 ``cfg_clk`` cycles (40 ns). ``req_q``
is cleared at the latest 40 ns after the pin falls, because the first stage
samples the pin within one cycle and may resolve one cycle late, the second
stage takes one more cycle, and the clear takes one synchronous edge.
``req_q`` must be cleared before the core side leaves its reset, or a stale
request would execute again. The core side leaves its reset at the earliest
2.5 ns after the pin rises, so the pin must stay low for at least 37.5 ns,
which is rounded up to four cycles. This also covers the ``core_clk`` copy of
the reset many times over.

Clocks and clock tree
---------------------

``core_clk`` enters at the southwest corner. A trunk of LVT buffers on M6 and
M7 runs to the die center and feeds an H-tree whose leaves are the seven
partition clock pins, at the middle of each partition's spine edge, and the
top's own leaf clusters. ``cfg_clk`` has a small tree in the west region only.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Budget at SS
     - ps
     - Run r18, late-derated
   * - Insertion from the corner pin to a partition clock pin
     - 330
     - 315.2 to 331.1
   * - Insertion inside a partition
     - 220
     - 202.6 to 250.5 (run r09)
   * - Reserve
     - 45
     - 13.7
   * - Insertion, the specification's limit
     - 595
     - 581.3
   * - Skew inside a partition
     - 40
     - 48.2 (run r09)
   * - Skew between partition clock pins
     - 30
     - 15.9
   * - Skew of the top's registers against the partitions' mean
     - 30
     - 3.3
   * - Skew across the hierarchy, the specification's limit
     - 100
     - 63.7

The partition clock pins of run r18 reach 331.1 ps, 1.1 ps over their
budget, since the H-tree's halves also drive the north risers. The reserve
covers it.

The top's own registers are clocked by a structure of their own, below three
kinds of tap: one on the north strip and one in the spine for each column of
partitions, and one in the south-west slot. The spine and slot taps are
driven by their column's H-tree buffer, in parallel with the partition
leaves. The north partitions leave a riser no layer below M7, and the router
takes the risers up the channels between them, so each north tap is driven
from its half of the H-tree, a stage earlier, by a riser driver at the half
and a repeater halfway up the channel between the two north partitions of
that half. A riser of about 190 um in one run without a repeater, routed on
M2 and M3 through a crowded channel, reached its tap 150 ps after the spine
(run r15).

Every register of the top is driven by a leaf driver, either a clock gate or
a plain buffer, which drives at most 16 registers inside a box of 20 um. A
gate whose registers lie further apart is cloned, one copy for each such box,
with the same enable and ``scan_en`` inputs, and each copy goes to the tap of
its own place. The write-back history needs this, since each entry's gate
serves 72 registers spread over the bit slices of the north strip. The tree
builder builds each tap's tree down to the gates and the ungated registers,
in clusters of at most 16 sinks within 20 um, and is never given a gate's
output. The ungated registers of each cluster then move behind a leaf
buffer. Gated and free registers therefore pass the same stages: trunk,
H-tree, column, tap, tree, leaf driver. The leaf gate (ICGx5, LVT) and the
leaf buffer (BUFx5, LVT) have delay tables within 2 ps of each other at SS.

The top's registers are aimed at the mean of the partitions' register
arrivals. At SS that is the mean partition clock pin arrival plus the middle
of the partition's clock tree paths in its slow timing view (184 to 236 ps
for run r09), about 527 ps without derating. After the tree, a chain of delay
buffers in front of each tap brings the tap's latest leaf driver to that aim,
and each leaf driver that is still more than 8 ps early gets delay buffers at
its input. This step works on placement estimates, so it aims 29 ps early,
the growth of the top's clock wires from placement estimates to routing in
run r11. On the routed database the clock nets are extracted, and each leaf
driver whose registers are still more than 8 ps early gets a chain of delay
buffers, one for each 22 ps, before timing repair. In run r16 every routed
register of the top came before the aim of 515.4 ps (462.8 to 506.3 ps), and
the trim brought them to 487.7 to 523.7 ps. The earliest sink is a top
register (519.5 ps late-derated) and the latest an SRAM clock pin in a
partition (581.8 ps), so skew is 62.3 ps at SS and 37.1 ps at FF.
The timing view's minimum clock tree path is early-derated and its maximum
late-derated, so their middle is close to the underated mean.

Clock slew is held to 60 ps at TT on every register and gate clock pin. The
tree is built and checked at SS, where slew is higher. Leaf drivers are
chosen so that their leaf nets stay within 50 ps at SS, and the tree
builder's clusters stay within 20 um.

Skew and insertion across the hierarchy are measured on the flat view of both
levels' final netlists, at SS and at FF, as the late derated rising arrival of
``core_clk`` at every register and SRAM clock pin. Insertion counts from the
corner pin, and skew is the latest arrival less the earliest.

The macro clock pins are balanced with the flops and count in the skew budget.
The macros' hold time binds at FF. The typical-only view gives 50 ps, derated
by 10% to 55 ps, and with 8 ps of uncertainty 63 ps are needed against a flop
clock-to-output of 35 to 45 ps at FF. Hold is therefore met on the data side
with about 20 to 30 ps of delay cells on the macro inputs that need them,
sized at FF. Skew between a launching flop and the macro clock pin adds to
this and is taken from the timed layout.

Scan and clock gating
---------------------

Every flop is a scan flop (SDFH, QN output only), so the chains invert. Each
partition has four chains on ``core_clk``. The top adds two ``core_clk``
chains and one ``cfg_clk`` chain. Each chain has top ports of its own. No
chain mixes clocks, and no lockup latch is needed. There are N = 4 x THREADS +
3 chains (31 for 7 threads).

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Chain
     - Flops
     - Clock
   * - 4t + j, j = 0 to 3
     - chain j of partition t
     - ``core_clk``
   * - 4 x THREADS and 4 x THREADS + 1
     - the top
     - ``core_clk``
   * - 4 x THREADS + 2
     - the top
     - ``cfg_clk``

The flow stitches the chains, and in the RTL the ``scan_out`` bits are tied to
0. Clock gates, synchronizers and macros are used through wrappers. The clock
gates are ICGs (``ICGx1_ASAP7_75t_R`` in ``irf_clock_gate``) with SE on
``scan_en``, and shift reaches all flops. In ``shift`` both clocks run at 100
MHz and ``scan_en`` is held at 1 by case analysis. In ``func`` it is held at
0.

Power and IR drop
-----------------

The partition's grid is the kit's M1 and M2 rails with M5 and M6 straps, and
its supply pins are the M6 straps. The top adds M7 straps onto them and an M8
and M9 mesh fed from a bump array. M8 and M9 carry no signal. The drops of the
two levels add. The 3% static drop of each rail is therefore shared as 1.0%
inside a partition and 2.0% from the bumps to the partition pins. Each macro
is taken at 1.2 mW.

Cells and threshold voltage
---------------------------

No SLVT cell is used at any level, ECOs included. The flow builds its platform
from a run-time copy of the kit without the SLVT views, so no tool can pick
one. Flops and most logic are RVT, and at least 30% of the instances of each
level are RVT. LVT is used where slack needs it and for the clock tree.

Floorplan
---------

The plan was drawn for 8 threads with partitions of about 84 x 76 um and a top
of about 384 x 192 um. The first synthesis set THREADS to 7 (section Sizes
from the first synthesis), and the floorplan below is drawn for 7.

::

              north: write-back in, operands out, bit-sliced (bit 0 west)
   +--------------------------------------------------------------------+
   | north strip: write-back, history, bypass, operand registers,       |
   |              issue stages 2 to 4                                   |
   | [ P0  R0 ]   [ P1  R0 ]   [ P2  R0 ]   [ P3  R0 ]                  |
   W spine: crossbar OR tree, core reset synchronizer        issue regs E
   | [ WSU,     ] [ P4  MX ]   [ P5  MX ]   [ P6  MX ]                  |
   | [ cfg port ]                                                       |
   | south strip: scan and reset pins                                   |
   +--------------------------------------------------------------------+
   core_clk at the southwest corner

The partitions stand in two rows, four in the north row (R0) and three in the
three eastern columns of the south row (MX), with their pin edges facing the
spine. The south-west slot holds the window-state unit, the register port and
the cfg reset synchronizers, and the west pins (trap requests and register
port) are centred on it. The stage 2 to 4 registers of the issue pipeline sit
in the north strip beside the bypass that reads them.

In the partition's frame the pin edge is south. The two macros stand in the
northwest and northeast corners, flush with the north edge to within one
routing track, with their pins facing the window array. The northeast macro is
therefore placed R0 and the northwest macro MY. The read and output registers
sit along the pin edge.

The north pins are bit-sliced. Bit i of ``opd_a``, ``opd_b``, ``opd_c``,
``wb0_data`` and ``wb1_data`` stand together, from bit 0 at the west to bit 63
at the east, with the control pins in the middle, so the bypass is local to
each bit slice of the north strip. The full order is given in the Lannion-IRF
integration notes (section North pin order). The partition's pins follow the
same bit order, so each bit of every window register stays in its slice.
Operands and write-backs cross the north partitions on M7, which the
partitions leave free.

Partition outline
~~~~~~~~~~~~~~~~~

After the clock tree of run r02 the partition's cells take 3,316 um2, with 28
um2 of taps and 468 um2 of macros, 3,812 um2 in all. At 54% that needs 7,059
um2 of core. For a 2:1 top with four columns, 8 um channels, a spine of about
28 um and strips of about 9 um, the width is about 13 um more than the height,
which gives a height of 77.8 um. On 288 rows the partition already measured
54.0% at the clock tree, before any repair after routing, so the core is 90.72
x 78.84 um (1,680 sites by 292 rows, 7,152 um2) and ends at about 53%. The die
adds one row of margin at the north and south edges, where the outer supply
rails need room for their vias, and is 90.72 x 79.38 um.

Top outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Dimension
     - um
     - Derivation
   * - Width
     - 401.328
     - 4 x 90.72 partitions, 3 x 8.208 channels (12 um at most), 2 x 6.912
       end margins
   * - Height
     - 200.880
     - half the width, rounded up to the 2.16 um grid
   * - Partition rows
     - 2 x 79.38
     - the partition's die
   * - North strip
     - 12.96
     - 631 um2 of north-strip cells x 1.25 growth / 20% / 401.3 um = 9.83,
       plus a 1.08 um halo, rounded up to 2.16 um
   * - South strip
     - 2.16
     - the south port buffers under their pins
   * - Spine
     - 27.00
     - what the 2:1 height leaves. Its 388 horizontal buses need 23.4 um on
       M4 and M6 at half their tracks

The north strip is sized by its horizontal wiring rather than its cells. The
bypass selects run along the whole strip and each bit slice takes the
history entries and the crossbar output, so at 45% cell utilization (6.48 um)
global routing overflowed along the strip and onto the north partitions, whose
M2 to M6 are closed to the top (run r09). At 20% it routes with no overflow.

The top's die is therefore 401.328 x 200.880 um, a ``die_area_um2`` of 80,619,
and the partition's die 90.72 x 79.38 um, 7,201 um2. These outlines hold from
RTL freeze on.

The channels and end margins are multiples of 0.432 um, the common grid of the
sites and the M5 tracks. The floorplan scripts read the partition's outline
from its abstract and derive these figures. Run r04 placed the top on a
stand-in of 90.72 x 78.84 um, which gave a spine of 34.56 um.

Sizes from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis and placement of both levels are recorded in runs/ (run
r01). The partition synthesized to 25,116 cells with 3,401 flops, placed at
24,023 and grew to 26,717 after the clock tree and hold repair. The top's own
logic synthesized to 7,985 cells at 8 threads and placed at 9,073. The
estimated total placed count is 223,500 cells at 8 threads, 196,100 at 7 and
168,700 at 6, so THREADS is 7. A later pass that removes much of the hold
repair would bring 8 threads nearer, and the choice would then be reviewed.

Port budgets between the levels
-------------------------------

Of the 1,250 ps cycle, a partition input leaves 750 ps to the top and a
partition output 850 ps. The partition keeps 500 ps from its input pins to the
capture flops and 400 ps from its output flops to its pins.

The top's side is mostly wire. The issue register stands at the east end of
the spine and the window-state unit at the west end, and the write-back buses
come from the north strip across the north row, so a partition input can
travel about 330 um. Outputs travel as far and also pass the OR tree of the
seven partitions before the crossbar register, and get 100 ps more outside.

A partition's first cells see a top net's slew after a few micrometres of
their own wire, so the kit's 320 ps limit applies at the partition pins. The
partition's timing models state it as the maximum transition of every input,
and the top's repair and sign-off then hold the top's nets to it. Nets that
come to the partitions from far away (the write-back buses and indexes, which
fan out to all seven over up to 330 um, and the scan inputs) need repeaters in
the spine, the channels and the north strip. The partition's own constraints
still assume a BUFx4 at each pin, so the slew at the first cells is judged
only in the flat view (checks/flat_timing).

Verification figures
--------------------

The self-checking testbench prints each figure as ``FIGURE name value``.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Measured as
     - Target
   * - ``operands_per_cycle``
     - valid operands delivered per cycle over a sustained window in which an
       issue is offered every cycle from a thread that is not stalled, with
       window commands mixed in, trapping ones among them
     - 3.0
   * - ``operand_latency_cycles``
     - cycles from the indexes at the east pins to the operands at the north
       pins
     - 5 at most
   * - ``swap_reissue_cycles``
     - cycles from a window command to the thread's first issue whose operands
       come from the new window
     - 13 at most

Revision 1.2: the BUSY flag
---------------------------

Revision 1.2 adds the read-only flag BUSY in bit 3 of STATE (Lannion-IRF
interface specification, section Busy flag). It is made as a functional ECO
on the routed top of revision 1.1 (run r19), so that the released RTL, bench
and flow stay as they are and ``make`` still rebuilds revision 1.1 exactly.
The partition is not touched.

Logic
~~~~~

The issue unit gives out the OR of each thread's stall counter. The
window-state unit's read select carries it as bit 15 of the port data when
the register is STATE, and 0 for the other registers and for a thread number
at or beyond THREADS. The register port's read-data hold register
(``core_clk``) and its ``cfg_clk`` read-data register each gain bit 15, which
drives ``cfg_rdata[3]`` in place of the constant 0. The change is the patch
``eco/busy_flag.patch``, which also carries the model and the bench, and
``make eco-sources`` applies it to a copy under ``build/eco``.

Two registers are added, ``u_cfg_port/read_hold[15]`` and
``u_cfg_port/read_data[15]``, and no register changes its function. The
read-hold bit follows the crossing rules of the other 15 bits (section
Crossing), so the crossing needs no new scheme.

Implementation
~~~~~~~~~~~~~~

The ECO starts from the final database of the top's timing ECO, whose cells
keep their places. The patched RTL is synthesized with the top's own flow,
and the fan-in cones of the two new registers and of ``cfg_rdata[3]`` are
copied from its flattened netlist into the database, up to the registers and
ports that both hold. The netlist's buffers are left out, as the flow leaves
them out at the floorplan. The tie cell that drove ``cfg_rdata[3]`` is
removed, being left without a load.

The stall counters stand at the east end of the spine (x about 393 um), and
the read-hold registers in the south-west slot (x about 31 um, y about
67 um). The OR of each thread's counter is placed beside its counter, and the
thread select with the STATE decode beside the read-hold registers, so seven
single-bit nets cross the top, against the alternative of taking the three
thread bits of ``cfg_addr`` east and the selected bit back west, which would
put 760 um of wire on the register-port inputs' 1.25 ns bound. Each busy net
runs along the spine, where it crosses no partition, with a repeater every
55 um or so (six BUFx4f RVT cells a net), and then down into the south-west
slot.

The path from a stall counter to ``read_hold[15]`` has a full ``core_clk``
cycle of 1,250 ps less 38 ps of uncertainty at SS with OCV. From the Liberty
at SS it takes about 85 ps of clock to output, 113 ps for the OR driving its
first stretch of wire, 366 ps for the six repeaters with their wire, 200 ps
for the last wire and the three levels of the select and 36 ps of setup,
some 800 ps in all and 840 ps with the late derate. That leaves about 300 ps
for the difference between the clock arrivals at the two ends, both of which
are top registers balanced to the same mean. The measured figures are those
of the ECO run (runs/ index).

The new registers are scan flops like every other. Each hangs on the leaf
clock net of its clock gate (read-hold and read-data gates, 15 registers
each) and enters its clock's scan chain just ahead of the nearest register
on that net, so the chains keep their clocks and their ends, and each of
the two chains gains one stage and changes its polarity (Lannion-IRF
integration notes, section Scan). Repair after extraction may resize and
buffer only the new cells and the nets on their pins. Every other cell is
held, but detailed routing may route again the wires of released nets near
the touched ones, so the clock figures are measured again on the result.

The ECO's sign-off configuration (``signoff/irf_top_eco.toml``) has the same
limits as the top and compares the result with the released database in its
frozen table. Ports, pins, pin order and outline must be unchanged, no
released cell may move, and the clock tree keeps its cells and places. The
exceptions are the removed tie cell and the two new registers as clock sinks.
The fill, which the stage takes out and places again by row and site, is not
counted by that check.

Revision 1.3: partition power
-----------------------------

Revision 1.3 is a new partition with the abstract of revision 1.2's, placed in
revision 1.2's top layout as it stands, the way a hard macro is revised under
a finished top. Its aim is the power of the partition on the sign-off
workload, which the top counts seven times. The ports, the register map and
every cycle at the ports are those of revision 1.2, and the released RTL and
bench build revision 1.2 as released. The partition's change is the patch
``eco/part_power.patch``, which ``make lp-sources`` applies to a copy of the
RTL under ``build/lp``. The targets are 14.38 mW for the partition (20% below
revision 1.2) and 110.3 mW for the top with its own 9.6 mW unchanged, as goals
of the configurations ``signoff/irf_part_lp.toml`` and
``signoff/irf_top_lp.toml``. Every other target holds as for revision 1.2.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off reads 17.97 mW for the partition at TT on the workload (run r21).
Of this, 2.40 mW is the specification's fixed 1.2 mW for each macro, which
sign-off adds to the macros' own Liberty power. The Liberty power of the two
macros is another 8.87 mW, nearly all of it the internal energy of their clock
pins (1.345 pJ an edge on each of ``rclk`` and ``wclk``), which the view
charges on every edge whatever the enables. Both clocks are on ``core_clk``,
so the macros draw it in every cycle, although the swap sequencer uses them
in eight cycles of a swap. The logic's 6.70 mW splits as follows (runs/ record
of revision 1.3, from sign-off's instance table and the final netlist).

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Unit
     - mW
     - Cause
   * - read muxes (cones of the output registers)
     - 2.59
     - the read indexes change in every cycle with the broadcast, whichever
       thread reads
   * - clock tree and gates
     - 1.37
     - 1,417 flops on free-running leaves, 1,024 of them the snapshot
   * - swap snapshot, registers
     - 0.98
     - the shift registers are clocked in every cycle
   * - window array, registers and next-value selects
     - 0.89
     - the write-back data registers follow the broadcast, and their fan-out
       to 31 selects switches with them
   * - write-back registers and their inputs
     - 0.39
     - loaded in every cycle
   * - read output registers
     - 0.22
     - clocked in every cycle
   * - the rest
     - 0.26
     - sequencer, read index registers, ports, scan

Leakage is 0.27 mW, of which the macros are 0.26 mW. Swapping logic from LVT
to RVT therefore has nothing to recover.

Changes
~~~~~~~

Each change has its cause in the table above and keeps every cycle at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Logic
   * - macro clock gates
     - ``irf_sram_64x64`` gains a clock gate (``irf_clock_gate``, SE on
       ``scan_en``) that drives both ``rclk`` and ``wclk``, enabled by the
       OR of its two enables. The macro only acts on an edge with an enable
       set, so the gated clock gives the same reads and writes.
   * - read index isolation
     - The three read indexes are ANDed with ``read_valid`` after the read
       register (``irf_isolate``, library AND gates that synthesis cannot
       fold away). Without a read the muxes select register 0 and stay
       still. With a read the index is passed as it is, and the output
       register still takes zero without a read.

Three more candidates were tried and left out. Clock gates on the two
snapshot shift registers, one a 64-bit slot enabled by ``swp_req_q |
active``, gave the same cycles at the ports, but with 1,024 more flops behind
gates the tree builder put three more delay stages ahead of the free-running
register tree. The flops' mean arrival at SS came 31 ps later and the latest
sink 28 ps later at the tree stage, against the 13.7 ps that the top's
insertion had left, so the snapshot keeps revision 1.2's logic. The same
isolation as the read indexes on the write-back data (128 gates) grew the
synthesized logic by 90 um2, since the selects behind it mapped to larger
cells, which would put the partition over its 54% utilization for about
0.6 mW. Clock gates on the edge registers (read, write-back and output
registers) would move the clock arrival at the boundary flops, on which the
partition's timing views and the top's hold at its boundary rest, so they are
left for a revision that closes the top again.

Clock tree
~~~~~~~~~~

The tree is built as for revision 1.2. A macro's clock gate is held out of
the tree builder, as the macro pins are in revision 1.2, since the builder
otherwise balanced the gates' short branches against the register tree with
delay stages ahead of it, which made the whole tree later (about 26 ps on the
flops' mean at SS). After the tree each gate drives its macro's two clock
pins itself, stands beside them, and takes its clock from the register tree
net that brings the pins nearest the flops' mean, chosen among twelve
candidates anywhere in the partition by measuring each, since the gate's
stage (about 88 ps at SS) needs a tap well up the tree. This takes the place of the released
partition's clock buffer a macro. The macro clock pins stay in the skew and
are balanced with the flops as before.

Keeping the abstract
~~~~~~~~~~~~~~~~~~~~

The floorplan, pin and macro placement scripts are those of revision 1.2 and
place the ports, pins and macros from the same queries, so the abstract LEF
comes out the same, and ``make check-lp-abstract`` compares the two LEF files
byte for byte. The frozen table of ``irf_part-lp`` checks ports, pin shapes,
pin order and outline against the released partition. Every standard cell is
placed anew, so placement is not kept. The top of revision 1.3 is revision
1.2's database, which ``make check-lp-top`` compares byte for byte, and its
frozen table starts from revision 1.1's top, as revision 1.2's does. Its GDS
is merged again with the new partition's layout.

The top's timing rests on the partition's boundary arcs and clock insertion.
They come from the new timing views, and flat timing (``make check-flat-lp``)
takes revision 1.2's top with the new partition's netlist and parasitics.
Revision 1.2's figures are the bar: the flat insertion at SS had 13.7 ps to its
595 ps limit and the skew 63.7 of 100 ps.

Routed ECO
~~~~~~~~~~

The flow repairs slew on estimated wires with a 15% margin, and the
extracted wires of revision 1.3 still put three read-mux inputs at SS and
nine at FF over the 0.32 ns limit, all loads of one net: bit 2 of read port
b's isolated index, an INVx13 driving 56 gates. Resizing has no larger
inverter to offer, so the routed partition gets a scripted ECO
(``make irf_part_lp-eco``). On the final extraction at SS and FF it finds
every net with a load within 10% of the limit (above 288 ps). Such a net
keeps the loads within half the distance of its farthest load, and a new
buffer of the driver's Vt (BUFx12f, or BUFx4f for four loads or fewer)
halfway between the driver and the centre of the other loads takes those
over, so a lone far load gets a repeater in the middle of its wire. Only the new cells move, the touched nets
are routed again, and antennas and the router's markers are checked before
the final report, GDS and timing views are written again. In run r23 it split
three nets, the index bit and two scan hops, and the worst slew came to
0.2879 ns at SS and 0.2494 ns at FF. The index bit reaches its far gates
one buffer later, well inside the partition's setup slack. No port
changes, and the router's rework of neighbouring wires moved no boundary
arc by more than 2.2 ps.

Verification
~~~~~~~~~~~~

The bench and model are those of revision 1.2's partition, unchanged, since
the change is invisible at the ports. The partition's configuration runs the
released bench on the patched partition with the released top, and the top's
configuration runs the BUSY bench of revision 1.2 on both patches. Equivalence
and the RTL check prove the netlist against the patched RTL. Mutants and
coverage run on the patched RTL. A mutant that only keeps a gate or an
isolation enable on changes no output, and is listed with that reason. One
that changes the function and escapes the bench is an open item. The
measured figures are those of run r23 (runs/ index).

What is not specified
---------------------

The globals and the backing-store rows outside the windows that a cut swap
was moving keep their contents through a core reset. A cut swap leaves the
rows that it writes unspecified: the locals and ins rows of window p for a
save from window p, and the locals row of p and the ins row of p+1 (modulo 8)
for a restore from p. A core reset cuts the swap of every save or restore at
the pins from a-6 to a (a-5 to a+1 when the first stage resolves late). A
command at a-7 or earlier completes its swap. The outs, ins and locals do not
keep their contents through a core reset, because the reset returns
``bank_sel`` to 0. The contents of registers filled from backing-store rows
that have not been written since power-up are not specified either. If a
thread has a write-back at the pins in cycles c to c+3 of its window command,
the operands of that command and the contents of the thread's window are not
specified.
