# Lannion-IRF

Lannion-IRF is the windowed integer register file of a multithreaded in-order
server core, on ASAP7 at 800 MHz without SLVT cells. Each cycle it reads three
64-bit operands for the issuing thread, takes two 64-bit write-backs, keeps
the SPARC V9 window state of every thread and raises spill, fill and
clean-window trap requests. The top `irf_top` holds the issue path, the
thread-select crossbar, the bypass, the window-state unit and a register port
on its own clock. Each thread has a hardened partition `irf_part` with its
active window in flops and an eight-window backing store in two 64x64 SRAMs.
The first synthesis set the thread count to 7 (runs/r01-first-synthesis.rst).

![routed top](runs/irf_top_final.png)

The routed top of runs r18 and r19, whose layouts are equal, after its clock
trim and timing ECO: seven partitions (light blue) in two rows, the spine
between them with the crossbar, the north strip along the top edge with the
bypass and the write-back history, and the window-state unit and register
port in the south-west slot. The routed partition is in
runs/irf_part_final.png (run r09, whose layout r18 and r19 repeat).

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the integration notes with the pin order agreed with the
execute unit and the hand-off files are in doc/integration.rst, and the
design review table is doc/design_review.rst.

## Status

The design is signed off. Run r19 is `make -j 2 signoff
SIGNOFF_FLAGS=--record` on a clone of commit 3841303 whose build folder
began empty. It rebuilt both levels to GDS, the top's clock trim and timing
ECO included, ran the sign-off command on each level and the project's
checks (Vt, scan shift, four states, IR split and flat timing), wrote the
hand-off views and ended with exit status 0. The release runs on the same
build are release 1.1 (runs/r19-make-signoff.rst).

| level | `make signoff`, run r19 | release 1.1, `signoff run --release` |
|---|---|---|
| `irf_part` | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed |
| `irf_top` | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed |

The partition's views and the top's netlists of r19 equal those of run r18
(release 1.0, commit a9cd8cd) byte for byte. Commit 3841303 changed only
the bench, whose build it made faster. signoff/pending lists no open item.
The runs are in runs/index.rst.

RTL freeze: the RTL was frozen at commit 0326035. One change followed, the
clean-window trap rule of the window-state unit (commit 9e11f84,
runs/r13-clean-window-trap.rst), from a failing bench run.

Every figure below is from run r19, whose figures equal r18's, unless the
row names another run.

| target | specification | measured | run |
|---|---|---|---|
| operands per cycle | 3.0 | 3.0 | sign-off bench, workload run |
| operand latency | 5 cycles at most | 5 | same |
| swap reissue | 13 cycles at most | 13 | same |
| setup slack, irf_part, SS, both modes | 0 | +112.4 ps | sign-off |
| hold slack, irf_part, FF, SRAM inputs included | 0 | +8.0 ps | sign-off |
| setup and hold slack, irf_top, every mode | 0 | +15.5 ps, +13.5 ps | sign-off |
| flat setup at SS, hold at FF, both levels | 0 | +15.46 ps, +8.04 ps | checks/flat_timing |
| insertion from the corner pin, SS | 595 ps | 581.3 ps | checks/flat_timing |
| skew across the hierarchy | 100 ps | 63.7 ps at SS, 40.5 ps at FF | checks/flat_timing |
| clock slew, irf_top, TT | 60 ps | met | sign-off clocks |
| slew, both levels | 0.32 ns | met at every pin | sign-off electrical, checks/flat_timing |
| IR drop, irf_part, from its M6 pins | 1.0% share of 3% | 0.985% VDD, 0.851% VSS | sign-off |
| IR drop, irf_top, from the bump pattern | 2.0% share of 3% | 0.803% VDD, 0.801% VSS | sign-off, checks/ir_split |
| IR drop, both levels | 3% | 1.788% VDD, 1.652% VSS | checks/ir_split |
| power of the workload, TT | | 135.4 mW top with partitions, 17.97 mW a partition | sign-off |
| DRC, LVS, both levels | clean | pass | sign-off |
| total placed cells | about 196,000 | 194,359 (7 x 25,759 + 14,046) | sign-off placement |
| SLVT instances | 0 | 0 at both levels | checks/vt_report.tcl |
| RVT share | 30% at least | 78.7% irf_part, 72.7% irf_top | checks/vt_report.tcl |
| partition utilization | 54% | 53.4% | sign-off placement |
| channels between partitions | 12 um at most | 8.2 um | r16, same floorplan |
| die | 401.328 x 200.880 um, 80,619 um2 | as specified | sign-off placement |

## Use

The flow needs the machine's tools: Yosys, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and the sign-off command
`signoff`, which judges both levels. Only a `signoff run` that ends in
SIGNOFF PASS at both levels signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage at both levels, the partition through global placement with its flow checks, `signoff run --early` at both levels, the floorplan and scan check, the four-state reset check and the IR-split check on its bad case |
| `make irf_part-final`, `make irf_part-abstract` | the partition to GDS, and its views for the top (LEF, one Liberty file a corner) |
| `make irf_top-final` | the top to GDS on the partition's views |
| `make -j 2 signoff` | both levels from a clean checkout to GDS (the partition first, then the top with its clock trim and timing ECO stage while the partition's sign-off runs), the top's sign-off run, `make checks`, then `make handoff`; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, and `SIGNOFF_FLAGS=--release` makes it a release run, which compares the figures with that file |
| `make handoff` | the views for chip integration from both levels' final databases into build/handoff, listed in its MANIFEST (doc/integration.rst, section Hand-off views) |
| `make checks` | the project's own checks: Vt report per level, scan shift through every chain, four-state reset simulation, IR-drop split and flat timing with slew, skew and insertion across the hierarchy |
| `make checks-bad` | each own check, and the hand-off's input and GDS checks, once on a bad input, where it must fail |

`build/` holds every result and is not committed. Every stage saves its
database and reruns only when the content of its inputs changes.

`make ci` took 7.0 minutes on commit 3841303, on a fresh clone beside the
partition's routing in a sign-off make, against an aim of 20. Its six
sign-off runs go side by side: the benches took 119 and 120 s, coverage 120
and 122 s, the partition's mutants 113 s and the top's 193 s. Before that
commit the bench's C++ took 25 minutes to compile and `make ci` 35.5
minutes, because the simulator inlined the bench's cycle task at each of its
calls.
