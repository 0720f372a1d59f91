source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(IRF_REPORT) w]
set block [ord::get_db_block]

# utilization: cells, taps and macros over the core
set cells 0
set area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $size}]
  } else {
    incr cells
    set area [expr {$area + $size}]
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2)" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts $report [format "placed cells %d, %.0f um2; taps %.0f um2; macros %.0f um2" $cells $area $tap_area $macro_area]
puts $report [format "utilization %.1f%%" [expr {100 * ($area + $tap_area + $macro_area) / $core_area}]]

# timing; setup binds at the slow corner, hold at the fast one
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable total { report_tns -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
puts $report "setup: [string trim $setup], [string trim $total]"
puts $report "hold before the tree: [string trim $hold]"

# scan_en is held constant at sign-off, so the functional paths are shown apart from it
set functional_inputs [get_ports {rst_n rd_* wb0_* wb1_* swp_*}]
foreach {label from} [list "register to register" [all_registers -clock_pins] "inputs other than scan" $functional_inputs] {
  set path [lindex [find_timing_paths -from $from -path_delay max] 0]
  puts $report [format "worst setup slack, %s: %.1f ps" $label [sta::time_sta_ui [$path slack]]]
}
close $report
report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1

# full reports into the log
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1

# distance of the port registers from the pin edge
proc mean_height {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [ord::dbu_to_microns [lindex [$inst getLocation] 1]]}]
  }
  return [expr {[llength $insts] ? $sum / [llength $insts] : -1}]
}
set output_registers {}
# driver of a net, looking through buffers
proc source_register {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}
foreach bterm [$block getBTerms] {
  if {[string match rd_data_* [$bterm getName]]} {
    lappend output_registers [source_register [$bterm getNet]]
  }
}
set read_registers {}
foreach bterm [$block getBTerms] {
  if {![string match rd_idx_* [$bterm getName]] && [$bterm getName] ne "rd_valid"} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend read_registers $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}
set report [open $::env(IRF_REPORT) a]
puts $report [format "output registers: %d, mean height %.1f um" [llength $output_registers] [mean_height $output_registers]]
puts $report [format "read registers: %d, mean height %.1f um" [llength $read_registers] [mean_height $read_registers]]
close $report

# picture
if {[info exists ::env(IRF_IMAGE)]} {
  save_image -width 720 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IRF_IMAGE)
}
