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

The routed top of run r11: seven partitions (light blue) in two rows, the
spine between them with the crossbar, the north strip along the top edge with
the bypass and the write-back history, and the window-state unit and register
port in the south-west slot. The routed partition is in
runs/irf_part_final.png (run r09).

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the pin order agreed with the execute unit is in
doc/integration.rst and the design review table is doc/design_review.rst.

## Status

RTL freeze: the RTL under rtl/ is frozen as it stands since commit 0326035.
A later RTL change needs a reason from a report, a review or a failing test,
recorded in runs/.

The partition `irf_part` is signed off: `signoff run signoff/irf_part.toml`
ends in SIGNOFF PASS on run r09 (27 checks, figures in runs/signoff.csv).
The top `irf_top` is routed to GDS (run r11) and is not signed off. Its
sign-off run passes 25 checks and fails drc (V6 via spacing in the core
grid), slack (-5.4 ps setup, -7.5 ps hold), clocks (clock slew on one leaf
net) and electrical (slew on 8 pins). The project's flat check misses the
insertion and skew limits across the hierarchy, because the top's registers
spread from about 480 to 670 ps and came out after the partitions'
registers once routed. Every open item is listed with its figure in
signoff/pending, and the runs are in runs/index.rst.

| target | specification | measured | run |
|---|---|---|---|
| operands per cycle | 3.0 | 3.0 | bench run workload (sign-off bench, r09) |
| operand latency | 5 cycles at most | 5 | bench run workload |
| swap reissue | 13 cycles at most | 13 | bench run workload |
| setup slack, irf_part, SS, both modes | 0 | +112.4 ps | r09, sign-off |
| hold slack, irf_part, FF, SRAM inputs included | 0 | +8.0 ps | r09, sign-off |
| DRC, LVS, electrical, irf_part | clean | pass | r09, sign-off |
| DRC, irf_top | clean | 70 V6 spacing markers in the sampled windows | r11, sign-off |
| IR drop, irf_top | 2.0% share of 3% | 1.168% VDD, 0.857% VSS (ideal supplies on the M9 pins) | r11, sign-off; checks/ir_split |
| IR drop, irf_part | 1.0% share of 3% | 0.985% | r09, sign-off |
| setup slack, irf_top, SS, func | 0 | -5.4 ps (2 endpoints) | r11, sign-off and flat check |
| hold slack, irf_top, FF | 0 | -7.5 ps (6 endpoints) | r11, sign-off and flat check |
| slew, irf_top | 0.32 ns | 0.391 ns on 8 pins at SS | r11, sign-off |
| insertion from the corner pin, SS | 595 ps | 667.6 ps (a top register) | r11, checks/flat_timing |
| skew across the hierarchy | 100 ps | 147.3 ps at SS, 125.8 ps at FF | r11, checks/flat_timing |
| insertion to a partition clock pin, SS | 330 ps of the 595 ps | 317.7 to 335.9 ps | r11, checks/flat_timing |
| total placed cells | about 196,000 | 194,034 (7 x 25,759 + 13,721) | r09, r11 |
| SLVT instances | 0 | 0 at both levels | checks/vt_report.tcl on r09 and r11 |
| RVT share | 30% at least | 78.7% irf_part, 77.3% irf_top | checks/vt_report.tcl on r09 and r11 |
| partition utilization | 54% | 53.4% | r09 |
| channels between partitions | 12 um at most | 8.2 um | r11 |
| die | 401.328 x 200.880 um, 80,619 um2 | as specified | r11 |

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
| `make signoff` | both levels from a clean checkout to GDS (the top with its clock trim and timing ECO stage), the sign-off run of each, `make checks`, then `make handoff` |
| `make handoff` | the views for chip integration from both levels' final databases into build/handoff, listed in its MANIFEST (doc/integration.rst, section Hand-off views) |
| `make checks` | the project's own checks: Vt report per level, scan shift through every chain, four-state reset simulation, IR-drop split and flat timing with skew and insertion across the hierarchy |
| `make checks-bad` | each own check, and the hand-off's input and GDS checks, once on a bad input, where it must fail |

`build/` holds every result and is not committed. Every stage saves its
database and reruns only when the content of its inputs changes.
