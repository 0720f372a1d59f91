# Lannion-IRF

Lannion-IRF is the windowed integer register file of a multithreaded in-order
server core, on ASAP7 at 800 MHz without SLVT cells. Each cycle it reads three
64-bit operands for the issuing thread, takes two 64-bit write-backs, keeps
the SPARC V9 window state of every thread and raises spill, fill and
clean-window trap requests. The top `irf_top` holds the issue path, the
thread-select crossbar, the bypass, the window-state unit and a register port
on its own clock. Each thread has a hardened partition `irf_part` with its
active window in flops and an eight-window backing store in two 64x64 SRAMs.
The first synthesis set the thread count to 7 (run record r01).
Revision 1.2 adds a read-only BUSY flag to the register port's STATE register,
made as a functional ECO on the routed top of revision 1.1. Revision 1.3 is a
new partition with the same abstract and ports that takes the workload's
power from 17.97 to 7.75 mW a partition and from 135.4 to 63.9 mW at the top,
in revision 1.2's top layout. These power figures are estimates, since they
include the SRAM macros' power from the macro's typical-only Liberty view. Of
the partition's 10.22 mW saving, 8.25 mW is the macros' own clock-pin energy
in that view, in which the power of its two macros falls from 8.874 to 0.627
mW. Revision 1.3 passes sign-off at both levels but is not signed off, since
one project check, its partition's boundary arcs against revision 1.2's,
fails (section Status).

![routed top, revision 1.3](runs/irf_top_eco.png)

The routed top of revisions 1.2 and 1.3 (revision 1.3 keeps revision 1.2's
top database, run r22 at commit 882dabe): seven partitions (light blue) in
two rows, the spine between them with the crossbar, the north strip along the
top edge with the bypass and the write-back history, and the window-state
unit and register port in the south-west slot. The BUSY ECO's 95 cells stand
at the east end of the spine, along it and in the south-west slot
(run record r20). The routed partition of revision 1.3 is in
runs/irf_part_lp.png (run r23, after its ECO), the released one in
runs/irf_part_final.png (run r09, whose layout r18 to r23 repeat).

The documents are in doc/: the Lannion-IRF specification, the Lannion-IRF
interface specification with the ports and registers, the Lannion-IRF
integration notes with the pin order agreed with the execute unit and the
hand-off files, and the Lannion-IRF design review. The run records are in
runs/.

## Status

Revision 1.2 is signed off (release 1.2, run r21). Revision 1.3 passes
sign-off at both levels, and one project check still fails on it, so by the
project's rule it is not signed off. Run r23 rebuilt both revisions in a
clone whose build folder began empty, on a machine without earlier builds,
with separate makes of each level and then `make -j 3 signoff
SIGNOFF_FLAGS=--record`, which found every stage up to date, ran the sign-off
command on the five configurations and the project checks on both
revisions, and wrote the hand-off views from revision 1.3 (run record r23).
It ended with exit status 1, from the boundary-arc check below.

| configuration | `make signoff`, run r23 | release |
|---|---|---|
| `irf_part` | SIGNOFF PASS, 28 checks passed | release 1.2 (r21): SIGNOFF PASS, 29 checks |
| `irf_top`, revision 1.1 | SIGNOFF PASS, 29 checks passed | release 1.2 (r21): SIGNOFF PASS, 30 checks |
| `irf_top-eco`, revision 1.2 | SIGNOFF PASS, 30 checks passed | release 1.2 (r21): SIGNOFF PASS, 31 checks |
| `irf_part-lp`, revision 1.3 | SIGNOFF PASS, 29 checks passed | not run |
| `irf_top-lp`, revision 1.3 | SIGNOFF PASS, 30 checks passed | not run |

Revision 1.3's partition passes the slew limit through a scripted ECO on
its routed database (`make irf_part_lp-eco`, specification section
Revision 1.3, Routed ECO): three nets split, worst slew 0.2879 ns at SS and
0.2494 ns at FF against 0.32 ns, where r22 had 12 pins over. Its top takes
revision 1.1's top as the frozen start, as revision 1.2's configuration
does, since revision 1.3's top is revision 1.2's database (`make
check-lp-top` compares the files byte for byte).

The open item of revision 1.3, on signoff/pending:

- `liberty_arcs`: 649 of the new partition's 736 boundary arcs at SS are
  slower than revision 1.2's, against the plan's bar of no slower (clock to
  `scan_out` up to 102.5 ps, `wb1_data` setup up to 50.8 ps, `wb1_valid`
  setup 47.1 ps, clock to `rd_data` up to 34.1 ps). With them the top's
  sign-off reads revision 1.2's slack (+15.5 ps setup and +13.7 ps hold,
  estimates on the partition's abstract), and flat timing +15.46 ps setup
  and +13.30 ps hold (estimates, typical-only SRAM view) with 573.95 ps of
  insertion and 54.94 ps of skew at SS. One attempt was made.

