r21: make signoff with the BUSY ECO, and release 1.2
====================================================

Run r21 is ``make -j 2 signoff SIGNOFF_FLAGS=--record`` in a clone of the
repository whose build folder began empty. The clone was made at commit
4475480, where ``make irf_part-abstract`` and ``make irf_top-eco`` built
both released levels (19:50 to 21:55). The checkout was fast-forwarded to
commit 5512077 while the partition was routed, before any stage that the
later commits changed had run, and to commit e10ccab before
``make -j 2 signoff`` started (21:57 to 22:47). That make found every
released stage up to date, so the released levels are those of e10ccab's
flow, built the BUSY ECO from the released top, ran the sign-off command on
the three configurations and the project checks, and wrote the hand-off
views from the ECO's database. It ended with exit status 0.

The released levels equal runs r18 and r19: the partition's LEF, its three
Liberty views and its netlist, the released top's netlist and DEF, and both
levels' stage reports are byte for byte the same as r19's. The merged flow
helpers of commit aea66a3 therefore left the databases as they were. The
ECO's netlist and DEF equal run r20's.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``, r21
     - Release 1.2
   * - ``irf_part``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed, record 20 of 20
   * - ``irf_top``, revision 1.1
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed, record 21 of 21
   * - ``irf_top-eco``, revision 1.2
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed, record 21 of 21

The project checks passed on both top databases and the partition:

.. list-table::
   :header-rows: 1

   * - Check
     - Revision 1.1
     - Revision 1.2
   * - Vt, irf_top
     - no SLVT, RVT 72.7% of 14,046
     - no SLVT, RVT 72.8% of 14,140
   * - Vt, irf_part
     - no SLVT, RVT 78.7% of 25,759
     - the same partition
   * - scan shift, the top's chains
     - 3 chains
     - 3 chains (28: 678 flops, 30: 21 flops)
   * - four-state after both resets
     - pass on rtl/
     - pass on the patched copy
   * - IR split, VDD and VSS of 3%
     - 1.788%, 1.652%
     - 1.788%, 1.652%
   * - flat setup SS, hold FF (ps)
     - +15.46, +8.04
     - +15.46, +8.04
   * - skew SS, insertion SS (ps)
     - 63.73, 581.30
     - 63.65, 581.30

The two top sign-off runs went side by side with 7 threads each. DRC, the
longest check of each, took 24 and 27 minutes, and the partition's 9.5
minutes.

The record run wrote runs/signoff.csv with the rows of ``irf_top-eco`` for
the first time. The rows of ``irf_part`` and ``irf_top`` are unchanged.

Release 1.2
-----------

Release 1.2 is ``signoff run --release`` on each of the three configurations
of the r21 build, each with its own output folder, after runs/signoff.csv
was committed (commit 14e7360). All three passed, each with its record check
comparing the figures with that file. The two top configurations ran side
by side with 5 threads each, and their DRC took 37 and 39 minutes. The IR split of the release reports passes for both top
revisions (1.788% VDD, 1.652% VSS of 3%).

The two top release runs were first started from the working copy's
folder by mistake, where they would have judged the build of r18 and r20,
and were stopped after five minutes and started again in the r21 checkout.
Only the runs in the r21 checkout count.

Not checked: the DRC deck ran on the windows that sign-off draws (173 of
861 at the top), as in every run, not on the whole die.
