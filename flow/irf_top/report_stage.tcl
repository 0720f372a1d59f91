# report of a routed or clocked stage of the top: cells, slack per corner, the clock
# arrivals at the partition pins' leaves and the top's registers, and a picture
source $::env(SCRIPTS_DIR)/load.tcl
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
puts $report "stage $stage"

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

# clock arrivals at the slow corner: the leaf buffers of the partition pins, the top's registers
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_leaf_(north|south)_[0-9]+$} [$inst getName]]} continue
  lappend leaves [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/Y] vertices] 0] rise] core_clk slow]]
}
set values {}
dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
  lappend values [sta::time_sta_ui [dict get $corners slow]]
}
puts $report [format "slow partition pin leaves %.1f .. %.1f ps; top registers %.1f .. %.1f ps, mean %.1f (%d pins)" \
  [tcl::mathfunc::min {*}$leaves] [tcl::mathfunc::max {*}$leaves] \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
  [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [llength $values]]

# worst paths into the log
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
close $report

if {[info exists ::env(IRF_IMAGE)]} {
  save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IRF_IMAGE)
}
