Lannion-IRF design review
=========================

The table keeps the faults found by the review of the plan, of the later
change to the register-port crossing (R10) and of the top's register clock
structure (R11 to R15), a case of the first review that was left
without an answer (R16), and a gap in the budgets between the levels that the
flat check showed after run r14 (R17), each with its failing case, its
severity, the fix and the bench run or flow run that covers it. The clock structure was
reviewed by one reader who had no part in it and had the requirements, the
specification and the figures of run r11. Rows R18 to R23 are the review of
revision 1.2, the BUSY flag ECO, by one reader who had no part in its plan and
had the requirements, the interface specification and the plan (specification,
section Revision 1.2: the BUSY flag). Row R24 is a weakness of the bench
that the review of release 1.2 found. Rows R25 to R28 are the review of
revision 1.3, the partition's power, by one reader who had no part in its
plan and had the requirements, the specification with the plan (section
Revision 1.3: partition power), the patch and the flow scripts. The
reader's checks that found no fault (the patched partition run beside the
released one for 198,000 cycles with every output, window register and
macro row compared, scan shift through the new gates, macro placement, the
workload's activity of partition 0 against the other six) are in the run
record of revision 1.3. Row R29, which stands after R3 since it belongs with the reset rules, is a
fault in the specification's statement of the swaps that a core reset cuts.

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
   * - R29
     - The plan had the minimum core reset length cover the swap sequence,
       and the specification has a core reset cut the swap instead (reset
       rules as in R3). It said that the cut could be seen only for a
       command at a, with a reset of minimum length and the thread's next
       window command at b+2 or b+3. A thread has TRAPEN 0, STATE with
       CANSAVE 3, CANRESTORE 3, OTHERWIN 0 and CLEANWIN 7, a known value in
       every register of its eight windows, and RESET with CWP p+1.
       Write-backs in cycles a-14 to a-7 write new values into the locals
       and ins of its current window p. A save of the thread is at the east
       pins in a-1, and ``core_rst_n`` falls in a and stays low for 5,001 ps,
       or for 12 to 40 cycles. After the reset a restore moves the thread
       back into window p, whose %l2 reads 0c060012845c3ba9, the value that
       the row held before the save, not the 41060012f7106044 that the save
       was to spill. Saves and restores at a-6 to a-1 do the same with either
       reset length and with no further window command. Commands at a-7 or
       earlier leave the rows that a completed swap leaves.
     - minor
     - The specification (section What is not specified) says that a core
       reset cuts the swap of every save or restore at the pins from a-6 to
       a (a-5 to a+1 when the first stage resolves late), and that a command
       at a-7 or earlier completes its swap. The design does so already.
     - Not covered. Bench run cutswap cuts only the swap of a save at a,
       and its model takes the rows of every swap from a-8 on as unknown.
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
     - Run r01 (run record r01): the partition measured 26,717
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
       RTL without the request flop (run record r07). The
       timing side is the ``set_max_delay`` on the capture path.
   * - R11
     - The top's clock plan aimed every tap at one growth figure of 29 ps
       from placement estimates to routing. In run r11 the growth at the taps
       ranged from -11 ps (south-west slot) to +62 ps (north tap of column
       2), where the unbuffered riser over the north partition hung on the
       column net (17.8 ps estimated, 69.6 ps routed, 212 ps of slew). A late
       tap stays late, since the routed step only adds delay: the north
       strip's registers would land 33 ps after the aim and the latest at 588
       to 594 ps against 595 ps.
     - serious
     - Each north riser has a driver of its own beside the column buffer,
       off the partition leaves' net. On the routed database a tap whose
       earliest leaf is late by more than a stage of its delay chain loses
       stages of it, before the early leaf drivers are delayed.
     - Flat timing check at SS and FF on the final databases (insertion,
       skew, the top's register spread), and the ECO stage's log of removed
       stages.
   * - R12
     - The routed clock trim came after the last timing repair. One delay
       buffer in front of a leaf driver moves its captures by 22 to 25 ps at
       FF and its launches by 36 to 41 ps of setup at SS, and run r11 ended
       with hold at -7.5 ps and setup at -5.4 ps, so paths near 5 ps of
       slack would end at -10 to -20 ps.
     - serious
     - The ECO stage routes and extracts again after the clock trim and
       slew repair, and only then repairs setup and hold, routes and
       extracts a last time.
     - Sign-off slack at SS and FF on the ECO variant, and the flat timing
       check.
   * - R13
     - The budget table did not match the hardened partition. Its clock
       pins arrive up to 335.9 ps against 330 ps, its own insertion spans
       202.6 to 250.5 ps against 220 ps, its internal skew is 48.2 ps
       against 40 ps, and its latest sink (an SRAM write clock) sits at 586.4
       ps, which leaves 8.6 ps of the 45 ps reserve. The plan's span of 511
       to 584 ps had taken the timing view's early-derated minimum path as
       an underated figure.
     - minor
     - The clock section now gives the partition's measured span and says
       that skew and insertion are set by the partitions. The riser drivers
       take load off the column nets, so the partition pins come earlier.
     - Flat timing check (partition clock pins, partition register mean,
       SRAM mean, insertion).
   * - R14
     - The aim could be read on two scales. The flow's arrivals are the
       midpoint of early and late, the flat check's are late-derated, and an
       aim of 547 ps less 29 ps taken on the flow's scale would put the
       top's registers near 574 ps late-derated and the latest near 599 ps.
     - minor
     - The aim is computed in the flow's own scale from the partition pin
       arrivals and the timing view, never as a fixed figure, and the
       specification states both scales.
     - Clock step log (FLW-0989) and the flat check's top and partition
       means.
   * - R15
     - The leaf cells could not meet 50 ps of slew at SS on a full leaf. A
       box of 16 registers in 20 um is about 17 fF, where ICGx4 gives 55 ps
       and BUFx4 57 ps at SS, and the delay of the candidate cells differs by
       up to 25 ps, which the tree builder does not see.
     - minor
     - Leaf gates are ICGx5 and leaf buffers BUFx5 (LVT), with delay tables
       within 2 ps of each other and 47 ps of slew into 17 fF at SS.
     - Sign-off clocks check (clock slew at TT) and the flow's clock slew
       at SS.
   * - R16
     - A save with the clean-window trap disabled completes as a normal save
       and leaves CLEANWIN, so CANRESTORE can pass it. From CANSAVE 4,
       CANRESTORE 2, OTHERWIN 0 and CLEANWIN 2 such a save gives CANRESTORE
       3, and once the trap was enabled again the next save read CLEANWIN -
       CANRESTORE = 7 (modulo 8), did not trap and handed out a window that
       was never cleaned.
     - serious
     - A save traps as clean window when CANRESTORE >= CLEANWIN, compared
       unsigned. A save with the trap disabled leaves CLEANWIN as it is.
       Changed after RTL freeze (run record r13).
     - Bench run cleanwin, which fails on the frozen RTL and passes on the
       changed one, in sign-off's bench and gatesim at both levels.
   * - R17
     - The port budgets bound only timing at the partition pins. The
       partition's timing model had no slew limit and its constraints assume
       a BUFx4 at each pin, so neither level's repair or sign-off saw the slew
       that a top net brings to the partitions' first cells. In the flat view
       of r14, 509 pins read over 320 ps at SS, the worst 893 ps at the hold
       buffer behind ``wb0_data[52]`` of partition 0, driven by one BUFx24
       across five partitions.
     - serious
     - The partition's timing models state the kit's 320 ps as the maximum
       transition of every input, so the top repairs its nets to it and its
       sign-off checks it (specification, Port budgets between the levels).
     - The flat check's slew count at SS and FF (checks/flat_timing), and
       the top's sign-off electrical check.
   * - R18
     - The interface said that BUSY can first read 1 in access cycle b+5
       after a core reset. An issue at the pins in b+2 is taken when the first
       synchronizer stage resolves early, so a save there loads the counter
       at the end of b+3 and a read in b+4 returns BUSY 1.
     - minor
     - The interface gives b+4 (b+5 when the stage resolves late), and
       access cycle a+2 reads the counter as it stands when the stage
       resolves late.
     - Bench run cfgport_busy, core reset cases: a command at b+3 read in
       b+4 to b+6 against the model. A command at b+2 is not tested, since
       the bench's model takes that cycle as uncertain, and neither is a
       read in a+2.
   * - R19
     - The interface said that a read requested during a core reset is
       served with BUSY 0. A request that reaches the core side after the
       reset, or one held back by both resets, is served later, and a command
       accepted in between reads BUSY 1.
     - minor
     - Only a read held back by the core reset alone and served in b+2 or
       b+3 reads 0. Any other read returns the counter in its access cycle.
     - Bench run cfgport_busy: reads held back by a core reset and served
       in b+2 or b+3 read 0, and reads cut by a cfg reset 0, 1 and 2 cycles
       into the transfer are followed by a normal read. A read held back by
       both resets with a command counting in its access cycle is not
       tested.
   * - R20
     - Each new scan flop adds an inverting stage to its chain. The
       integration notes gave revision 1.1's chain lengths and polarities, so
       a flush test written from them for the cfg_clk chain expects its first
       bit one shift early and inverted.
     - serious
     - The integration notes give revision 1.2's chain table, taken from the
       scan check on the ECO's database.
     - checks/scan_shift on the ECO's database (make checks-eco), against
       the table in the integration notes.
   * - R21
     - The ECO's sign-off configuration had no frozen table, so none of the
       ECO's claims (ports, pins, pin order, outline, released cells in place,
       clock tree) was checked.
     - serious
     - The configuration compares the result with the released database for
       ports, pins, pin order, outline, placement and clock tree, with the
       removed tie cell and the two new clock sinks as the only exceptions,
       and has goals on cells moved, removed and added.
     - Sign-off check frozen and goals of the ECO's configuration.
   * - R22
     - The plan estimated 510 ps for the path from a stall counter to the
       new read-hold bit. From the Liberty at SS it is about 800 ps (840 ps
       with the late derate), since the clock to output, the OR driving its
       first wire and the repeaters are each slower than assumed.
     - minor
     - The plan gives the recomputed estimate and the measured path. About
       300 ps remain against 1,212 ps after the clock difference between
       the two ends.
     - The ECO run's setup report of the path, and the sign-off and flat
       timing of the ECO's database.
   * - R23
     - The plan said that every cell and net other than the new ones is held.
       Detailed routing may move released wires near the touched nets, clock
       wires included, so the clock figures of revision 1.1 need not carry
       over.
     - minor
     - The plan says that only the released cells are held, and that their
       wires may be routed again. The number of rerouted nets is reported.
     - Sign-off frozen figure nets_rerouted, and the flat check's skew and
       insertion on the ECO's database.
   * - R24
     - A window command that traps, issued at a-1 or a of a core reset,
       must still raise its trap request (specification, section Cycles
       around the core reset: the trap request is taken up to a). The
       model accepts the request at a-1 to a+1 as optional, so an RTL that
       dropped it at a-1 or a would pass the bench.
     - minor
     - None in the bench, which is locked from revision 1.3 on. By the
       specification the request is registered at the end of c+1, before
       the synchronized reset (from a+2) clears the window-state unit, but
       no run checks that the RTL does so. Known weakness of the bench,
       listed in the README.
     - Not covered. The test it needs: a trapping save at a-1 and one at a,
       each alone, with the model requiring ``trap_valid`` and the request's
       fields at c+2.
   * - R25
     - The clock tree stage of revision 1.3 stopped with signal 11 in
       ``repair_design`` after the gates' rebalance had destroyed the freed
       clock buffers, so no tree database and nothing after it came out.
       The released flow passes the same stage, and the same edits pass in
       a session of their own.
     - serious
     - The clock edits end the tree stage's session by saving the database,
       and scan stitching and repair run in a session of their own on it
       (``flow/irf_part/lp_post_clock.tcl``).
     - The partition's flow of revision 1.3 in ``make signoff``; CI does
       not reach the tree.
   * - R26
     - The plan claimed that the partition's boundary arcs and insertion
       stay as released. With the snapshot gated, the tree builder put four
       delay stages ahead of the register tree where the released tree has
       one: the boundary registers arrived about 39 ps later at SS, the
       latest sink 28 ps later and the skew inside the partition rose from
       38 to 60.5 ps. On revision 1.2's flat figures that is about 609 ps of
       insertion against 595 ps.
     - serious
     - The snapshot keeps revision 1.2's logic, and the macros' clock gates
       are held out of the tree builder and balanced after it
       (specification, section Revision 1.3: partition power).
     - ``make check-lp-arcs`` (insertion and delay arcs of the slow view
       against revision 1.2's), ``make check-flat-lp`` and the top's
       sign-off timing with the new views.
   * - R27
     - The top's configuration of revision 1.3 named revision 1.2's top GDS,
       merged with the released partition, so its DRC and LVS never saw the
       layout that is handed off.
     - serious
     - ``files.odb`` and ``files.gds`` name the top of revision 1.3, whose
       GDS is merged with the new partition's (``make irf_top_lp-gds``),
       and the hand-off takes its top from the same folder.
     - Sign-off drc and lvs of ``irf_top-lp``.
   * - R28
     - The first macro gate balance moved the gate in each round without
       measuring the result, swung between two taps and ended 48.5 ps after
       the flops' mean.
     - minor
     - Each candidate tap is tried and measured, and the best is kept.
     - The tree stage's report of the macro clock pins against the flops'
       mean.
