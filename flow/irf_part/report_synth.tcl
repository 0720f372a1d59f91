source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# cell count and area by kind
set logic 0
set flops 0
set gates 0
set macros 0
set logic_area 0.0
set flop_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
    set flop_area [expr {$flop_area + $area}]
  } else {
    if {[string match ICG* $name]} {
      incr gates
    }
    incr logic
    set logic_area [expr {$logic_area + $area}]
  }
}
set report [open $::env(IRF_REPORT) w]
puts $report [format "cells %d (logic %d, of which clock gates %d; flops %d)" [expr {$logic + $flops}] $logic $gates $flops]
puts $report [format "area %.1f um2 (logic %.1f, flops %.1f), macros %d of %.1f um2" [expr {$logic_area + $flop_area}] $logic_area $flop_area $macros $macro_area]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  if {$count < 40} break
  puts $report [format "  %-28s %6d" $name $count]
}
close $report
