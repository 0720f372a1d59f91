r23: revision 1.3's partition ECO and the top's M8 and M9 resistance
====================================================================

Run r23 rebuilt both revisions in a clone of the repository whose build
folder began empty, on a machine that had none of the earlier runs' files.
The clone was made at commit ce57146, which gives the top's final stage the
right M8 and M9 sheet resistances. It was fast-forwarded to commit 937a7a4
(the partition ECO) before any stage that the ECO changed had run, to
commit fe87d9e (the ECO's second split rule) before the ECO ran to its end,
and to commit 528778e (the top's frozen table) before the sign-off runs.
The later commits between them change documents and signoff/pending only.
The levels were built by separate makes of the same clone, so that the two
partitions could be built side by side: the released partition by the
first step of a ``make signoff`` whose outer make was then stopped
(``make irf_part-abstract``, 10:33 to 11:45), ``make irf_part_lp-final``
(10:35 to 11:44), ``make irf_part_lp-abstract`` (11:53 to 12:28, after a
first start at 11:46 that was stopped for the ECO's second split rule) and
``make irf_top-busy`` (11:50 to 13:49). ``make -j 3 signoff
SIGNOFF_FLAGS=--record`` then found every stage up to date, merged revision
1.3's top GDS, ran the sign-off command on the five configurations and the
project checks of both revisions, and wrote the hand-off views
(13:50 to 14:54). It ended with exit status 1, from one project check
(``liberty_arcs``)..

This machine has none of run r22's files, so revision 1.2 was not compared
with r22 byte for byte. Its sign-off figures are r21's and r22's to the last
digit (partition: 17.969 mW, setup +112.4 ps, hold +8.04 ps, IR drop 0.985%
and 0.851%; tops: +15.5 ps setup, +13.5 and +13.7 ps hold, 135.401 and 135.407 mW).

M8 and M9 in the top's final database
-------------------------------------

The top's final stage gave M8 and M9 8.4e-3 and 8.9e-3 ohm a square. Those
are the extraction rules' resistances per unit length (ohm a nanometre) at
the layers' minimum width of 0.040 um, which M6 and M7 show: their
per-length values (0.0118795 and 0.0125095 at 0.032 um) times the width give
the 0.380 and 0.401 ohm a square that the platform's layer settings put in
the database. M8 and M9 are therefore 0.338 and 0.356 ohm a square, about
40 times the old values. The final databases of r23 read:

.. code-block:: text

   [INFO FLW-0990] M8 sheet resistance set to 0.338 ohm a square
   [INFO FLW-0990] M9 sheet resistance set to 0.356 ohm a square
   M6 0.37958  M7 0.40100  M8 0.338  M9 0.356   (base/6_final.odb, read back)

No signed figure used the old values. Sign-off's IR check takes the kit's
own resistances, and the flow's drop analysis is off. The timing ECO and
the BUSY ECO start from that database and carry its values, so every top
database of r23, the hand-off's among them, has the new ones. No ECO or
metal change became unneeded.

The partition's slew ECO
------------------------

Revision 1.3's partition failed the electrical check in r22 on one net:
bit 2 of read port b's isolated index, an INVx13 LVT driving 56 OA211
inputs of the read mux over a column 44 um tall. The rebuilt partition is
the same layout (the same 9 pins over at FF, worst ``_39679_/C`` at
0.3255 ns). ``make irf_part_lp-eco`` reads the final database and its
extraction at SS and FF and splits every net with a load above 288 ps (10%
inside the 0.32 ns limit):

.. code-block:: text

   [INFO FLW-0972] eco: eco_slew_1 (BUFx4f) on _02507_, 1 of 4 loads, worst load slew 295.2 ps
   [INFO FLW-0972] eco: eco_slew_2 (BUFx4f) on _03840_, 1 of 3 loads, worst load slew 291.7 ps
   [INFO FLW-0972] eco: eco_slew_3 (BUFx12f) on _14028_, 29 of 56 loads, worst load slew 325.5 ps
   [INFO FLW-0973] eco: 3 nets split at 288 ps
   [INFO FLW-0992] eco slew: 3 cells added, 6 nets to route again

The two short nets are scan hops: a window register's output that also
reaches a scan input 40 to 75 um away. Each far load gets a repeater in the
middle of its wire. The first version of the script gave the farthest half
of the loads to a buffer at their centre, which for these nets put a gate
beside the driver behind a buffer 20 um away. It was stopped during its
routing and replaced (commit fe87d9e). The incremental detailed route took
four iterations (343, 316, 203, 15, 0 violations) and 25 minutes on 10
threads, and the antenna check found nothing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``irf_part-lp``, sign-off
     - Before the ECO (r22)
     - After the ECO (r23)
     - Limit
   * - worst slew, SS
     - 0.3208 ns (3 pins over)
     - 0.2879 ns (a scan input)
     - 0.32 ns
   * - worst slew, FF
     - 0.3255 ns (9 pins over)
     - 0.2494 ns
     - 0.32 ns
   * - setup slack, SS
     - +91.8 ps
     - +91.9 ps
     - 0
   * - hold slack, FF
     - +13.3 ps
     - +13.3 ps
     - 0
   * - cell area
     - 3,250 um2
     - 3,251 um2
     -
   * - power on the workload, TT
     - 7.747 mW
     - 7.747 mW
     - 14.38 mW
   * - latest flop clock pin, SS (flow's report)
     - 243.0 ps
     - 243.8 ps
     -

The router moved some neighbouring wires, the clock's among them, so the
flops' latest arrival moved by 0.8 ps. The views were written again from the ECO's database.

Sign-off and project checks
---------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``, r23
     - r22
   * - ``irf_part``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 27 (lock not applicable)
   * - ``irf_top``, revision 1.1
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29
   * - ``irf_top-eco``, revision 1.2
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30
   * - ``irf_part-lp``, revision 1.3
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF FAIL, electrical
   * - ``irf_top-lp``, revision 1.3
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF FAIL, frozen stopped, levels and goals failed

``irf_top-lp`` now takes revision 1.1's top as its frozen start, with the
items and exceptions of revision 1.2's configuration (commit 528778e). The
sign-off command still stops on a start equal to the final layout: it was
tried again on a copy of the ECO's partition database as its own start
(``error run: frozen.start is the final layout itself``). The frozen check
of ``irf_top-lp`` reads 0 changes in every kept item, 95 cells added and 1
removed, as ``irf_top-eco``'s does, and ``make check-lp-top`` found the
database, DEF and netlist equal to revision 1.2's.

.. list-table::
   :header-rows: 1

   * - Project check, revision 1.3
     - r23
     - r22
   * - flat timing, setup SS and hold FF (ps)
     - +15.46, +13.30, 0 slew pins
     - +15.46, +13.29, 21 slew pins at SS and 63 at FF
   * - flat insertion and skew at SS (ps)
     - 573.95, 54.94
     - 573.13, 54.11
   * - IR split, VDD and VSS of 3%
     - 0.897%, 0.979%
     - 0.896%, 0.979%
   * - Vt, irf_part
     - no SLVT, RVT 78.5% of 24,674
     - no SLVT, RVT 78.5%
   * - scan shift, the partition's chains
     - 851 inverting, 3 x 850 not inverting
     - the same
   * - partition LEF against revision 1.2's
     - equal
     - equal
   * - boundary arcs at SS against revision 1.2's
     - FAIL, 649 of 736 slower
     - FAIL, 646 of 736 slower

The boundary arcs are the one miss. Against revision 1.2's view the worst
are the scan ports (clock to ``scan_out[0]`` +102.5 ps, ``scan_in[2]`` setup
+76.5 ps), the write-back data setup (``wb1_data[23]`` +50.8 ps), the valid
inputs' setup (``wb1_valid`` +47.1 ps) and clock to ``rd_data`` (+34.1 ps on
``rd_data_b[26]``). The slow view of the partition before the ECO was
written again for this comparison (``abstract.sh`` on the final database,
outside the make): against it the ECO's view is slower on 398 arcs by
2.2 ps at most, so the ECO did not cause the miss, and before the ECO
``rd_data_b[26]`` was already 33.9 ps and ``wb1_data[23]`` 51.0 ps slower
than revision 1.2's. r22's pending row gave 10.0 and 16.8 ps for these two
groups. Its arcs file is not on this machine, so the difference was not
traced. The top's sign-off with
the new views reads the same slack as revision 1.2 (+15.5 ps setup,
+13.7 ps hold), and flat timing the same setup, so these arcs are slower
where the top has slack to spare.

Not checked: revision 1.2's files against r22's, which this machine does
not have. The DRC deck ran on the windows that sign-off draws, as in every
run.
