r20: BUSY flag ECO on the released top
======================================

Revision 1.2 adds the read-only BUSY flag in STATE bit 3 (specification,
section Revision 1.2: the BUSY flag). Run r20 is the ECO stage
(``make irf_top-busy``) on the released top of r18, whose databases equal
r19's byte for byte, in the working build, followed by a full sign-off run of
``signoff/irf_top_eco.toml`` and the project checks on its database. Make
rebuilt only the ECO's own stages, since the released stages were up to date.

Stage
-----

The patched RTL's synthesis gave 7,882 cells (7,911 in revision 1.1; ABC
restructured the window-state unit). The cone search found two new registers
and one output that the released database ties to 0::

    [INFO FLW-0971] eco: cfg_rdata[3] loses its tie u_cfg_port/_085__4
    [INFO FLW-0972] eco: register u_cfg_port/read_data\[15\]$_DFF_P_ (SDFHx1_ASAP7_75t_R) at the centre of 15 siblings, clocked and stitched before u_cfg_port/read_data\[5\]$_DFF_P_
    [INFO FLW-0972] eco: register u_cfg_port/read_hold\[15\]$_DFF_P_ (SDFHx1_ASAP7_75t_R) at the centre of 15 siblings, clocked and stitched before u_cfg_port/read_hold\[9\]$_DFF_P_
    [INFO FLW-0973] eco: 2 registers and 51 gates added, 24 buffers of the netlist dropped
    [INFO FLW-0974] eco: 42 repeaters on the long nets
    [INFO FLW-0975] eco: 1 dead cells removed: u_cfg_port/_085__4
    [INFO FLW-0992] eco busy: 95 cells added, 135 nets to route again

The OR of each thread's stall counter stands beside its counter at the east
end of the spine (x 393 to 396 um), and the thread select with the STATE
decode beside the read-hold registers in the south-west slot (x about
32 um, y about 66 um). Each of the seven busy nets runs along the spine
with six BUFx4f RVT repeaters about 55 um apart, from x 340 um to 57 um,
then down into the slot. Taking the three thread bits of ``cfg_addr`` east
instead would have put about 760 um of wire on the register-port inputs'
1.25 ns bound and saved only three long nets. Detailed routing of the
touched nets ended with 0 violations after 12 minutes (10 threads), and
repair on the extracted parasitics, open to the 95 new cells and the 133
nets on their pins only, found nothing to change::

    [INFO FLW-0993] eco edit: setup WNS 15.5 ps, hold WNS 13.7 ps, top registers 486.2 .. 519.3 ps, mean 504.6 ps
    [INFO FLW-0978] eco: 95 cells and 133 nets open to repair
    [INFO FLW-0979] eco: repair changed or added 0 cells

Frozen figures
--------------

From sign-off's frozen check against the released database, which passes
with the removed tie cell and the two new clock sinks as its only
exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells added
     - 95 (2 scan flops, 51 gates, 42 repeaters)
     - 120 at most
   * - cells removed
     - 1 (the tie cell of ``cfg_rdata[3]``)
     - 1 at most
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 170
     -

The new path
------------

The worst path into the new read-hold bit at SS, with the extracted
parasitics, starts at thread 5's stall counter and has 350.5 ps of slack.
For thread 0 the data take 703 ps from the counter's clock pin (550 ps) to
the read-hold bit's D pin, of which 111 ps are the counter's clock to output,
128 ps the OR, 378 ps the six repeaters with their wire and 86 ps the select.
The capture clock arrives at the south-west slot 171 ps later than the
launch clock at the east end, which the path does not need. The estimate of
510 ps in the first plan was low, as the review found (R22). The paths from
the ``cfg_addr`` pins through the select meet their 1.25 ns bound by 883 ps.

Setup and hold before and after
-------------------------------

Worst slack in ps from sign-off's slack check: revision 1.1 from run r19,
revision 1.2 from this run. The flat check of both levels gave setup
+15.46 ps at SS and hold +8.04 ps at FF before and after, skew 63.73 ps
before and 63.65 ps after at SS, and insertion 581.30 ps both times.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 1.1
     - Setup, 1.2
     - Hold, 1.1
     - Hold, 1.2
   * - ``func``
     - SS
     - +15.5
     - +15.5
     - +44.2
     - +44.2
   * - ``func``
     - TT
     - +228.2
     - +227.9
     - +26.4
     - +26.4
   * - ``func``
     - FF
     - +318.7
     - +318.6
     - +13.5
     - +13.7
   * - ``shift``
     - SS
     - +463.0
     - +454.8
     - +44.2
     - +44.2
   * - ``shift``
     - TT
     - +708.4
     - +705.0
     - +26.4
     - +26.4
   * - ``shift``
     - FF
     - +843.4
     - +841.5
     - +13.5
     - +13.7

What failed on the way
----------------------

- The first configuration listed fill under the frozen exceptions, and the
  check failed because no fill changed: the frozen check does not count the
  fill, which the stage removes and places again by row and site. The entry
  was dropped.
- Repair opened the timing ECO's channel repeaters too, since the new cells
  were named ``eco_*`` like them. Nothing changed then, but the new cells are
  now named ``busy_*`` and repair opens exactly them and the two new
  registers.
- The ECO's bench had 13 runs, and sign-off's design check allows 12. The
  BUSY case runs after the cfgport case in one run (``+test=cfgport_busy``).
- The first mutants run left one survivor in the window-state unit's read
  select line that the patch changed (bit 2 of thread 6's RESET stuck at 0).
  The BUSY case now writes every register of every thread with all ones and
  reads it back, and the mutant is killed. No mutant of the three draws fell
  in the stall counters' OR, BUSY's bit of the select or its bit in the
  register port, so those rest on the BUSY case failing on the released RTL.
- The first ``make eco-bench-released`` replaced every ``name`` line of the
  configuration, the macros' too, and the design check failed to elaborate
  the SRAM wrapper. Only the configuration's own name is replaced now.

Checks
------

``signoff run signoff/irf_top_eco.toml`` on this database passed 30 checks
and failed one, record, because runs/signoff.csv had no row for
``irf_top-eco`` yet (run r21 records it); antenna, rebuilt and faults have
nothing to judge. Its DRC ran on 173 of the die's 861 windows, as every run's
does, and took 36 minutes beside other runs.
The project checks on it: Vt (no SLVT, RVT 72.8% of 14,140 instances),
scan shift through the top's three chains (chain 28 678 flops, not
inverting; chain 30 21 flops, inverting), four-state on the patched RTL and
flat timing all pass. ``make eco-bench-released`` runs the ECO's BUSY case
on the released RTL, where it fails as it must::

    ERROR cycle 28679: busy: save of thread 3 at c = 28626, read of thread 3 register 2 with access cycle c+2 = 28628: expected 00070159 (BUSY 1), read 00070151 (BUSY 0)

Not checked: no mutant fell in the BUSY logic itself (see above). The bench
places each read's access cycle exactly, which holds in simulation because
its synchronizers never resolve late, so BUSY's edges at c+2 and c+14 are
checked for the early case only. It places no command at b+2 and no read in
a+2 around a core reset, and no read held back by both resets with a
command counting in its access cycle. That a cfg reset leaves the stall
counters alone cannot be seen through BUSY, since the reset outlasts a
stall. The layout picture of the ECO shows the whole top, not the new cells
apart.
