set phase clock
source $::env(IRF_FLOW)/irf_top/eco_common.tcl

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
