source $::env(IRF_FLOW)/irf_top/eco_busy_load.tcl
set results $::env(RESULTS_DIR)

eco_read_spef $results/7_1_edit.spef
eco_report edit
remove_fillers
set before [eco_snapshot]
global_route -start_incremental

# The change touched its new cells and the nets on their pins. Every other cell and net
# is held, so that repair reaches only the new paths.
source $results/cones.tcl
set new_registers [lmap entry $cone_registers {eco_db_name [lindex $entry 0]}]
set touched_cells {}
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match busy_* $name] && [lsearch -exact $new_registers $name] < 0} continue
  lappend touched_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets $net 1
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {![dict exists $touched_nets $net]}]
}
foreach inst $touched_cells {
  $inst setDoNotTouch 0
}
utl::info FLW 978 "eco: [llength $touched_cells] cells and [dict size $touched_nets] nets open to repair"

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(IRF_ECO_SETUP_MARGIN) -skip_gate_cloning
repair_timing -hold -hold_margin $::env(IRF_ECO_HOLD_MARGIN)

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [eco_state $inst]} {
    incr changed
  }
}
utl::info FLW 979 "eco: repair changed or added $changed cells"
if {$changed} {
  eco_legalize $before
  eco_route $before repair
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $results/6_1_fill.odb
file copy -force $results/../eco/6_final.sdc $results/6_1_fill.sdc
file copy -force $results/../eco/6_final.sdc $results/6_final.sdc
