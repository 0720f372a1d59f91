Lannion-IRF interface specification
===================================

Ports of irf_top
----------------

``irf_top`` has valid-qualified pipeline buses on ``core_clk`` and a register
port on ``cfg_clk``. The tables list the ports for THREADS = 7, with N = 4 x
THREADS + 3 = 31 scan chains. The budget is the part of the clock period used
outside the pin, counted from the mean clock arrival at the top's registers.
It applies in ``func``. In ``shift`` each port has 50% of the 10 ns period.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

These ports are at the south edge, with ``core_clk`` at the southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 22 12 30

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - 800 MHz in ``func``, 100 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - none; pin to the first synchronizer stage within 1,250 ps
     - core reset, active low
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - 625 ps
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - N
     - ``core_clk``, chain 4 x THREADS + 2 on ``cfg_clk``
     - 50% of the period
     - scan chain inputs
   * - ``scan_out``
     - out
     - N
     - as ``scan_in``
     - 50% of the period
     - scan chain outputs, 0 in the RTL

Issue
~~~~~

These ports are at the east edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 22 12 30

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``iss_valid``
     - in
     - 1
     - ``core_clk``
     - 560 ps
     - an issue is offered
   * - ``iss_thread``
     - in
     - 3
     - ``core_clk``
     - 560 ps
     - thread of the issue
   * - ``iss_idx_a``, ``iss_idx_b``, ``iss_idx_c``
     - in
     - 5 each
     - ``core_clk``
     - 560 ps
     - register indexes of the three operands
   * - ``iss_win``
     - in
     - 2
     - ``core_clk``
     - 560 ps
     - window command, 0 none, 1 save, 2 restore, 3 flush

Write-back
~~~~~~~~~~

These ports are at the north edge. Port ``wb0`` comes from execute and ``wb1``
from load return.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 22 12 30

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``wb0_valid``, ``wb1_valid``
     - in
     - 1
     - ``core_clk``
     - 500 ps
     - a write-back is offered
   * - ``wb0_thread``, ``wb1_thread``
     - in
     - 3
     - ``core_clk``
     - 500 ps
     - thread
   * - ``wb0_idx``, ``wb1_idx``
     - in
     - 5
     - ``core_clk``
     - 500 ps
     - register index
   * - ``wb0_data``, ``wb1_data``
     - in
     - 64
     - ``core_clk``
     - 500 ps
     - register value

Operands
~~~~~~~~

These ports are at the north edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 22 12 30

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``opd_valid``
     - out
     - 1
     - ``core_clk``
     - 625 ps
     - operands of an accepted issue
   * - ``opd_thread``
     - out
     - 3
     - ``core_clk``
     - 625 ps
     - thread of that issue
   * - ``opd_a``, ``opd_b``, ``opd_c``
     - out
     - 64 each
     - ``core_clk``
     - 625 ps
     - values of ``iss_idx_a``, ``iss_idx_b`` and ``iss_idx_c``

Trap requests
~~~~~~~~~~~~~

These ports are at the west edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 22 12 30

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``trap_valid``
     - out
     - 1
     - ``core_clk``
     - 440 ps
     - a window command traps
   * - ``trap_thread``
     - out
     - 3
     - ``core_clk``
     - 440 ps
     - thread of the command
   * - ``trap_kind``
     - out
     - 2
     - ``core_clk``
     - 440 ps
     - 1 spill, 2 fill, 3 clean window
   * - ``trap_other``
     - out
     - 1
     - ``core_clk``
     - 440 ps
     - OTHERWIN is nonzero
   * - ``trap_window``
     - out
     - 3
     - ``core_clk``
     - 440 ps
     - window that the handler must reach

Register port
~~~~~~~~~~~~~

These ports are at the west edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 22 12 30

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - 100 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - none; pin to the first synchronizer stages within 1,250 ps
     - register-port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - 4.5 ns
     - request
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - 4.5 ns
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 6
     - ``cfg_clk``
     - 4.5 ns
     - thread in [5:3], register in [2:0]
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - 4.5 ns
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - 4.5 ns
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - 4.5 ns
     - read data, valid while ``cfg_ack`` is 1

