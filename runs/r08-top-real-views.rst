Top on the routed partition's views
===================================

Run r08 rebuilt ``irf_top`` from synthesis to its clock tree on the views
that r06 wrote from the routed partition (``build/irf_part/abstract/``),
7 threads, with the floorplan derived from the real 90.72 x 79.38 um outline.

The flow's report after the tree, with ``scan_en`` free::

   [INFO FLW-0983] clock tree: partition pins 312.4 .. 331.7 ps (skew 19.3 ps), top registers' mean 488.5 ps
   [INFO FLW-0984] timing repair added 1462 cells
   worst slack max -309.69
   worst slack min 9.97

The -309.7 ps comes from ``scan_en``, which the flow times with half the
period as input delay. With the real views its paths now reach the scan-enable
pins inside the partitions, whose Liberty asks for it within the partition's
750 ps input budget. Sign-off holds ``scan_en`` by case analysis in each mode.
The same database timed in OpenSTA with the func mode of the committed SDC
(``SIGNOFF_MODE=func``, placement parasitics, SS)::

   worst slack max -3.45
   tns max -3.45
   u_bypass/opd_a[0]$_DFF_P_/D   1136.88  1140.33   -3.45 (VIOLATED)

The one functional miss is a history register to the bypass and the operand
register, as in r05. The partition clock pins arrive 1.7 ps later than the 330
ps share of the insertion budget. Open: the ``scan_en`` budget between the
levels (the top's shift-mode budget is half of 10 ns, the partition asks for
its pin within 750 ps of a 1.25 ns cycle in the flow's view), the bypass path,
the balance of the top's own registers, routing and GDS.
