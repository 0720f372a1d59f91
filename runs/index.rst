Runs
====

RTL freeze: the RTL under rtl/ was frozen at commit 0326035, from which runs
r09 to r11 were built. After freeze, an RTL change needs a reason from a
report, a review or a failing test, recorded here. One such change followed:
the clean-window trap rule in the window-state unit (r13, commit 9e11f84).

Slack is at SS for setup and FF for hold, from the flow's own timing at the
stage reached. Area is the standard-cell area without taps and fill. The top's
runs use stand-in views of the partition unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - irf_part
     - clock tree
     - +7.6
     - 0
     - +10.0
     - not run
     - not run
     - 3,130 placed
     - r01-first-synthesis, r02-partition-clock-tree
   * - r02
     - irf_part
     - global route
     - +0.7
     - 0
     - +10.3
     - 0
     - not run
     - 3,316 at the clock tree
     - r02-partition-clock-tree
   * - r03
     - irf_top, 8 threads
     - placement
     - -9.8 (scan_en), -3.5 functional
     - -439.7
     - not run
     - not run
     - not run
     - 1,457
     - r03-top-placement
   * - r04
     - irf_top, 7 threads
     - placement
     - -25.9 (scan_en), +41.6 functional
     - -2,194.6
     - not run
     - not run
     - not run
     - 1,418
     - r03-top-placement
   * - r05
     - irf_top, 7 threads
     - clock tree
     - -32.9 functional
     - -195.5
     - +9.9
     - not run
     - not run
     - not measured
     - r05-top-clock-tree
   * - r06
     - irf_part
     - GDS and views
     - -16.0 flow (scan_en); sign-off slack passes in both modes at SS and FF
     - -371.6 flow (scan_en)
     - +6.3 flow
     - 0
     - 0 router, sign-off drc passes
     - 3,312
     - r06-partition-route
   * - r08
     - irf_top, 7 threads, real partition views
     - clock tree
     - -309.7 flow (scan_en), -3.45 func mode
     - -82,863 flow, -3.45 func mode
     - +10.0
     - not run
     - not run
     - not measured
     - r08-top-real-views
   * - r09
     - irf_part
     - GDS and views; sign-off
     - +4.9 flow; sign-off setup +112.4 in both modes
     - 0
     - +8.0 flow; sign-off +8.0 at FF
     - 0
     - 0 router, sign-off drc passes
     - 3,326
     - r09-partition-electrical
   * - r10
     - irf_top, 7 threads, real partition views
     - GDS; sign-off without drc
     - -47.7 flow; sign-off -19.4 func
     - -138.1 flow
     - -12.4 flow; sign-off -18.1 at FF
     - 0 (with a 12.96 um north strip)
     - 0 router
     - 1,618
     - r10-top-first-route
   * - r11
     - irf_top, 7 threads
     - GDS; sign-off (25 pass; drc, slack, clocks, electrical fail)
     - -17.8 flow; sign-off -5.4 func
     - -24.5 flow
     - -7.5 flow; sign-off -7.5 at FF
     - 0
     - 0 router; sign-off 70 V6 spacing markers
     - 1,870
     - r11-top-signoff
   * - r12
     - irf_top, timing ECO on r11 (withdrawn)
     - GDS; sign-off without drc
     - sign-off -7.2 func
     - not measured
     - sign-off -15.4 at FF
     - not run
     - 0 router
     - 1,906
     - r12-top-eco-attempt
   * - r13
     - RTL, window-state unit
     - bench: cleanwin fails on the frozen RTL, all 12 runs pass after the change; irf_part sign-off repeated (SIGNOFF PASS, 28 checks)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - r13-clean-window-trap
   * - r14
     - irf_top, 7 threads, leaf-driver clock structure, ECO stage
     - GDS after the clock trim and timing ECO; sign-off
     - +12.1 flow (-29.7 before the ECO)
     - 0
     - +4.8 flow at FF (-27.1 before the ECO)
     - 0
     - 0 router
     - 1,856
     - r14-top-clock-structure
   * - r15
     - irf_top, 7 threads, partition views with an input slew limit
     - GDS after the clock trim and timing ECO; flat check, no sign-off run
     - +3.3 flow (-42.6 before the ECO)
     - 0
     - -1.6 flow at FF (-28.4 before the ECO)
     - 0
     - 0 router after the ECO (1 before)
     - 1,987
     - r15-partition-pin-slew
   * - r16
     - both levels from a clean clone; irf_top with channel risers
     - GDS after the clock trim and timing ECO; partition sign-off, top sign-off stopped after 19 checks
     - +9.0 flow (-4.3 before the ECO)
     - 0
     - +12.3 flow at FF
     - 0
     - 0 router
     - 1,953
     - r16-channel-risers
   * - r17
     - irf_top, r16 with channel repeaters in the ECO
     - GDS after a new timing phase of the ECO; sign-off, 20 checks passed and 7 unfinished
     - +15.5 sign-off
     - 0
     - +13.5 sign-off
     - 0 (r16's global route)
     - 0 router
     - 1,958
     - r17-channel-repeaters
   * - r18
     - both levels from a clean checkout by ``make signoff``; release 1.0
     - GDS of both levels; sign-off and release run of each level
     - +15.5 sign-off, irf_top (+112.4 irf_part)
     - 0
     - +13.5 sign-off, irf_top (+8.0 irf_part)
     - 0
     - 0 router, 0 deck
     - 1,958 irf_top, 3,326 irf_part
     - r18-clean-checkout
   * - r19
     - both levels from a clean checkout by ``make signoff``, faster bench build
     - GDS of both levels; sign-off of each level, project checks, hand-off
     - +15.5 sign-off, irf_top (+112.4 irf_part)
     - 0
     - +13.5 sign-off, irf_top (+8.0 irf_part)
     - 0
     - 0 router, 0 deck
     - 1,958 irf_top, 3,326 irf_part
     - r19-make-signoff
   * - r20
     - irf_top, revision 1.2: BUSY flag ECO on the released top of r18 and r19
     - GDS of the ECO; its sign-off run (30 checks passed, record without a row yet) and project checks
     - +15.5 sign-off (+350.5 on the new path)
     - 0
     - +13.7 sign-off
     - 0
     - 0 router, 0 deck
     - 1,967 irf_top
     - r20-busy-eco
   * - r21
     - both levels and the BUSY ECO from a clean checkout by ``make signoff``; release 1.2
     - GDS of both levels and of the ECO; sign-off of the three configurations, project checks, hand-off, release runs
     - +15.5 sign-off, irf_top both revisions (+112.4 irf_part)
     - 0
     - +13.7 sign-off, irf_top-eco (+13.5 irf_top, +8.0 irf_part)
     - 0
     - 0 router, 0 deck
     - 1,967 irf_top-eco, 1,958 irf_top, 3,326 irf_part
     - r21-release-1.2
   * - r22
     - revision 1.3, partition power: revision 1.2 from a clean checkout as released, the new partition in revision 1.2's top, by ``make signoff``
     - GDS of the new partition and the merged top; sign-off of the five configurations, project checks of both revisions, hand-off from revision 1.3
     - +15.5 sign-off, irf_top-lp (+91.8 irf_part-lp)
     - 0
     - +13.7 sign-off, irf_top-lp (+13.3 irf_part-lp)
     - 0
     - 0 router, 0 deck
     - 1,967 irf_top-lp (revision 1.2's), 3,250 irf_part-lp
     - r22-partition-power
   * - r23
     - both revisions from a clean checkout on a new machine; the top's M8 and M9 resistances; revision 1.3's partition ECO for slew; ``make signoff``
     - GDS of every level, the ECO's partition and the merged top; sign-off of the five configurations (all SIGNOFF PASS), project checks of both revisions (boundary arcs fail), hand-off from revision 1.3
     - +15.5 sign-off, irf_top-lp (+91.9 irf_part-lp)
     - 0
     - +13.7 sign-off, irf_top-lp (+13.3 irf_part-lp)
     - 0
     - 0 router, 0 deck
     - 1,967 irf_top-lp (revision 1.2's), 3,251 irf_part-lp
     - r23-partition-eco
