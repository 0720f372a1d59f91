Lannion-IRF design review
=========================

The table keeps the faults found by the review of the plan and of the later
change to the register-port crossing, each with its failing case, its
severity, the fix and the bench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With CANSAVE 6, CANRESTORE 0, CLEANWIN 0 and the clean-window trap
       disabled, a save moved CWP without updating CANSAVE or CANRESTORE. The
       next restore then raised a fill trap for a window that was still in the
       backing store, and eight nested saves wrapped without a spill trap and
       overwrote the first frame.
     - serious
     - A save with the clean-window trap disabled completes as a normal save
       with the normal counter update. Only a save at CANSAVE 0 with spill
       disabled and a restore at CANRESTORE 0 with fill disabled are plain
       moves that leave the counters.
     - Bench run traps. Each trap kind is disabled at its boundary value and
       followed by nested saves and restores, checked against the reference
       model.
       The same run passes on both levels' synthesized and final netlists
       in sign-off's gatesim (partition run r09, top run r11).
   * - R2
     - A write-back and a fill of the same register could be written at the
       same edge with no stated winner. For a save at c = 100 whose own result
       (%o6) arrives at w = 108, the write-back is written at the end of 110,
       the edge of the fill of %o6, and a winning fill leaves a stale %sp for
       the issue in 113.
     - serious
     - The write-back wins at the same edge and sets the register's mask bit
       with the same enable, so a later fill of that register is dropped too.
     - Bench run wbfill. The write-back cycle is swept from c+4 to c+12 over
       all 16 swapped registers, for saves and restores.
       The same run passes on both levels' synthesized and final netlists
       in sign-off's gatesim (partition run r09, top run r11).
   * - R3
     - The reset rules were stated at the pins, but every flop sees a reset
       two or three cycles later through its synchronizer, and a partition one
       cycle later still. An issue in the first cycle after ``core_rst_n``
       rose was dropped, and a save issued as the reset fell still raised a
       trap two cycles later.
     - serious
     - The specification gives for each reset the last cycle in which a
       request is taken after assertion, the first after release, the cycles
       between in which one may be lost, and a minimum length derived from the
       synchronizers.
     - Bench run resets. An access in the first accepted cycle after each
       reset, and no acceptance or output in the stated cycles, for each reset
       alone and both together at minimum length.
       The same run passes on both levels' synthesized and final netlists
       in sign-off's gatesim (partition run r09, top run r11).
   * - R4
     - A core reset during a register-port transfer broke the four-phase
       handshake. It cleared the acknowledge while the request was high, and
       after the reset the same request was served again. One request was thus
       executed and acknowledged twice.
     - serious
     - The core side of the handshake is cleared only by the ``core_clk`` copy
       of ``cfg_rst_n``. A core reset only holds back a new access, and a
       request raised during either reset is acknowledged once after both have
       ended.
     - Bench run resets. A core reset and a cfg reset in each cycle of a read
       and of a write transfer, with exactly one acknowledge per request and
       the register contents checked after.
       The same run passes on both levels' synthesized and final netlists
       in sign-off's gatesim (partition run r09, top run r11).
   * - R5
     - Tapping the macro clocks 70 ps early for hold exceeded the 40 ps skew
       share of the partition and reached 110 ps against the 100 ps limit.
       Built of buffers, the offset also shrank to about 37 ps at FF, where
       hold binds.
     - serious
     - The macro clock pins are balanced with the flops and count in the skew.
       Macro input hold (55 ps derated plus 8 ps uncertainty) is met with
       delay cells on the inputs that need them, sized at FF.
     - The project's flat check (checks/flat_timing) counts the registers of
       both levels and the SRAM clock pins at SS and FF. On run r11 it reads
       147.3 ps of skew at SS and 125.8 ps at FF against 100 ps, and 667.6 ps
       of insertion against 595 ps: the top's registers arrive about 75 ps
       after the partitions' once routed, which is open. Inside the partition
       the SRAM clock pins arrive 29 ps after the flops' mean at SS (r09).
       Sign-off hold at FF passes at the partition level, SRAM inputs included
       (+8.0 ps, run r09).
   * - R6
     - Write-backs of the commanding thread in cycles c to c+3 were not
       defined. One at w = c is written at the edge at which the decision
       reaches the partition, so its bank is unknown, and those up to c+3 are
       forwarded by the bypass into the command's own operands from the old
       window.
     - minor
     - The interface forbids them. Older write-backs arrive by c-1, and the
       command's own result cannot arrive before c+6.
     - Bench run wbfill, with a protocol assertion on the issuer's side that
       is seen to fail once on a deliberate bad stimulus.
       The same run passes on both levels' synthesized and final netlists
       in sign-off's gatesim (partition run r09, top run r11).
   * - R7
     - A flush with spill disabled had two contradictory outcomes, no swap and
       a plain window move.
     - minor
     - A flush with spill disabled does nothing.
     - Bench run traps. Flush at CANSAVE other than 6 with spill enabled and
       disabled.
       The same run passes on both levels' synthesized and final netlists
       in sign-off's gatesim (partition run r09, top run r11).
   * - R8
     - The throughput of 3.0 operands per cycle could not be reached if a
       trapping command gave no operands, since the workload mixes window
       commands in.
     - minor
     - A trapping command delivers its three operands and only its window
       effect is dropped. The figure counts all offered issues.
     - Bench run workload. Trapping commands are included and the figure is
       3.0.
       The same run passes on both levels' synthesized and final netlists
       in sign-off's gatesim (partition run r09, top run r11).
   * - R9
     - The rule for THREADS compared synthesized counts with a placed target,
       and could choose 7 threads (14 macros) with no floorplan drawn for it.
     - minor
     - Counts become placed estimates with measured growth before THREADS is
       chosen. A choice other than 8 needs its own floorplan and pin plan
       first.
     - Run r01 (runs/r01-first-synthesis.rst): the partition measured 26,717
       cells after its clock tree and hold repair, and 7 threads give an
       estimated 196,100 placed cells against 223,500 for 8. THREADS is 7,
       with its own floorplan and pin plan in the specification (section
       Floorplan).
   * - R10
     - The register port could capture address and data before they had
       arrived. ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
       leave the requester on one ``cfg_clk`` edge and may each arrive up to
       4.5 ns later. With ``cfg_req`` at 0 ns just before a ``core_clk`` edge
       and ``cfg_wdata`` at 4.5 ns, the two synchronizer flops took the
       request at about 0 and 1.25 ns, and the data were captured at 2.5 ns, 2
       ns before they were valid.
     - serious
     - ``cfg_req`` is registered in a ``cfg_clk`` flop first and that flop's
       output is synchronized, so address, write flag and data have a full
       ``cfg_clk`` period to settle.
     - Bench run cfgport with skewed arrivals, which fails on a copy of the
       RTL without the request flop (runs/r07-register-port-capture.rst). The
       timing side is the ``set_max_delay`` on the capture path.