Operation
---------

Issue and operands
~~~~~~~~~~~~~~~~~~

An issue at the east pins in cycle i is accepted when ``iss_valid`` is 1,
``iss_thread`` is less than THREADS, the thread is not stalled, and the cycle
is not one of the reset cycles in which issues are not taken. For an accepted
issue ``opd_valid`` is 1 in cycle i+5, with ``opd_thread`` set to the issue's
thread and ``opd_a``, ``opd_b`` and ``opd_c`` set to the three registers.
Index 0 reads as zero. Window commands deliver their operands like any other
issue, trapping ones included, read in the window that was current before the
command. An issue that is not accepted gives no ``opd_valid``. While
``opd_valid`` is 0, ``opd_thread`` is 0 and ``opd_a``, ``opd_b`` and
``opd_c`` are not specified.

The operands of an issue in cycle i reflect all write-backs that arrived at
the pins no later than cycle i+3 and none that arrived later. A newer
write-back wins over an older one, and in the same cycle ``wb0`` wins over
``wb1``.

Write-backs
~~~~~~~~~~~

A write-back at the north pins in cycle w with ``wbX_valid`` at 1 writes
``wbX_data`` into register ``wbX_idx`` of thread ``wbX_thread``. It is visible
to issues of that thread from cycle w-3 on, through the bypass or the window.

Window commands and trap requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted window command at the pins in cycle c is decided as given in the
Lannion-IRF specification (section Window-state unit). If it traps,
``trap_valid`` is 1 in cycle c+2 only, with ``trap_thread``, ``trap_kind``,
``trap_other`` and ``trap_window`` set. While ``trap_valid`` is 0 the other
trap outputs are 0. Each accepted window command, moving or not,
stalls its thread in cycles c+1 to c+12. The thread's next issue can come in
cycle c+13 and reads the window that is current after the command.

The issuer must keep to two rules for each accepted window command of a
thread. All write-backs of that thread that belong to the old window arrive by
cycle c-1, and no write-back of that thread arrives in cycles c to c+3. The
command's own result cannot arrive before c+6 because its operands leave in
c+5.

Register map
~~~~~~~~~~~~

``cfg_addr[5:3]`` selects the thread and ``cfg_addr[2:0]`` the register. Bits
not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 12 20 28 30

   * - Register
     - Name
     - Access
     - Reset value
     - Contents
   * - 0
     - RESET
     - read, write
     - 0x0007_0060 by the cfg reset
     - values loaded into STATE by a core reset
   * - 1
     - TRAPEN
     - read, write
     - 0x0000_0007 by the cfg reset
     - trap enables
   * - 2
     - STATE
     - read, counters written
     - loaded from RESET by the core reset
     - live window state
   * - 3 to 7
     -
     - read as 0
     -
     - writes are ignored

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Register
     - Bits
     - Field
     - Reset value
   * - RESET, STATE
     - [2:0]
     - CWP
     - 0
   * - STATE
     - [3]
     - BUSY, read only, revision 1.2 on (0 in revision 1.1)
     - 0
   * - RESET, STATE
     - [6:4]
     - CANSAVE
     - 6
   * - RESET, STATE
     - [10:8]
     - CANRESTORE
     - 0
   * - RESET, STATE
     - [14:12]
     - OTHERWIN
     - 0
   * - RESET, STATE
     - [18:16]
     - CLEANWIN
     - 7
   * - TRAPEN
     - [0]
     - ``spill_en``
     - 1
   * - TRAPEN
     - [1]
     - ``fill_en``
     - 1
   * - TRAPEN
     - [2]
     - ``clean_en``
     - 1

CWP in STATE is read only. A write of STATE sets all four counters from the
data and leaves CWP. A cfg reset does not change STATE, and a core reset does
not change RESET or TRAPEN.

Busy flag
~~~~~~~~~

BUSY is added by revision 1.2, the ECO revision of the released design
(revision 1.1). In revision 1.1 bit 3 of STATE reads 0, and everything else
in this document applies to both revisions.

