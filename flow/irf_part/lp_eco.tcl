source $::env(SCRIPTS_DIR)/load.tcl
load_design ../lp/6_final.odb ../lp/6_final.sdc
source $::env(IRF_FLOW)/irf_top/eco_procs.tcl
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set ::eco_nets [dict create]
file mkdir $::env(RESULTS_DIR)
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/eco_*_drc.rpt]

# the routed partition's own extraction, at both corners
eco_read_spef $::env(RESULTS_DIR)/../lp/6_final.spef
report_check_types -max_slew -violators

proc load_slews {net} {
  set slews {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 970 "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend slews [list $iterm [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]]
  }
  return $slews
}

# Loads within the margin of the slew limit at either corner are found on the extracted
# wires. Each such net keeps the loads within half the distance of its farthest load, and
# a new buffer halfway between the driver and the centre of the others takes them over,
# so a lone far load gets a repeater in the middle of its wire. Resizing cannot help: the
# worst driver is already an INVx13, on the read index that reaches 56 gates of the read
# mux.
set slew_limit [expr {320.0 * (1.0 - $::env(IRF_ECO_SLEW_MARGIN) / 100.0)}]
remove_fillers
set before [eco_snapshot]
global_route -start_incremental

set split 0
set left {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set slews [load_slews $net]
  if {![llength $slews]} continue
  set worst [tcl::mathfunc::max {*}[lmap entry $slews {lindex $entry 1}]]
  if {$worst <= $slew_limit} continue

  # a port's net keeps its loads, so that the boundary stays as it is
  if {[llength [$net getBTerms]]} {
    lappend left [$net getName]
    utl::warn FLW 971 [format "eco: %s at %.1f ps not split" [$net getName] $worst]
    continue
  }
  lassign [eco_centre_of [$driver getInst]] driver_x driver_y
  set by_distance {}
  foreach entry $slews {
    lassign [eco_centre_of [[lindex $entry 0] getInst]] x y
    lappend by_distance [list [lindex $entry 0] [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set reach [tcl::mathfunc::max {*}[lmap entry $by_distance {lindex $entry 1}]]
  set moved {}
  foreach entry $by_distance {
    if {2 * [lindex $entry 1] > $reach} {
      lappend moved [lindex $entry 0]
    }
  }

  if {![llength $moved]} {
    lappend left [$net getName]
    utl::warn FLW 971 [format "eco: %s at %.1f ps not split" [$net getName] $worst]
    continue
  }

  # a few loads need only a repeater's drive
  set flavor R
  regexp {_ASAP7_75t_([RL])$} [[[$driver getInst] getMaster] getName] -> flavor
  set size [expr {[llength $moved] > 4 ? "BUFx12f" : "BUFx4f"}]
  set name eco_slew_[incr split]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavor] $name]
  set far [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $far
  }
  lassign [eco_centre [lmap iterm $moved {$iterm getInst}]] x y
  $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 972 [format "eco: %s (%s) on %s, %d of %d loads, worst load slew %.1f ps" $name $size \
    [$net getName] [llength $moved] [llength $slews] $worst]
}
utl::info FLW 973 "eco: $split nets split at [format %.0f $slew_limit] ps"
if {[llength $left]} {
  utl::error FLW 974 "eco: nets over [format %.0f $slew_limit] ps left as they were: $left"
}

if {$split} {
  eco_legalize $before
  eco_route $before slew
}

# new wires are checked for antennas as the route stage does
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_drc.rpt -verbose 1
  incr rounds
}
if {[check_antennas]} {
  utl::error FLW 975 "eco: antenna violations left after $rounds rounds"
}
foreach report [glob -nocomplain $::env(REPORTS_DIR)/eco_*_drc.rpt] {
  set file [open $report]
  set violations [regexp -all {violation type} [read $file]]
  close $file
  if {$violations} {
    utl::error FLW 977 "eco: $violations routing violations in $report"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../lp/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/../lp/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
