source /opt/signoff/sdc.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set die [$block getDieArea]
# ORFS sources this file inside a procedure, so the buffer master is shared as a global
set ::irf_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_step 60.0

# The regions only guided global placement. The legalizer keeps cells outside a group out
# of its region, so the tree's buffers could not enter the spine or the strips.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

proc um_to_dbu {value} {
  return [ord::microns_to_dbu $value]
}

# a clock buffer at x y (um) on input_net, returning its new output net
proc clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set clock_master $::irf_clock_master
  set inst [odb::dbInst_create $block $clock_master $name]
  $inst setLocation [um_to_dbu [expr {$x - 0.5 * [ord::dbu_to_microns [$clock_master getWidth]]}]] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Clock gates at the leaves, a copy for each group of their registers. The copies are
# made first, so that each one goes to the tap of its own place.
source $::env(IRF_FLOW)/common/clock.tcl
source $::env(IRF_FLOW)/irf_top/clock_leaves.tcl
set gate_master [[ord::get_db] findMaster $::env(IRF_LEAF_GATE)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  incr copies [clock_split_gate $gate $::env(IRF_CLUSTER_DIAMETER) $::env(IRF_LEAF_SIZE)]
}

# partition clock pins by column, and the spine between the rows
set clock_net [[$block findBTerm core_clk] getNet]
set partitions {}
set spine_low 0
set spine_high [$die yMax]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
  lappend partitions [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm [$inst getOrient]]
}
set spine_low [ord::dbu_to_microns $spine_low]
set spine_high [ord::dbu_to_microns $spine_high]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set columns [lsort -real -unique [lmap item $partitions {lindex $item 0}]]
if {[llength $columns] != 4} {
  utl::error FLW 980 "clock tree: partition clock pins in [llength $columns] columns, expected 4"
}
set centre [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]

# trunk: root at the pin, then every trunk_step um along the west edge and the spine
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [$pin_box xMin]]
set trunk_x [expr {$pin_x + 1.0}]
set sinks [$clock_net getITerms]
set root [clock_buffer clock_root $trunk_x 0.54 $clock_net]
set length [expr {$spine_middle + ($centre - $trunk_x)}]
set stages [expr {int(ceil($length / $trunk_step))}]
set net $root
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {$length * $stage / $stages}]
  if {$along <= $spine_middle} {
    set x $trunk_x
    set y $along
  } else {
    set x [expr {$trunk_x + $along - $spine_middle}]
    set y $spine_middle
  }
  set net [clock_buffer clock_trunk_$stage $x $y $net]
}

# H-tree: halves, then columns
set west_half [clock_buffer clock_half_west [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] $spine_middle $net]
set east_half [clock_buffer clock_half_east [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}] $spine_middle $net]
set column_nets {}
foreach column {0 1 2 3} {
  set half [expr {$column < 2 ? $west_half : $east_half}]
  lappend column_nets [clock_buffer clock_column_$column [lindex $columns $column] $spine_middle $half]
}

# The partitions leave the north risers no layer below M7, and the router takes them up
# the channels. One riser of about 190 um reached its tap 150 ps after the spine (r15).
# Each half of the H-tree stands at the channel between its two north partitions, so its
# two risers start there, a stage earlier than the columns, and go up that channel with
# a repeater halfway.
set north_boxes {}
foreach item $partitions {
  lassign $item px py iterm orient
  if {$orient eq "MX"} continue
  set box [[$iterm getInst] getBBox]
  lappend north_boxes [lmap edge [list [$box xMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}]
}
if {[llength $north_boxes] != 4} {
  utl::error FLW 979 "clock tree: [llength $north_boxes] north partitions, expected 4"
}
lassign [lsort -real -index 0 $north_boxes] box0 box1 box2 box3
set channels [list [expr {([lindex $box0 1] + [lindex $box1 0]) / 2}] [expr {([lindex $box2 1] + [lindex $box3 0]) / 2}]]
set channel_y [expr {($spine_high + [lindex $box0 2]) / 2}]

# leaves at the partition clock pins, and taps for the top's registers beside them
set taps {}
set north_taps {}
set spine_taps {}
foreach column {0 1 2 3} {
  set x [lindex $columns $column]
  set column_net [lindex $column_nets $column]
  foreach item $partitions {
    lassign $item px py iterm orient
    if {$px != $x} continue
    set side [expr {$orient eq "MX" ? "south" : "north"}]
    set leaf_y [expr {$orient eq "MX" ? $spine_low + 1.62 : $spine_high - 1.62}]
    set leaf [clock_buffer clock_leaf_${side}_$column $x $leaf_y $column_net]
    move_sink $iterm $leaf
  }
  lappend spine_taps [clock_buffer clock_spine_$column [expr {$x + 3.0}] $spine_middle $column_net]
  # The riser gets a driver of its own: on the column net it grew by 27 to 62 ps from
  # placement estimates to routing (r11).
  set half [expr {$column / 2}]
  set channel [lindex $channels $half]
  set offset [expr {$column % 2 ? 1.0 : -1.0}]
  set riser [clock_buffer clock_riser_$column $channel [expr {$spine_middle + $offset}] [lindex [list $west_half $east_half] $half]]
  set riser [clock_buffer clock_channel_$column $channel [expr {$channel_y + 2.0 * $offset}] $riser]
  lappend north_taps [clock_buffer clock_north_$column $x [expr {[ord::dbu_to_microns [$die yMax]] - 2.7}] $riser]
}
set slot_tap [clock_buffer clock_slot [lindex $columns 0] [expr {$spine_low - 1.62}] [lindex $column_nets 0]]

# the top's registers and clock gates to the tap of their place
set north_low [expr {$spine_high + 0.5 * ($spine_high - $spine_low)}]
set slot_east [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set nearest 0
  foreach column {1 2 3} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
      set nearest $column
    }
  }
  if {$y > $north_low} {
    move_sink $iterm [lindex $north_taps $nearest]
  } elseif {$y < $spine_low && $x < $slot_east} {
    move_sink $iterm $slot_tap
  } else {
    move_sink $iterm [lindex $spine_taps $nearest]
  }
}

# The tree builder buffers the taps and cfg_clk down to the gates and registers. The
# gates drive their registers without a tree.
set built [concat $north_taps $spine_taps [list $slot_tap [[$block findBTerm cfg_clk] getNet]]]
set names [lmap net $built {$net getName}]
# The north strip's registers stand in a line 400 um long, and clusters of the default
# diameter left 164 ps of clock slew at TT against 60 ps on their leaf wires (r10).
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_max_diameter $::env(IRF_CLUSTER_DIAMETER) \
  -sink_clustering_size $::env(IRF_LEAF_SIZE) -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $names]]
utl::info FLW 981 [format "clock tree: trunk of %d buffers over %.0f um, H-tree to %d partition pins, %d gates with %d leaf copies, %d nets for the tree builder" \
  [expr {$stages + 1}] $length [llength $partitions] [llength $gates] $copies [llength $names]]
