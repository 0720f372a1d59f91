Top clock tree, first pass
==========================

Run r05 built the top's clock tree on the r04 placement with the stand-in
partition views (``flow/irf_top/clock_tree.tcl``, ``post_cts.tcl``). A trunk
of six BUFx12f LVT buffers runs 297 um from the corner pin up the west edge
and along the spine to the die center. An H-tree splits it to halves,
columns and one leaf buffer at each partition clock pin, with taps for the
north strip, the spine and the south-west slot. The tree builder runs only
below those taps, on the gated nets and on ``cfg_clk``. After the tree the SDC
is read again with ``::clock_tree_built`` set, the clock gates are moved onto
the register tree, and timing is repaired.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Budget
     - r05
   * - Insertion to a partition clock pin
     - 330 ps
     - 310.5 to 328.5 ps
   * - Skew between partition clock pins
     - 30 ps
     - 18 ps
   * - Top registers
     - within 30 ps of the partitions' mean
     - 374 to 553 ps, mean 477 to 489
   * - Setup WNS, functional
     - 0
     - -32.9 ps (TNS -195.5 ps)
   * - Hold WNS at FF
     - 0
     - +9.9 ps, 1,755 hold buffers

The worst setup path runs from a history register through the bypass to
``opd_b``. The top's own registers spread over 180 ps, because the plain
operand registers sit on short branches and the gated history registers on
long ones. Open: balancing the north-strip registers, restitching the top's
chains in tree order to cut the hold buffers, and checking the ``cfg_clk``
tree. The run used the stand-in partition views, so none of these figures is
final.
