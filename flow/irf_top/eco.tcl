# Three sessions: the clock trim on the final database and its SPEF, the extraction of
# the trimmed database, and the timing repair on that extraction. Extraction drops the
# router's patches, so no session that extracts writes the database it routes.
set phase $::env(IRF_ECO_PHASE)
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

if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $trimmed_spef
  eco_read_spef $trimmed_spef
  eco_report clock
  exit
}

if {$phase eq "timing"} {
  eco_read_spef $trimmed_spef
  eco_report clock
  remove_fillers
  set before [eco_snapshot]
  global_route -start_incremental
  repair_timing -setup_margin $::env(IRF_ECO_SETUP_MARGIN) -hold_margin $::env(IRF_ECO_HOLD_MARGIN) -skip_gate_cloning
  eco_legalize $before
  eco_route $before timing
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(IRF_ECO_RESULTS)/6_1_fill.odb
  # The flow's resolved constraints of the routed top serve the variant: the constraints
  # file read again without the tree would count the ports from the clock edge.
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(IRF_ECO_RESULTS)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(IRF_ECO_RESULTS)/6_final.sdc
  exit
}

eco_read_spef $::env(RESULTS_DIR)/6_final.spef
eco_report routed

# The aim on the extracted tree is the partitions' register mean, as in the clock
# tree step but without the growth allowance.
set arrivals {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_leaf_(north|south)_[0-9]+$} [$inst getName]]} {
    lappend arrivals [clock_pin_arrival [sta::find_pin [$inst getName]/Y] core_clk slow]
  }
}
set library [read [set channel [open $::env(IRF_PART_SLOW_LIB)]]]
close $channel
foreach bound {min max} {
  set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $bound]
  if {![regexp $pattern $library -> path($bound)]} {
    utl::error FLW 985 "eco: no ${bound}_clock_tree_path in $::env(IRF_PART_SLOW_LIB)"
  }
}
set aim [expr {[clock_mean $arrivals] + 0.5 * ($path(min) + $path(max))}]

remove_fillers
set before [eco_snapshot]
global_route -start_incremental

# A tap whose earliest leaf is late by more than a stage of its delay chain loses
# stages of it. The stage delay is the chain buffer's at SS.
set means [dict create]
set earliest [dict create]
foreach driver [clock_leaf_drivers] {
  set mean [clock_leaf_mean $driver core_clk slow]
  if {$mean eq ""} continue
  dict set means $driver $mean
  set tap [clock_leaf_tap $driver]
  if {$tap ne "" && (![dict exists $earliest $tap] || $mean < [dict get $earliest $tap])} {
    dict set earliest $tap $mean
  }
}
set shift [dict create]
set ::eco_nets [dict create]
dict for {tap first} $earliest {
  set chain {}
  foreach inst [$block getInsts] {
    if {[regexp "^[$tap getName]_delay_\[0-9\]+\$" [$inst getName]]} {
      lappend chain $inst
    }
  }
  set stages [expr {min([llength $chain], int(($first - $aim) / $::env(IRF_TAP_STEP)))}]
  if {$stages <= 0} continue
  foreach stage [lrange $chain 0 [expr {$stages - 1}]] {
    dict set ::eco_nets [[$stage findITerm A] getNet] 1
    clock_bypass_buffer $stage
  }
  dict set shift $tap [expr {$stages * $::env(IRF_TAP_STEP)}]
  utl::info FLW 995 [format "eco: %s leaves from %.1f ps, %d delay stages removed" [$tap getName] $first $stages]
}

# clock trim: a chain of delay buffers in front of each early leaf driver, one buffer
# for each step of the trim buffer's delay
set trim_master [[ord::get_db] findMaster $::env(IRF_TRIM_BUFFER)]
set trimmed 0
dict for {driver mean} $means {
  set tap [clock_leaf_tap $driver]
  if {[dict exists $shift $tap]} {
    set mean [expr {$mean - [dict get $shift $tap]}]
  }
  if {$aim - $mean < $::env(IRF_CLOCK_TOLERANCE)} continue
  set count [expr {int(round(($aim - $mean) / $::env(IRF_TRIM_STEP)))}]
  for {set index 1} {$index <= $count} {incr index} {
    clock_delay_in_front [clock_driver_input $driver] $trim_master "[$driver getName]_eco_$index"
  }
  incr trimmed
}
utl::info FLW 994 [format "eco: aim %.1f ps, %d leaf drivers delayed" $aim $trimmed]

# slew and capacitance
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
eco_legalize $before
eco_route $before clock
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(IRF_ECO_RESULTS)/7_1_clock.odb
