source $::env(IRF_FLOW)/irf_top/geometry.tcl

set geometry [floorplan_geometry]
set block [ord::get_db_block]

# partitions: the north row R0, the south row MX, so every pin edge faces the spine
foreach inst [partition_instances] {
  regexp {\[(\d+)} [$inst getName] -> thread
  set x [column_x $geometry [thread_column $geometry $thread]]
  if {$thread < 4} {
    set y [dict get $geometry north_row]
    set orientation R0
  } else {
    set y [dict get $geometry south_row]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  utl::info FLW 965 [format "partitions: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Regions for the units whose place the data flow fixes. Members must stay inside, other
# cells (repair buffers, clock tree) may enter.
proc unit_region {name units box} {
  set block [ord::get_db_block]
  lassign [unit_cells $units] cells area
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set capacity [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  utl::info FLW 967 [format "regions: %s %s, %d cells, %.0f um2 in %.0f um2 (%.0f%%)" \
    $name $box [llength $cells] $area $capacity [expr {100.0 * $area / $capacity}]]
}

set halo [dict get $geometry halo]
set die_width [dict get $geometry die_width]
set die_height [dict get $geometry die_height]
set spine_low [expr {[dict get $geometry spine_low] + $halo}]
set spine_high [expr {[dict get $geometry north_row] - $halo}]
set spine_rows [expr {$spine_high - $spine_low}]
set utilization [expr {$::env(IRF_STRIP_UTILIZATION) / 100.0}]

# North strip: write-back capture and history, bypass, the issue pipeline's stages 2 to 4
# that feed the bypass compare, and the operand register under their pins. It comes
# first, so that its patterns take those cells out of their units.
unit_region north $::env(IRF_NORTH_UNITS) [list 0 [expr {[dict get $geometry north_strip] + $halo}] $die_width $die_height]

# The issue unit's cells that only north members drive (the inverters behind the stage
# registers' QN) join the north strip too, or those wires run to the east region and back.
proc join_driven_cells {group unit} {
  set block [ord::get_db_block]
  set joined 0
  set added 1
  while {$added} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![string match "$unit/*" [$inst getName]]} continue
      set inputs 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        incr inputs
        set driven 0
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal] && [[$other getInst] getGroup] eq $group} {
            set driven 1
          }
        }
        if {!$driven} {
          set inside 0
        }
      }
      if {$inputs && $inside} {
        $group addInst $inst
        incr added
      }
    }
    incr joined $added
  }
  utl::info FLW 957 "regions: $joined cells of $unit follow their drivers into [$group getName]"
}
join_driven_cells [$block findGroup north] u_issue

# south-western slot beside the west pins: window-state unit, trap register, register port
# and the cfg reset synchronizers, up to the halo of the first southern partition
set slot_east [expr {[column_x $geometry [dict get $geometry free_slots]] - $halo}]
unit_region west $::env(IRF_WEST_UNITS) [list 0 0 $slot_east $spine_low]

# east end of the spine: issue register, acceptance and thread decode
lassign [unit_cells $::env(IRF_EAST_UNITS)] cells area
set east_width [grid_up [expr {max(4.32, $area * $::env(IRF_GROWTH) / $utilization / $spine_rows)}] 0.432]
unit_region east $::env(IRF_EAST_UNITS) [list [expr {$die_width - $east_width}] $spine_low $die_width $spine_high]

# the rest of the spine: thread-select crossbar with its register, and the core reset synchronizer
unit_region spine $::env(IRF_SPINE_UNITS) [list 0 $spine_low [expr {$die_width - $east_width}] $spine_high]
