source $::env(SCRIPTS_DIR)/load.tcl
source $::env(IRF_FLOW)/common/clock.tcl
set stage $::env(IRF_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(IRF_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(IRF_SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
source /opt/signoff/sdc.tcl

set report [open $::env(IRF_REPORT) w]
set block [ord::get_db_block]
set top [expr {[$block getName] eq "irf_top"}]
puts $report "stage $stage"

if {$top} {
  # cells of the top alone: no partitions, taps, fill or decaps
  set cells 0
  set area 0.0
  set partitions 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr partitions
      continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts $report [format "cells of the top %d, %.0f um2; partitions %d" $cells $area $partitions]
} else {
  # cells by kind; fill, taps and decaps apart
  set kinds {}
  set area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $size}]
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set area [expr {$area + $size}]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {[string match clkload* [$inst getName]] || ($output ne "" && $output ne "NULL" && [$output getSigType] eq "CLOCK" && ![string match ICG* $name])} {
      dict incr kinds "clock buffers"
    } elseif {[string match hold* [$inst getName]]} {
      dict incr kinds "hold buffers"
    } elseif {[string match SDFH* $name]} {
      dict incr kinds "scan flops"
    } else {
      dict incr kinds "other logic"
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set total [tcl::mathop::+ {*}[dict values $kinds]]
  puts $report [format "cells %d (%s), %.0f um2; taps %.0f um2; macros %.0f um2" $total \
    [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "] $area $tap_area $macro_area]
  puts $report [format "utilization %.1f%% of %.0f um2" [expr {100 * ($area + $tap_area + $macro_area) / $core_area}] $core_area]
}

# slack per corner (flow constraints: scan_en free)
foreach corner {slow fast} {
  set line "$corner:"
  foreach side {max min} label {setup hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    append line [format " %s WNS %.1f ps TNS %.1f ps;" $label $worst $tns]
  }
  puts $report $line
}

# clock arrivals of the registers at the slow corner
set values {}
dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
  lappend values [sta::time_sta_ui [dict get $corners slow]]
}
if {$top} {
  # and of the leaf buffers of the partition pins
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_leaf_(north|south)_[0-9]+$} [$inst getName]]} continue
    lappend leaves [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/Y] vertices] 0] rise] core_clk slow]]
  }
  puts $report [format "slow partition pin leaves %.1f .. %.1f ps; top registers %.1f .. %.1f ps, mean %.1f (%d pins)" \
    [tcl::mathfunc::min {*}$leaves] [tcl::mathfunc::max {*}$leaves] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [clock_mean $values] [llength $values]]

  # worst paths into the log
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
} else {
  # and of the macro clock pins and the clock gates
  puts $report [format "slow flop latency %.1f .. %.1f ps, mean %.1f, skew %.1f ps (%d pins)" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [clock_mean $values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values]]
  set macros {}
  set gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach pin {rclk wclk} {
        lappend macros [clock_pin_arrival [sta::find_pin [$inst getName]/$pin] core_clk slow]
      }
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates [clock_pin_arrival [sta::find_pin [$inst getName]/CLK] core_clk slow]
    }
  }
  puts $report [format "slow macro clock pins %s ps" [join [lmap value $macros {format %.1f $value}] " "]]
  puts $report [format "slow clock gate pins %.1f .. %.1f ps, mean %.1f" [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates] [clock_mean $gates]]
}
close $report

# routing tree floor before the router starts
if {[info exists ::env(IRF_FLOOR)] && $::env(IRF_FLOOR) ne ""} {
  lassign $::env(IRF_FLOOR) setup_floor hold_floor
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    if {$setup < $setup_floor || $hold < $hold_floor} {
      utl::error FLW 937 [format "%s: setup %.1f ps or hold %.1f ps below the floor %s %s, so routing would not converge" $corner $setup $hold $setup_floor $hold_floor]
    }
  }
}

# picture without the supply nets
if {[info exists ::env(IRF_IMAGE)]} {
  save_image -width [expr {$top ? 1000 : 800}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IRF_IMAGE)
}
