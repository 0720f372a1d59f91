source $::env(IRF_FLOW)/common/scan.tcl

# plain flops to scan flops of the same threshold
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx1 DFFHQNx3 SDFHx1}
scan_swap_flops DFFHQN* $scan_map SDFH* scan_en

# The swap re-creates every flop, which empties the register-port exceptions held in
# memory. The floorplan's SDC is therefore the constraint file itself, which every later
# stage reads afresh on the scan netlist.
proc orfs_write_sdc {output_file} {
  file copy -force $::env(IRF_SDC) $output_file
}
