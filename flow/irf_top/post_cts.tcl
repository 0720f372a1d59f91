source $::env(IRF_FLOW)/common/clock.tcl

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(IRF_SDC)
estimate_parasitics -placement

# Insertion at the leaf buffers of the partition clock pins, 1.6 um from each pin, against
# the top's registers, slow corner. The timer keeps no clock arrival on a block's pin.
set block [ord::get_db_block]
sta::worst_slack_cmd max
set arrivals {}
foreach inst [$block getInsts] {
  if {![string match clock_leaf_* [$inst getName]]} continue
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/Y] vertices] 0] rise]
  set arrival [sta::time_sta_ui [dict get $times core_clk slow]]
  lappend arrivals $arrival
  utl::info FLW 982 [format "clock tree: %s at %.1f ps" [$inst getName] $arrival]
}
set registers [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]]
utl::info FLW 983 [format "clock tree: partition pins %.1f .. %.1f ps (skew %.1f ps), top registers' mean %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $registers]
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# A gated branch adds the gate and a tree of its own below the tap that feeds the plain
# registers, so each gate is made stronger and moves up the tree to the net whose
# arrival leaves its registers at the plain registers' mean.
# The helper takes gates by master, so the register port's cfg_clk gates become ICGx2
# first and stay where they are.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0] rise]
  if {![dict exists $times core_clk]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
  }
}
clock_gates_rebalance core_clk ICGx1* ICGx4_ASAP7_75t_L slow 120.0
report_clock_skew

# setup and hold repair on the propagated tree
set before [llength [$block getInsts]]
repair_timing_helper
utl::info FLW 984 "timing repair added [expr {[llength [$block getInsts]] - $before}] cells"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
