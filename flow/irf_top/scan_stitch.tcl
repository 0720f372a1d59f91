source $::env(IRF_FLOW)/common/scan.tcl

# The top's own chains follow the partitions' 4 x THREADS: two on core_clk, one on cfg_clk.
set block [ord::get_db_block]
set first [expr {[llength [get_ports {scan_in[*]}]] - 3}]
set plan [list core_clk $first 2 cfg_clk [expr {$first + 2}] 1]
set avoid_end {*_sync/stage*}

# a synchronizer's first stage never ends a chain
foreach {clock chain count} $plan {
  scan_stitch SDFH* $clock scan_in scan_out $count $avoid_end $chain 1
}

# every scan flop of the top on exactly one of its chains
set stitched 0
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr total
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched != $total} {
  utl::error FLW 969 "scan stitch: $stitched of $total scan flops on a chain"
}
