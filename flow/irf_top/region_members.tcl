# Repair buffers join no group, and the legalizer keeps cells outside a group out of its
# region. Each one that repair left inside a region joins that region's group, so it stays
# beside the logic it serves. One left over a partition, where long-wire repair puts them,
# or in the rowless strips along a region (die edge, partition halo), joins the nearest
# region, since the legalizer's search from there does not reach the channels.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
proc box_distance {box x y} {
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  return [expr {$dx + $dy}]
}
set joined [dict create]
set moved [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set over 0
  foreach partition $partitions {
    if {[box_distance $partition $x $y] == 0} {
      set over 1
    }
  }
  set nearest ""
  set distance inf
  foreach region [$block getRegions] {
    foreach area [$region getBoundaries] {
      set here [box_distance $area $x $y]
      if {$here < $distance} {
        set distance $here
        set nearest $region
      }
    }
  }
  if {$distance == 0} {
    dict incr joined [$nearest getName]
  } elseif {$over || $distance <= [ord::microns_to_dbu 2.16]} {
    dict incr moved [$nearest getName]
  } else {
    continue
  }
  [lindex [$nearest getGroups] 0] addInst $inst
}
utl::info FLW 972 "region members added: inside $joined, from over a partition $moved"
