source $::env(IRF_FLOW)/common/clock.tcl
source $::env(IRF_FLOW)/irf_top/clock_leaves.tcl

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
  if {![regexp {^clock_leaf_(north|south)_[0-9]+$} [$inst getName]]} continue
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

# leaf buffers for the registers that the tree builder hung on its own buffers
set leaf_master [[ord::get_db] findMaster $::env(IRF_LEAF_BUFFER)]
set ::clock_leaf_count 0
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]
        && ![string match clock_leaf_* [[$iterm getInst] getName]]} {
      lappend tree_nets $net
    }
  }
}
set leaves 0
foreach net $tree_nets {
  incr leaves [clock_leaf_buffers $net $leaf_master $::env(IRF_CLUSTER_DIAMETER) $::env(IRF_LEAF_SIZE) clock_register_leaf]
}
utl::info FLW 987 "clock leaves: $leaves leaf buffers, [clock_prune_unloaded] tree buffers without load removed"

# The aim is the partitions' register mean: the pins' mean plus the middle of the
# clock tree paths in the partition's slow view, less the growth of the top's clock
# wires from placement estimates to routing.
set library [read [set channel [open $::env(IRF_PART_SLOW_LIB)]]]
close $channel
foreach bound {min max} {
  set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $bound]
  if {![regexp $pattern $library -> path($bound)]} {
    utl::error FLW 985 "clock balance: no ${bound}_clock_tree_path in $::env(IRF_PART_SLOW_LIB)"
  }
}
set aim [expr {[clock_mean $arrivals] + 0.5 * ($path(min) + $path(max)) - $::env(IRF_CLOCK_GROWTH)}]
utl::info FLW 989 [format "clock balance: aim %.1f ps (partition paths %.1f .. %.1f ps, growth %s ps)" \
  $aim $path(min) $path(max) $::env(IRF_CLOCK_GROWTH)]

# delay chains in front of the taps, until each tap's latest leaf reaches the aim
set tap_master [[ord::get_db] findMaster $::env(IRF_TAP_BUFFER)]
set trim_master [[ord::get_db] findMaster $::env(IRF_TRIM_BUFFER)]
set tolerance $::env(IRF_CLOCK_TOLERANCE)
foreach round {1 2 3 4 5 6 7 8 9 10 11 12} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latest [dict create]
  foreach driver [clock_leaf_drivers] {
    set mean [clock_leaf_mean $driver core_clk slow]
    set tap [clock_leaf_tap $driver]
    if {$mean eq "" || $tap eq ""} continue
    if {![dict exists $latest $tap] || [dict get $latest $tap] < $mean} {
      dict set latest $tap $mean
    }
  }
  set added 0
  dict for {tap mean} $latest {
    if {$aim - $mean < $tolerance} continue
    clock_delay_in_front [$tap findITerm A] $tap_master "[$tap getName]_delay_$round"
    incr added
  }
  utl::info FLW 988 "clock balance: round $round, $added taps delayed"
  if {!$added} break
}

# delay buffers in front of the leaf drivers that are still early
foreach round {1 2 3 4 5 6} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set added 0
  foreach driver [clock_leaf_drivers] {
    set mean [clock_leaf_mean $driver core_clk slow]
    if {$mean eq "" || $aim - $mean < $tolerance} continue
    clock_delay_in_front [clock_driver_input $driver] $trim_master "[$driver getName]_trim_$round"
    incr added
  }
  utl::info FLW 990 "clock balance: round $round, $added leaf drivers delayed"
  if {!$added} break
}
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach tap [dict keys $latest] {
  set means {}
  foreach driver [clock_leaf_drivers] {
    if {[clock_leaf_tap $driver] eq $tap} {
      set mean [clock_leaf_mean $driver core_clk slow]
      if {$mean ne ""} {
        lappend means $mean
      }
    }
  }
  utl::info FLW 986 [format "clock balance: %s, %d leaves at %.1f .. %.1f ps against %.1f ps" [$tap getName] \
    [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $aim]
}
lassign [clock_register_spread core_clk slow] earliest mean latest count
utl::info FLW 991 [format "clock balance: %d top registers at %.1f .. %.1f ps, mean %.1f ps" $count $earliest $latest $mean]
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