BUSY is 1 while the thread's stall counter is nonzero at the start of the
access cycle, that is while the issue register holds an issue of the thread
that would be dropped. It is the counter that the specification describes in
section Issue acceptance and stall, which an accepted window command loads at
the end of its cycle c+1. BUSY therefore runs one cycle behind the pins' stall
cycles c+1 to c+12, and a read sees it in the same cycles in which it sees the
command's update of CWP and the counters. BUSY ignores writes, and it reads 0
for a thread number at or beyond THREADS, as the whole register does.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access cycle of a read of STATE, for a command at c
     - BUSY
   * - c or earlier, with no earlier command still counting
     - 0
   * - c+1
     - 0, with the state before the command's update
   * - c+2, the first cycle with 1
     - 1, with the state after the command's update
   * - c+3 to c+12
     - 1
   * - c+13, the last cycle with 1
     - 1
   * - c+14
     - 0, also when the thread's next command is at c+13, the earliest,
       whose BUSY starts at c+15

A read in cycle c+1 returns BUSY 0 although the command is then in the issue
register, so that the whole STATE word of one read belongs to one side of the
command's update. BUSY reports the stall at the time of the read only. A
command can be accepted in any later cycle, so firmware that reads STATE and
then writes it must keep the issuer from sending window commands of that
thread between the two accesses.

Every accepted window command sets BUSY, saves, restores and flushes alike,
and trapping ones too. A dropped issue in the stall cycles neither sets BUSY
nor extends it, so between two commands of a thread BUSY reads 0 in at least
one access cycle, the later command's c+1.

Around the resets:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - BUSY
   * - Read held back by a core reset alone and served in b+2 or b+3, the
       first access cycles after it (section Cycles around the core reset of
       the specification)
     - 0, because the reset clears the stall counters in each reset cycle.
   * - Read whose access cycle is later, as for a request raised during the
       reset that reaches the core side after it, or one held back by both
       resets
     - The counter as it stands in the access cycle, like any read. An issue
       is taken from the pins in b+2 when the first synchronizer stage
       resolves early and from b+3 in any case, so BUSY can read 1 from
       access cycle b+4 on (b+5).
   * - Read whose access cycle is a+1, the last one taken before a core
       reset, or a+2 when the first stage resolves late
     - The counter as it stands, since the first clearing edge is the end
       of a+2 (a+3).
   * - Command in flight when a core reset starts
     - Its count is cleared with the reset, and BUSY reads 0 after it.
   * - cfg reset during a read transfer
     - The transfer follows the rules of the cfg reset and may go
       unacknowledged. The cfg reset does not touch the stall counters, so
       the next read returns BUSY as the counter stands in its own access
       cycle.

Handshake
~~~~~~~~~

