# release the port nets for repair, and the south port buffers for legalization
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  [$bterm getNet] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# The chains were stitched on the placement without ports, whose order global placement
# no longer keeps. The two core_clk chains are stitched again by the placed locations,
# the west half to the first and the east half to the second, between the same port
# buffers.
source $::env(IRF_FLOW)/common/scan.tcl
set first [expr {[llength [get_ports {scan_in[*]}]] - 3}]
proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set flops {}
set ends {}
foreach chain [list $first [expr {$first + 1}]] {
  set buffer [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 976 "scan restitch: scan_out\[$chain\] has no port buffer"
  }
  set end [$buffer findITerm A]
  set net [$end getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match SDFH* [[$driver getMaster] getName]]} break
    lappend flops $driver
    set net [[$driver findITerm SI] getNet]
  }
  dict set ends $chain [list $net $end]
}
set index 0
foreach order [scan_chain_order $flops 2 6.0] {
  set chain [expr {$first + $index}]
  lassign [dict get $ends $chain] net end
  for {set back [expr {[llength $order] - 1}]} {$back > 0} {incr back -1} {
    if {![string match {*_sync/stage*} [[lindex $order $back] getName]]} break
  }
  set order [concat [lreplace $order $back $back] [list [lindex $order $back]]]
  foreach inst $order {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $end disconnect
  $end connect $net
  utl::info FLW 977 "scan chain $chain restitched: [llength $order] flops"
  incr index
}
