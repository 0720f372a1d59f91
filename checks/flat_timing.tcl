# sta -no_init -exit checks/flat_timing.tcl, one session a corner and mode (run by checks/flat_timing)
# env: FLAT_CORNER, FLAT_MODE, FLAT_LIBERTY, FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_PART_NETLIST,
#      FLAT_PART_SPEF, FLAT_TOP_SDC, FLAT_SKEW_LIMIT, FLAT_INSERTION_LIMIT, FLAT_MEAN_LIMIT,
#      FLAT_RESULT, FLAT_PATHS

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set result [open $::env(FLAT_RESULT) w]
set failures {}

proc record {key value} {
  global result
  puts $result "$key $value"
  flush $result
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    return ""
  }
  return $arrival
}

proc in_partition {name} {
  global partitions
  foreach partition $partitions {
    if {[string first $partition/ $name] == 0} {
      return 1
    }
  }
  return 0
}

# leaf loads on the whole net of a pin, across the hierarchy
proc leaf_loads {pin} {
  set loads {}
  set net [$pin net]
  if {$net eq "NULL"} {
    return $loads
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend loads $other
    }
  }
  $pins finish
  return $loads
}

record corner $corner
record mode $mode

# both levels
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design irf_top

set partitions {}
foreach instance [get_cells -quiet -filter {ref_name == irf_part} *] {
  lappend partitions [get_full_name $instance]
}
record partitions [llength $partitions]
if {![llength $partitions]} {
  error "no irf_part instance in $::env(FLAT_TOP_NETLIST)"
}

# Parasitics, the partition's once for each copy. On a net that crosses a
# partition pin OpenSTA keeps only the top's part, so the partition's short
# segment from the pin to its first cells is left out.
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}

# A driver without a load has no wire in either SPEF (dummy clock loads, spare
# outputs, unused inputs), so only drivers with loads count as unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "report_parasitic_annotation gave no count"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name not found in the netlist"
  }
  if {[llength [leaf_loads $pin]]} {
    lappend unannotated $name
  }
}
record unannotated [llength $unannotated]
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded nets without parasitics (first [lindex $unannotated 0])"
}

# constraints of the mode
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# The top's port budgets count from the mean clock arrival at its own registers,
# as in its sign-off, where each partition is a hard block. The partitions'
# registers are therefore hidden from all_registers while the SDC takes that mean.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::all_registers_flat {*}$args] {
    if {![in_partition [get_full_name $object]]} {
      lappend kept $object
    }
  }
  return $kept
}
read_sdc $::env(FLAT_TOP_SDC)
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
set_propagated_clock [all_clocks]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    record reference_$clock $pin
  }
}

# The top's SDC holds no backing-store macro, so the doubled margin that the
# partition's SDC gives its typical-only view is applied here.
set macro_cells [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
set_timing_derate -early -cell_check 1.10 $macro_cells
set_timing_derate -late -cell_check 1.10 $macro_cells

# slack
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e20} {
    error "no $name paths found"
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  record ${name}_wns [format %.2f $worst]
  record ${name}_tns [format %.2f $total]
  if {$worst < 0} {
    lappend failures [format "%s WNS %.2f ps, TNS %.2f ps" $name $worst $total]
  }
}

# Slew at every pin of both levels. Neither level's own sign-off sees the slew that a
# top net brings to a partition's first cells.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_pins [dict create]
foreach line [split $text "\n"] {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
    error "unparsed slew line: $line"
  }
  if {![dict exists $slew_pins $pin] || $slew > [lindex [dict get $slew_pins $pin] 0]} {
    dict set slew_pins $pin [list $slew $limit]
  }
}
record slew_violations [dict size $slew_pins]
if {[dict size $slew_pins]} {
  set worst_pin ""
  set worst_slew 0
  dict for {pin entry} $slew_pins {
    if {[lindex $entry 0] > $worst_slew} {
      set worst_pin $pin
      set worst_slew [lindex $entry 0]
      set worst_limit [lindex $entry 1]
    }
  }
  lappend failures [format "%d pins over the slew limit, worst %s at %s ps (limit %s)" \
    [dict size $slew_pins] $worst_pin $worst_slew $worst_limit]
}

