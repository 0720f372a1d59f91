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

The routed top of run r16 after its clock trim and timing ECO: seven
partitions (light blue) in two rows, the spine between them with the
crossbar, the north strip along the top edge with the bypass and the
write-back history, and the window-state unit and register port in the
south-west slot. Run r17 differs from it by 16 repeaters in the channels.
The routed partition is in runs/irf_part_final.png (run r09).

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the integration notes with the pin order agreed with the
execute unit and the hand-off files are in doc/integration.rst, and the
design review table is doc/design_review.rst.

## Status

The design is not signed off. The partition `irf_part` was rebuilt from a
clean clone in run r16, with views byte for byte equal to those of run r09,
and its sign-off run ends in SIGNOFF PASS (27 checks; the lock check was not
applicable in that clone and passes in this checkout). The top `irf_top` of
run r16 failed sign-off's electrical check on two pins at 0.42 ns, the loads
of one net routed across the north row down a channel on M3. Run r17 repeated
the top's ECO timing phase and final report on r16's databases, with a step
that puts a repeater halfway down the channel on such nets. On r17 sign-off's
electrical, slack, clocks, routing and placement checks pass (setup +15.5 ps,
hold +13.5 ps), and so do the project's own checks: flat timing with slew,
skew and insertion across the hierarchy, Vt and scan shift. A full sign-off
run on r17 had passed 20 checks when this revision was written, with none
failed; its routing, power, bench, ir, gatesim, mutants and drc checks had not
finished, so the top has no complete sign-off run on this revision.
signoff/pending lists no open item. r17 was made in this checkout's build
folder, not by one `make signoff` on a clean checkout, and no release run was
made. The runs are in runs/index.rst.

RTL freeze: the RTL was frozen at commit 0326035. One change followed, the
clean-window trap rule of the window-state unit (commit 9e11f84,
runs/r13-clean-window-trap.rst), from a failing bench run.

| target | specification | measured | run |
|---|---|---|---|
| operands per cycle | 3.0 | 3.0 | sign-off bench, workload run (r16 partition, r14 top) |
| operand latency | 5 cycles at most | 5 | same |
| swap reissue | 13 cycles at most | 13 | same |
| setup slack, irf_part, SS, both modes | 0 | +112.4 ps | r09 and r16, sign-off |
| hold slack, irf_part, FF, SRAM inputs included | 0 | +8.0 ps | r09 and r16, sign-off |
| setup and hold slack, irf_top, every mode | 0 | +15.5 ps, +13.5 ps | r17, sign-off |
| flat setup at SS, hold at FF, both levels | 0 | +15.46 ps, +8.04 ps | r17, checks/flat_timing |
| insertion from the corner pin, SS | 595 ps | 581.3 ps | r17, checks/flat_timing |
| skew across the hierarchy | 100 ps | 63.7 ps at SS, 40.5 ps at FF | r17, checks/flat_timing |
| clock slew, irf_top, TT | 60 ps | met | r17, sign-off clocks |
| slew, irf_top | 0.32 ns | met at every corner | r17, sign-off electrical |
| slew across the hierarchy, flat | 0.32 ns | met (r14: 509 pins inside the partitions, up to 0.893 ns) | r17, checks/flat_timing |
| IR drop, irf_part | 1.0% share of 3% | 0.985% | r09 and r16, sign-off |
| IR drop, irf_top, from the bump pattern | 2.0% share of 3% | 0.823% VDD, 0.851% VSS | r14, sign-off with power sources at 43.2 um bumps |
| power of the workload | | 134.9 mW top (17.97 mW a partition) | r14 and r16, sign-off |
| DRC, LVS, irf_part | clean | pass | r09 and r16, sign-off |
| DRC, LVS, irf_top | clean | pass (no V6 marker left) | r14, sign-off; LVS also r17 |
| total placed cells | about 196,000 | 194,359 (7 x 25,759 + 14,046) | r16, r17 |
| SLVT instances | 0 | 0 at both levels | checks/vt_report.tcl on r16 and r17 |
| RVT share | 30% at least | 78.7% irf_part, 72.7% irf_top | checks/vt_report.tcl on r16 and r17 |
| partition utilization | 54% | 53.4% | r09 and r16 |
| channels between partitions | 12 um at most | 8.2 um | r16 |
| die | 401.328 x 200.880 um, 80,619 um2 | as specified | r16 |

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
| `make -j 2 signoff` | both levels from a clean checkout to GDS (the partition first, then the top with its clock trim and timing ECO stage), the sign-off run of each, `make checks`, then `make handoff`; `SIGNOFF_FLAGS=--release` makes it a release run, which compares the figures with runs/signoff.csv |
| `make handoff` | the views for chip integration from both levels' final databases into build/handoff, listed in its MANIFEST (doc/integration.rst, section Hand-off views) |
| `make checks` | the project's own checks: Vt report per level, scan shift through every chain, four-state reset simulation, IR-drop split and flat timing with slew, skew and insertion across the hierarchy |
| `make checks-bad` | each own check, and the hand-off's input and GDS checks, once on a bad input, where it must fail |

`build/` holds every result and is not committed. Every stage saves its
database and reruns only when the content of its inputs changes.
