# The chains are stitched here, ahead of port buffering, so that the top's scan ports get
# their buffers with the others. They are ordered again after global placement.
source $::env(IRF_FLOW)/irf_top/scan_stitch.tcl

# port buffers
set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports

# Every region blocks all but its own cells in global placement, so a buffer joins the
# group of the region at its pin's edge.
set die [$block getDieArea]
set edge_groups {north north west west east east}
set counts [dict create north 0 west 0 east 0 south 0]
set south {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set bterm NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      set bterm [lindex [$net getBTerms] 0]
    }
  }
  if {$bterm eq "NULL"} {
    utl::error FLW 970 "port buffers: [$inst getName] drives no port"
  }
  set box [$bterm getBBox]
  set distances [list \
    [list west [expr {[$box xMin] - [$die xMin]}]] \
    [list east [expr {[$die xMax] - [$box xMax]}]] \
    [list south [expr {[$box yMin] - [$die yMin]}]] \
    [list north [expr {[$die yMax] - [$box yMax]}]]]
  set edge [lindex [lsort -integer -index 1 $distances] 0 0]
  dict incr counts $edge
  if {[dict exists $edge_groups $edge]} {
    [$block findGroup [dict get $edge_groups $edge]] addInst $inst
  } else {
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }
}
utl::info FLW 971 "port buffers by edge: $counts"

# The south strip has no region. Its buffers stand under their pins, spread over the rows
# below the partitions, and are held there through global placement: a handful of free
# cells among the fences made the placer diverge.
set floor [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set floor [expr {min($floor, [[$inst getBBox] yMin])}]
  }
}
set rows {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y + [[$row getSite] getHeight] <= $floor} {
    lappend rows [list $y $row]
  }
}
set rows [lsort -integer -index 0 $rows]
if {[llength $rows] == 0} {
  utl::error FLW 973 "port buffers: no row below the partitions"
}
set index 0
foreach item [lsort -integer -index 0 $south] {
  lassign $item x inst
  lassign [lindex $rows [expr {$index % [llength $rows]}]] y row
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set left [expr {$origin + $site * round(($x - [[$inst getMaster] getWidth] / 2 - $origin) / double($site))}]
  $inst setLocation $left $y
  $inst setOrient [$row getOrient]
  $inst setPlacementStatus FIRM
  incr index
}

# The few other free cells (reset inverters) join the group of their driver.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
  set group NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set group [[$other getInst] getGroup]
      }
    }
  }
  if {$group eq "NULL"} {
    utl::error FLW 974 "port buffers: the driver of [$inst getName] has no group"
  }
  $group addInst $inst
  utl::info FLW 975 "[$inst getName] joins [$group getName]"
}

# The port nets are held until global placement ends, or the flow's own remove_buffers
# takes the buffers out again. Holding the buffers themselves stops the placer's repair
# of their other nets.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  [$bterm getNet] setDoNotTouch 1
}
