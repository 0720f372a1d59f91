Partition to GDS
================

Run r06 rebuilt ``irf_part`` from its floorplan with the scan restitch fix of
r02 and took it through detailed routing, fill, GDS and the views for the top
(``make irf_part-abstract``). Detailed routing ran on 10 pinned threads and
took 41 minutes. Its violations fell from 10,536 after the first pass to 47
after the fourth and to 0 after the twentieth::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The flow's final report (``build/irf_part/final_report.txt``)::

   cells 25582 (other logic 20653, hold buffers 1005, clock buffers 523, scan flops 3401), 3312 um2
   utilization 53.3% of 7152 um2
   slow: setup WNS -16.0 ps TNS -371.6 ps; hold WNS 36.7 ps TNS 0.0 ps;
   fast: setup WNS 142.3 ps TNS 0.0 ps; hold WNS 6.3 ps TNS 0.0 ps;
   slow flop latency 210.1 .. 237.1 ps, mean 223.8, skew 27.0 ps (3401 pins)
   slow macro clock pins 248.7 249.6 251.2 251.8 ps

The setup misses are all on ``scan_en`` into the scan-enable pins of the
snapshot flops. The flow leaves ``scan_en`` free with the 750 ps input budget,
and sign-off holds it by case analysis in each mode. The worst functional
path, from the read index register through the 32 to 1 multiplexer to the
output register, has positive slack in the flow's report.

.. image:: irf_part_final.png

Flops and SRAM clock pins together span 41.7 ps at SS, against the 40 ps that
the specification gives the partition. The views written per corner are under
``build/irf_part/abstract/``.
