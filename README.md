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

![placed top](runs/irf_top_place.png)

The top placed with seven partitions (grey), the north strip (blue), the
spine (purple), the window-state unit and register port in the south-west
slot (green) and the issue register at the east edge (red), from run r04.
The routed partition is in runs/irf_part_final.png (run r06).

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the pin order agreed with the execute unit is in
doc/integration.rst and the design review table is doc/design_review.rst.

## Status

The design is not signed off. The partition is routed to GDS, and its
sign-off run passes every check but electrical (16 slew misses on scan inputs
and one unbuffered scan port). The top has its clock tree on the routed
partition's views, and its routing, GDS and sign-off run are open.
Every open check is listed with its figure in signoff/pending, and the runs
are in runs/index.rst.

| target | specification | measured | run |
|---|---|---|---|
| operands per cycle | 3.0 | 3.0 | bench run workload, commit 1120f1b |
| operand latency | 5 cycles at most | 5 | bench run workload |
| swap reissue | 13 cycles at most | 13 | bench run workload |
| setup slack, irf_part, SS, both modes | 0 | +103 ps (sign-off) | r06 |
| hold slack, irf_part, FF | 0 | +6.3 ps (sign-off) | r06 |
| DRC, LVS, routing, IR, irf_part | clean; 1.0% drop share | pass; 0.985% | r06 (sign-off) |
| setup slack, irf_top, SS | 0 | -3.45 ps after the clock tree, placement parasitics, func mode | r08 |
| total placed cells | about 196,000 | 196,100 estimated at 7 threads | r01 |
| SLVT instances | 0 | 0 at both levels | checks/vt_report.tcl on r06 and r05 |
| RVT share | 30% at least | 78.6% irf_part, 75.3% irf_top | checks/vt_report.tcl on r06 and r05 |
| partition utilization | 54% | 53.3% | r06 (sign-off) |
| channels between partitions | 12 um at most | 8.2 um | r04, r08 |
| insertion to a partition clock pin | 330 ps of the 595 ps budget | 312 to 332 ps | r08 |
| skew inside a partition | 40 ps | 41.7 ps over flops and SRAM clock pins | r06 |
| skew and insertion across the hierarchy, top IR drop, DRC, LVS | doc/spec.rst | not run | |

## Use

The flow needs the machine's tools: Yosys, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and the sign-off command
`signoff`, which judges both levels. Only a `signoff run` that ends in
SIGNOFF PASS at both levels signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage at both levels, the partition through global placement with its flow checks, `signoff run --early` at both levels, and the floorplan and scan check |
| `make irf_part-place`, `make irf_part-final` | the partition to placement or to GDS |
| `make irf_top-place` | the top to placement |
| `make signoff` | both levels from a clean checkout to GDS and the sign-off runs |

`build/` holds every result and is not committed. Every stage saves its
database and reruns only when the content of its inputs changes.
