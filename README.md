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

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the pin order agreed with the execute unit is in
doc/integration.rst and the design review table is doc/design_review.rst.

## Status

The design is not signed off. Both levels are placed at 1.25 ns. Routing,
GDS and the full sign-off run are open. What is missing is listed in
signoff/pending and in runs/.

| target | specification | measured | run |
|---|---|---|---|
| operands per cycle | 3.0 | 3.0 | bench workload |
| operand latency | 5 cycles at most | 5 | bench workload |
| swap reissue | 13 cycles at most | 13 | bench workload |
| placed setup slack, irf_part, SS | within 5% of 1.25 ns (-62 ps) | see runs/ | r02 |
| placed setup slack, irf_top, SS | within 5% of 1.25 ns (-62 ps) | see runs/ | r04 |
| total placed cells | about 196,000 | estimate 196,100 at 7 threads | r01 |
| SLVT instances | 0 | 0 (no SLVT view in the platform) | r01 |
| partition utilization | 54% | see runs/ | r02 |
| channels between partitions | 12 um at most | 8.2 um | r04 |
| clock skew, insertion, IR drop, DRC, LVS | see doc/spec.rst | not run | |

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