Release 1.3 was not run, since one of the project's checks fails. The runs
are in runs/index.rst.

Known weakness of the bench, which is locked from revision 1.3 on: the model
accepts the trap request of a window command issued at a-1 or a of a core
reset as optional, while the specification says that it is always raised.
The test it needs is a trapping save at a-1 and one at a, with the model
requiring the request at c+2 (Lannion-IRF design review, row R24). The gaps of
the BUSY case stay as listed in rows R18 and R19 and in run record r20
(no late synchronizer resolution, no command at b+2, no read in a+2, no read
held back by both resets with a command counting).

RTL freeze: the RTL was frozen at commit 0326035. One change followed, the
clean-window trap rule of the window-state unit (commit 9e11f84,
run record r13), from a failing bench run. Revision 1.2's
change is the patch eco/busy_flag.patch, which make applies to a copy of the
RTL, model and bench, so the frozen files build revision 1.1 as released.
Revision 1.3's change is the patch eco/part_power.patch to the partition's
RTL, applied to a copy in the same way; the bench and model are unchanged.

Every figure below is that of revision 1.2 from run r21, which run r23
repeated, unless the row names another revision, run or level.

| target | specification | measured | run |
|---|---|---|---|
| operands per cycle | 3.0 | 3.0 | sign-off bench, workload run |
| operand latency | 5 cycles at most | 5 | same |
| swap reissue | 13 cycles at most | 13 | same |
| setup slack, irf_part, SS, both modes | 0 | +112.4 ps (estimate, typical-only SRAM view) | sign-off |
| hold slack, irf_part, FF, SRAM inputs included | 0 | +8.0 ps (estimate, typical-only SRAM view) | sign-off |
| setup and hold slack, irf_top, every mode | 0 | +15.5 ps, +13.7 ps (estimates, partition's abstract) | sign-off |
| setup slack of the BUSY path, SS | 0 | +350.5 ps | r20 |
| flat setup at SS, hold at FF, both levels | 0 | +15.46 ps, +8.04 ps (estimates, typical-only SRAM view) | checks/flat_timing |
| insertion from the corner pin, SS | 595 ps | 581.3 ps | checks/flat_timing |
| skew across the hierarchy | 100 ps | 63.7 ps at SS, 40.4 ps at FF | checks/flat_timing |
| clock slew, TT | 60 ps | 41.8 ps irf_top, 38.4 ps irf_part | sign-off clocks |
| slew, SS, worst pin | 0.32 ns | 0.280 ns irf_top, 0.290 ns irf_part; no pin over in the flat view | sign-off electrical, checks/flat_timing |
| slew, worst pin, revision 1.3's partition after its ECO | 0.32 ns | 0.2879 ns at SS, 0.2494 ns at FF; no pin over in the flat view | r23, sign-off electrical, checks/flat_timing |
| flat timing, revision 1.3 | as above | setup +15.46 ps, hold +13.30 ps (estimates, typical-only SRAM view), insertion 573.95 ps, skew 54.94 ps at SS | r23, checks/flat_timing |
| IR drop, irf_part, from its M6 pins | 1.0% share of 3% | 0.985% VDD, 0.851% VSS (estimate, typical-only SRAM view) | sign-off |
| IR drop, irf_top, from the bump pattern | 2.0% share of 3% | 0.803% VDD, 0.801% VSS (estimate, typical-only SRAM view) | sign-off, checks/ir_split |
| IR drop, both levels | 3% | 1.788% VDD, 1.652% VSS (estimate, typical-only SRAM view) | checks/ir_split |
| IR drop, both levels, revision 1.3 | 3% | 0.897% VDD, 0.979% VSS (estimate, typical-only SRAM view) | r23, checks/ir_split |
| power of the workload, TT, irf_part | 14.38 mW at most (revision 1.3) | 7.747 mW revision 1.3 (17.969 revision 1.2), both estimates (typical-only SRAM view) | r23, sign-off |
| power of the workload, TT, irf_top with partitions | 110.3 mW at most (revision 1.3) | 63.870 mW revision 1.3 (135.407 revision 1.2), both estimates (typical-only SRAM view) | r23, sign-off |
| DRC, LVS, both levels | clean | DRC 0 judged markers in the windows drawn (173 of 861 at the top, 36 of 80 in the partition; rules that stock blocks break too are not judged), LVS traced with no error | sign-off |
| ECO: cells added, removed, moved | goals 120, 1, 0 | 95, 1, 0 | sign-off frozen |
| total placed cells | about 196,000 | 194,453 (7 x 25,759 + 14,140); revision 1.3 186,858 (7 x 24,674 + 14,140) | sign-off placement |
| SLVT instances | 0 | 0 at both levels | checks/vt_report.tcl |
| RVT share | 30% at least | 78.7% irf_part (78.5% revision 1.3), 72.8% irf_top | checks/vt_report.tcl |
| partition utilization | 54% | 53.4% | sign-off placement |
| channels between partitions | 12 um at most | 8.2 um | r16, same floorplan |
| die | 401.328 x 200.880 um, 80,619 um2 | 401.328 x 200.880 um, 80,619 um2 | sign-off placement |

The SRAM macro's only Liberty view is typical at 0.7 V and 25 C, and its
timing is derated by 10% (Lannion-IRF specification, section Backing store).
Figures marked as estimates from the typical-only SRAM view include the
macros' paths or power, or a drop computed from that power. The top's sign-off slack is an estimate because the
top is timed on the partition's abstract timing views.

## Use

The flow needs the machine's tools: Yosys, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and the sign-off command
`signoff`, which judges both levels. Only a `signoff run` that ends in
SIGNOFF PASS at both levels signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage at both levels, lock, design, bench and mutants of revision 1.2's ECO configuration and of revision 1.3's two configurations with coverage of its partition, the partition through global placement with its flow checks, `signoff run --early` at both levels, the floorplan and scan check, the four-state reset check and the IR-split check on its bad case |
| `make irf_part-final`, `make irf_part-abstract` | the partition to GDS, and its views for the top (LEF, one Liberty file a corner) |
| `make irf_top-final` | the top to GDS on the partition's views |
| `make irf_top-eco` | revision 1.1's clock trim and timing ECO on the routed top, the released database |
| `make irf_top-busy` | revision 1.2: the BUSY ECO on the released database (synthesis of the patched RTL, cones copied in, placement with the released cells held, scan stitch, incremental route, extraction, repair of the new cells, final and GDS) |
| `make eco-sources` | the patched copy of the RTL, model and bench under build/eco, from eco/busy_flag.patch |
| `make lp-sources` | revision 1.3's copy of the RTL under build/lp, from eco/part_power.patch |
| `make irf_part_lp-eco`, `make irf_part_lp-abstract` | revision 1.3's partition to GDS with the partition's rules in build/irf_part_lp, the scripted ECO on its routed database that splits nets near the slew limit (flow variant lp_eco), and the views from the ECO's database |
| `make irf_top_lp-gds` | revision 1.3's top: revision 1.2's database with its GDS merged again with the new partition |
| `make -j 3 signoff` | both levels from a clean checkout to GDS (the partition first, then the top with its clock trim and timing ECO and the BUSY ECO, and revision 1.3's partition, while the released partition's sign-off runs), the sign-off runs of revision 1.2's two tops beside revision 1.3's partition, then revision 1.3's top, `make checks checks-lp`, then `make handoff`; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, and `SIGNOFF_FLAGS=--release` makes it a release run, which compares the figures with that file |
| `make handoff` | the views for chip integration from revision 1.3 (the new partition's final database and revision 1.2's top merged with it) into build/handoff, listed in its MANIFEST (Lannion-IRF integration notes, section Hand-off views) |
| `make checks` | the project's own checks: Vt report per level, scan shift through every chain, four-state reset simulation, IR-drop split and flat timing with slew, skew and insertion across the hierarchy, for revision 1.1 and again for revision 1.2 (`make checks-eco`) |
| `make checks-lp` | the same on revision 1.3, with its partition's LEF against revision 1.2's and its boundary arcs and insertion at SS against revision 1.2's (checks/liberty_arcs) |
| `make checks-bad` | each own check, the hand-off's input and GDS checks, and the ECO's BUSY case on the released RTL, once on a bad input, where it must fail |

`build/` holds every result and is not committed. Every stage saves its
database and reruns only when the content of its inputs changes.

`make ci` took 6.8 minutes (410 s) on a fresh clone of commit 528778e,
alone on the machine, against an aim of 20. Its thirteen sign-off runs go
side by side with the flow through global placement. The commits after it
change documents, records and the open items' wording, which CI does not
run. Earlier, on the previous machine, it took 640 s on commit a208462.
Commit 3841303 brought the bench's build from 25 minutes to about two, since
the simulator had inlined the bench's cycle task at each of its calls.