The register port uses a four-phase handshake. The requester raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` launched at the
same ``cfg_clk`` edge, and holds all four until it sees ``cfg_ack`` at 1. It
then drops ``cfg_req``, and ``cfg_ack`` falls. The next request may be raised
once ``cfg_ack`` is seen at 0. ``cfg_rdata`` holds the read value while
``cfg_ack`` is 1, and is not specified after a write.

With ``core_clk`` at 800 MHz and neither reset active, ``cfg_ack`` rises at
the second ``cfg_clk`` edge after the edge at which ``cfg_req`` is first
sampled at 1, with ``cfg_rdata`` valid from the same edge. It falls at the
second edge after the edge at which ``cfg_req`` is first sampled at 0.

The access takes effect in one ``core_clk`` cycle, the access cycle. It is the
cycle that starts at the second ``core_clk`` edge after the ``cfg_clk`` edge
that samples ``cfg_req`` at 1, or at the third if the first synchronizer stage
resolves late. A write takes effect at the end of the access cycle, and a read
returns the contents at its start.

``core_clk`` may stop outside the resets. A register-port transfer then waits
and completes once ``core_clk`` runs again.

Requests that meet
------------------

Unless a row says so, requests of different threads never interact.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``wb0`` and ``wb1`` on one register in one cycle
     - The register takes ``wb0_data``, and the bypass gives ``wb0_data`` as
       well.
   * - Write-backs to one register in different cycles
     - The newer one wins.
   * - Write-back of a thread at c-1 or earlier, window command of that thread
       at c
     - The write-back belongs to the old window, and a move spills it with
       that window.
   * - Write-back of a thread in c to c+3 of its window command
     - Not allowed. The operands of the command and the thread's window are
       then not specified.
   * - Write-back of a thread at c+4 or later
     - The write-back belongs to the window that is current after the command.
       Against the fill of the same register it keeps its value, whichever is
       written first.
   * - Issue of a thread in its stall cycles c+1 to c+12, of any kind
     - Dropped with no operands, no trap request and no window effect. It does
       not extend the stall.
   * - Read of a register that a write-back of the same thread targets in the
       issue's cycle i
     - The operand takes the write-back's value. This holds for write-backs up
       to cycle i+3, and a write-back from i+4 on is not seen.
   * - Register 0
     - Reads as 0. Write-backs to it are neither written nor bypassed.
   * - Thread number at or beyond THREADS
     - Issues are dropped with no operands, no trap request, no window effect
       and no stall. Write-backs are neither written nor bypassed.
       Register-port reads return 0 and writes are ignored.
   * - Window commands of two different threads in consecutive cycles
     - Independent. Each has its own state, stall, sequence and trap request,
       and their trap requests are at the pins in consecutive cycles.
   * - Port write of STATE or TRAPEN of a thread whose window command at c is
       decided in cycle c+1, access cycle up to c
     - The command is decided on the written state and enables.
   * - The same, access cycle c+1
     - The command is decided on the state and enables before the write. At
       the end of c+1 a STATE write sets the four counters to the port's
       values while CWP takes the command's update, and a TRAPEN write takes
       effect for later commands. The partition moves or not as the command
       was decided.
   * - The same, access cycle c+2 or later
     - The command's update is in STATE from the end of c+1. A STATE write
       then overwrites the counters, and a TRAPEN write applies to later
       commands only.
   * - Port read of STATE, access cycle c+1 of a command
     - Returns the state before the command's update, with BUSY 0 from
       revision 1.2 on. From c+2 on a read returns the updated state, with
       BUSY 1 up to c+13.
   * - Port access during the core reset
     - Held back and served once after the core reset has ended.
   * - Port request raised during either reset
     - Served and acknowledged exactly once after both resets have ended.
   * - Port transfer that has no acknowledge yet when the cfg reset holds
       ``cfg_ack`` at 0
     - May or may not have taken effect, and is not acknowledged.
   * - Requests in the cycles around a reset
     - As given in the Lannion-IRF specification (sections Cycles around the
       core reset and Cycles around the cfg reset).

Ports of irf_part
-----------------

All partition ports are on its spine edge. Inputs are captured by flops at the
partition edge, and outputs leave flops. Of the 1,250 ps cycle, an input has
750 ps outside the partition and an output 850 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock, at the middle of the spine edge
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's core reset synchronizer,
       registered once more inside
   * - ``rd_valid``
     - in
     - 1
     - read for this partition's thread
   * - ``rd_idx_a``, ``rd_idx_b``, ``rd_idx_c``
     - in
     - 5 each
     - register indexes
   * - ``rd_data_a``, ``rd_data_b``, ``rd_data_c``
     - out
     - 64 each
     - read data, all zero in a cycle that follows no read
   * - ``wb0_valid``, ``wb1_valid``
     - in
     - 1
     - write for this partition's thread
   * - ``wb0_idx``, ``wb1_idx``
     - in
     - 5
     - register index
   * - ``wb0_data``, ``wb1_data``
     - in
     - 64
     - register value
   * - ``swp_req``
     - in
     - 1
     - window command for this partition, with ``rd_valid``
   * - ``swp_dir``
     - in
     - 1
     - 0 save, 1 restore, with ``swp_req``
   * - ``swp_go``
     - in
     - 1
     - one cycle after ``swp_req``, the command moves the window
   * - ``swp_old_cwp``, ``swp_new_cwp``
     - in
     - 3 each
     - window numbers, with ``swp_go``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the SE of all clock gates
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, 0 in the RTL
