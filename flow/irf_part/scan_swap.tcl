source $::env(IRF_FLOW)/common/scan.tcl

# plain flops to scan flops of the same threshold
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx1 DFFHQNx3 SDFHx1}
scan_swap_flops DFFHQN* $scan_map SDFH* scan_en
