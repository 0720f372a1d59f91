# Timing ECO on the routed top: setup and hold repair in sign-off's func mode on the
# extracted parasitics, then incremental global and detailed routing of the touched nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# func mode of the constraints on the propagated tree and the extracted parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set_propagated_clock [all_clocks]
source $::env(IRF_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# the platform's list is given on make's command line, so each session sets it again
set_dont_use $::env(DONT_USE_CELLS)

# placement and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
repair_timing -setup_margin $::env(IRF_ECO_SETUP_MARGIN) -hold_margin $::env(IRF_ECO_HOLD_MARGIN) -skip_gate_cloning -verbose
detailed_placement
check_placement -verbose

# Wires of nets on a new, moved or resized instance are dropped, so that the router
# connects them again.
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  if {![dict exists $before $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 992 "eco: $added cells added, [dict size $touched] nets to route again"
global_route -end_incremental

# routing, fill and supplies
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

file mkdir $::env(IRF_ECO_RESULTS)
write_db $::env(IRF_ECO_RESULTS)/6_1_fill.odb
# The flow's resolved constraints of the routed top serve the variant: the constraints
# file read again without the tree would count the ports from the clock edge.
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(IRF_ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(IRF_ECO_RESULTS)/6_final.sdc
