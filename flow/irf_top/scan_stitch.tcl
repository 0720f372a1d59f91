source $::env(IRF_FLOW)/common/scan.tcl

# The top's own chains follow the partitions' 4 x THREADS: two on core_clk, one on cfg_clk.
set block [ord::get_db_block]
set first [expr {[llength [get_ports {scan_in[*]}]] - 3}]
set plan [list core_clk $first 2 cfg_clk [expr {$first + 2}] 1]
set avoid_end {*_sync/stage*}

foreach {clock chain count} $plan {
  set clocked {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend clocked $inst
    }
  }
  foreach order [scan_chain_order $clocked $count 6.0] {
    # a synchronizer's first stage never ends a chain
    for {set back [expr {[llength $order] - 1}]} {$back > 0} {incr back -1} {
      if {![string match $avoid_end [[lindex $order $back] getName]]} break
    }
    set order [concat [lreplace $order $back $back] [list [lindex $order $back]]]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    set old [$output getNet]
    $output disconnect
    $output connect $net
    scan_prune_driver $old
    utl::info FLW 968 "scan chain $chain on $clock: [llength $order] flops"
    incr chain
  }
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
