# Each ECO session sets phase and sources this file. Extraction drops the router's
# patches, so no session that extracts writes the database it routes.
set trimmed_db [file join .. [file tail $::env(IRF_ECO_RESULTS)] 7_1_clock.odb]
set trimmed_spef $::env(IRF_ECO_RESULTS)/7_1_clock.spef
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {$phase eq "clock" ? "6_final.odb" : $trimmed_db}] 6_final.sdc
source $::env(IRF_FLOW)/common/clock.tcl
source $::env(IRF_FLOW)/irf_top/clock_leaves.tcl
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# func mode of the constraints on the propagated tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set_propagated_clock [all_clocks]
source $::env(IRF_SDC)
# the platform's list is given on make's command line, so each session sets it again
set_dont_use $::env(DONT_USE_CELLS)

proc eco_read_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  sta::worst_slack_cmd max
}

proc eco_report {label} {
  lassign [clock_register_spread core_clk slow] earliest mean latest count
  utl::info FLW 993 [format "eco %s: setup WNS %.1f ps, hold WNS %.1f ps, top registers %.1f .. %.1f ps, mean %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $earliest $latest $mean]
}

proc eco_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [eco_state $inst]
  }
  return $snapshot
}

# Cells that the edits left as they were are locked while new and resized cells are
# legalized, so that no untouched net loses its routing.
proc eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of nets on a new, moved or resized cell are dropped, and the router connects
# them again.
proc eco_route {before label} {
  set touched $::eco_nets
  set ::eco_nets [dict create]
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_state $inst]} continue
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
  utl::info FLW 992 "eco $label: $added cells added, [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_${label}_drc.rpt -verbose 1
}

file mkdir $::env(IRF_ECO_RESULTS)
set ::eco_nets [dict create]
