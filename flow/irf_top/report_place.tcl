source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(IRF_REPORT) w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $report [format "die %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# cells of the top alone: no partitions, taps or fill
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
puts $report [format "placed cells of the top %d, %.0f um2; partitions %d" $cells $area $partitions]

# region members, and those outside their region
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set outside 0
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    set inside 0
    foreach area [$region getBoundaries] {
      if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      incr outside
    }
  }
  set area [lindex [$region getBoundaries] 0]
  puts $report [format "region %s %.2f %.2f %.2f %.2f: %d cells, %d outside" [$region getName] \
    [ord::dbu_to_microns [$area xMin]] [ord::dbu_to_microns [$area yMin]] [ord::dbu_to_microns [$area xMax]] [ord::dbu_to_microns [$area yMax]] \
    [llength [$group getInsts]] $outside]
}

# setup, worst over the corners, which is the slow one
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable total { report_tns -digits 1 }
puts $report "setup: [string trim $setup], [string trim $total]"

# worst paths: end points, logic levels and wire length between the cells' centres
proc pin_centre {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan_en is free here and held constant at sign-off, so its paths are listed apart
proc report_paths {report title arguments} {
  puts $report $title
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack {*}$arguments] {
    set pins [lmap point [get_property $path_end points] {get_property $point pin}]
    set levels 0
    set wire 0
    set previous ""
    foreach pin $pins {
      set here [pin_centre $pin]
      if {$previous ne ""} {
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      }
      set previous $here
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        incr levels
      }
    }
    set start [get_property $path_end startpoint]
    if {![$start is_top_level_port]} {
      incr levels -1
    }
    puts $report [format "  %7.1f ps  %-48s -> %-52s levels %2d  wire %4.0f um" [expr {[$path_end slack] * 1e12}] \
      [get_full_name $start] [get_full_name [$path_end pin]] $levels [ord::dbu_to_microns $wire]]
  }
}
set functional [concat [all_registers -clock_pins] [lsearch -all -inline -not -exact [all_inputs] [get_ports scan_en]]]
report_paths $report "worst functional paths at the slow corner:" [list -from $functional -group_path_count 8 -endpoint_path_count 1]
report_paths $report "worst scan_en paths at the slow corner:" [list -from [get_ports scan_en] -group_path_count 4 -endpoint_path_count 1]
close $report

# full reports into the log
report_checks -path_delay max -from $functional -group_path_count 3 -fields {fanout cap slew} -digits 1

# shapes for the picture: partitions, regions, and cells by group
if {[info exists ::env(IRF_SHAPES)]} {
  set shapes [open $::env(IRF_SHAPES) w]
  puts $shapes "die 0 0 [$die xMax] [$die yMax]"
  foreach region [$block getRegions] {
    foreach area [$region getBoundaries] {
      puts $shapes "region_[$region getName] [$area xMin] [$area yMin] [$area xMax] [$area yMax]"
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set kind partition
    } elseif {[string match TAPCELL* [$master getName]]} {
      continue
    } elseif {[$inst getGroup] ne "NULL"} {
      set kind cell_[[$inst getGroup] getName]
    } else {
      set kind cell_other
    }
    puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $shapes
}
