Top placement
=============

Runs r03 and r04 placed ``irf_top`` with stand-in views of the partition
(``flow/irf_top/make_standin.py``), since no routed partition existed yet.
Slack comes from placement parasitics and ideal clocks at SS.

r03, 8 threads, first attempt
-----------------------------

Global placement stopped::

   [ERROR GPL-0305] RePlAce diverged.

The regions of the north strip, the west units and the issue register are
inclusive groups, but the placer still keeps every other cell out of them.
They cover the strips behind the north, west and east pins, so the 485 port
buffers that ``buffer_ports`` adds had no room near their pins. The flow now
inserts the port buffers itself before global placement and puts each into
the group at its edge (``flow/irf_top/port_buffers.tcl``). The south buffers
are held under their pins during global placement. Long-wire repair buffers
that land outside any row are moved into the nearest region's group before
detailed placement.

Two timing faults followed and were fixed from the paths. The core reset
synchronizer sat in the spine, and its path ran to the east issue register
and back to the window-state unit in the west (-601 ps). Buffers kept by
timing-driven placement joined no group and landed in the north strip, 80 um
from their spine nets (-232 ps); ``GPL_KEEP_OVERFLOW = 0`` leaves that repair
to the resize step. The run then placed at -9.8 ps, all of it on ``scan_en``
paths that sign-off holds constant. The worst functional path, -3.5 ps, ran
from the stage 4 thread register in the east region to the bypass in the
north strip (23 levels, 604 um).

r04, 7 threads
--------------

After the choice of THREADS (run r01) the top was redrawn for seven
partitions with the outline given in the specification (section Floorplan):
401.328 x 200.880 um, four partitions in the north row, three in the south
row, the window-state unit and the register port in the south-west slot. The
stage 2 to 4 registers of the issue pipeline moved into the north strip beside
the bypass.

::

   setup: worst slack max -25.9, tns max -2194.6
   41.6 ps  u_core_reset_sync/q -> u_wsu/gen_thread[2].u_state_gate/icg/ENA  levels 17  wire 618 um
   49.5 ps  u_issue/issue_thread[0] -> u_wsu/trap_window[2]                  levels 16  wire 432 um

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - WNS, flow (ps)
     - WNS, scan_en held (ps)
     - Top cells placed
   * - r03
     - 8
     - -9.8
     - -3.5
     - 9,073
   * - r04
     - 7
     - -25.9
     - +41.6
     - 8,903

Every path below zero in r04 ends on a scan-enable pin and starts at
``scan_en``, which the flow leaves free so that shift paths get hold repair.
``checks/floorplan.tcl`` passes on the placed top. Not checked here: timing
with the routed partition's views, and the clock tree, which r05 starts.