report_checks -path_delay max -group_path_count 10 -format end > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(FLAT_PATHS)
report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew} -digits 2 >> $::env(FLAT_PATHS)
report_checks -path_delay min -format full_clock_expanded -fields {capacitance slew} -digits 2 >> $::env(FLAT_PATHS)

# every register reached by some clock
set registers [llength [all_registers -clock_pins]]
set clocked [llength [all_registers -clock [all_clocks] -clock_pins]]
record unclocked [expr {$registers - $clocked}]
if {$clocked < $registers} {
  lappend failures "[expr {$registers - $clocked}] registers reached by no clock"
}

# clock sinks: registers of both levels and the macros' clock pins
set sinks [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter {ref_name == fakeregfile_64x64} *] {
  foreach port {rclk wclk} {
    set name [get_full_name $macro]/$port
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "no macro clock pin $name"
    }
    dict set sinks $name $pin
  }
}
record sinks [dict size $sinks]

# Arrivals are the late (OCV-derated) rising edge, so insertion is the worst case
# and skew compares arrivals under the same derate.
set top_times {}
set partition_times {}
set macro_times {}
set missing {}
set latest ""
set earliest ""
dict for {name pin} $sinks {
  set time [late_arrival $pin]
  if {$time eq ""} {
    lappend missing $name
    continue
  }
  if {$latest eq "" || $time > [lindex $latest 1]} {
    set latest [list $name $time]
  }
  if {$earliest eq "" || $time < [lindex $earliest 1]} {
    set earliest [list $name $time]
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64"} {
    lappend macro_times $time
  } elseif {[in_partition $name]} {
    lappend partition_times $time
  } else {
    lappend top_times $time
  }
}
record unreached [llength $missing]
if {[llength $missing]} {
  lappend failures "[llength $missing] clock sinks without a core_clk arrival (first [lindex $missing 0])"
}
if {$latest eq ""} {
  error "no core_clk sink has an arrival"
}

lassign $latest latest_name insertion_max
lassign $earliest earliest_name insertion_min
set skew [expr {$insertion_max - $insertion_min}]
record insertion_max [format %.2f $insertion_max]
record insertion_max_sink $latest_name
record insertion_min [format %.2f $insertion_min]
record insertion_min_sink $earliest_name
record skew [format %.2f $skew]
if {$insertion_max > $insertion_limit} {
  lappend failures [format "insertion %.2f ps over %s ps at %s" $insertion_max $insertion_limit $latest_name]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.2f ps over %s ps (%s against %s)" $skew $skew_limit $latest_name $earliest_name]
}

# for information: partition clock pins and register means
set entries {}
foreach partition $partitions {
  set pin [sta::find_pin $partition/core_clk]
  if {$pin eq "NULL"} continue
  foreach load [leaf_loads $pin] {
    set time [late_arrival $load]
    if {$time ne ""} {
      lappend entries $time
    }
  }
}
if {[llength $entries]} {
  set first [tcl::mathfunc::min {*}$entries]
  set last [tcl::mathfunc::max {*}$entries]
  record partition_pin_min [format %.2f $first]
  record partition_pin_max [format %.2f $last]
  record partition_pin_spread [format %.2f [expr {$last - $first}]]
}
foreach {key times} [list top_mean $top_times partition_mean $partition_times macro_mean $macro_times] {
  if {[llength $times]} {
    set mean($key) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    record $key [format %.2f $mean($key)]
    record ${key}_count [llength $times]
  }
}

# Both levels count their port budgets from their own mean register arrival, so the
# two means must agree within the top's share of the skew budget.
if {![info exists mean(top_mean)] || ![info exists mean(partition_mean)]} {
  lappend failures "no register mean of the top or of the partitions"
} else {
  set offset [expr {$mean(top_mean) - $mean(partition_mean)}]
  record mean_offset [format %.2f $offset]
  if {abs($offset) > $::env(FLAT_MEAN_LIMIT)} {
    lappend failures [format "top register mean %.2f ps from the partitions' mean, over %s ps" $offset $::env(FLAT_MEAN_LIMIT)]
  }
}

# verdict
foreach failure $failures {
  record fail $failure
}
record verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $result
