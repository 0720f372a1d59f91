source $::env(IRF_FLOW)/irf_top/eco_busy_load.tcl
set results $::env(RESULTS_DIR)

# registers and tied outputs of the released database
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] $inst
}
set channel [open $results/released_registers.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    puts $channel [string map {\\ {}} [$inst getName]]
  }
}
close $channel
set channel [open $results/released_constants.txt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      puts $channel [string map {\\ {}} [$bterm getName]]
    }
  }
}
close $channel

# cones of the patched netlist that the database lacks
exec python3 $::env(IRF_FLOW)/irf_top/eco_cones.py $::env(IRF_ECO_NETLIST) \
  $results/released_registers.txt $results/released_constants.txt $results/cones.tcl
source $results/cones.tcl

set dead_before [eco_dead_cells]
remove_fillers
set before [eco_snapshot]
global_route -start_incremental

# Buffers of the synthesized netlist are dropped, as the flow drops them at the
# floorplan: their output net joins their input net.
set ::alias [dict create]
set gates {}
foreach entry $cone_cells {
  lassign $entry name master pins
  if {[string match BUF* $master]} {
    dict set ::alias [dict get $pins Y] [dict get $pins A]
  } else {
    lappend gates $entry
  }
}
proc resolve {net} {
  while {[dict exists $::alias $net]} {
    set net [dict get $::alias $net]
  }
  return $net
}

# nets of the leaves: register outputs and clock gates by name, and input ports
# behind their input buffer
set ::nets [dict create]
foreach entry $cone_leaves {
  lassign $entry id kind reference pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $reference] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    dict set ::nets $id $net
  } elseif {[dict exists $names $reference]} {
    dict set ::nets $id [[[dict get $names $reference] findITerm $pin] getNet]
  }
}
foreach entry $cone_outputs {
  lassign $entry port id
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      utl::info FLW 971 "eco: $port loses its tie [[$iterm getInst] getName]"
      $iterm disconnect
    }
  }
  dict set ::nets $id $net
}
proc eco_net {id} {
  set id [resolve $id]
  if {![dict exists $::nets $id]} {
    dict set ::nets $id [odb::dbNet_create [ord::get_db_block] busy_$id]
  }
  return [dict get $::nets $id]
}

# new registers as scan flops, on the clock net of their nearest sibling
set added {}
foreach entry $cone_registers {
  lassign $entry name master pins
  set scan_master [string map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx1 DFFHQNx3 SDFHx1} $master]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] [eco_db_name $name]]
  lappend added $inst
  set siblings [eco_siblings $names $name]
  if {![llength $siblings]} {
    utl::error FLW 970 "eco: no released sibling of $name"
  }
  lassign [eco_centre $siblings] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set gate_net [dict get $::nets [dict get $pins CLK]]
  set nearest [eco_nearest_sink $gate_net $x $y]
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm D] connect [eco_net [dict get $pins D]]
  [$inst findITerm QN] connect [eco_net [dict get $pins QN]]
  eco_stitch_before $inst $nearest
  dict set names $name $inst
  utl::info FLW 972 "eco: register [$inst getName] ($scan_master) at the centre of [llength $siblings] siblings, clocked and stitched before [$nearest getName]"
}

# cone gates; an output that nothing reads stays open
set uses [dict create]
foreach entry [concat $gates $cone_registers] {
  foreach id [dict values [lindex $entry 2]] {
    dict incr uses [resolve $id]
  }
}
set cells [dict create]
foreach entry $gates {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_db_name busy_[string map {/ _} $name]]]
  lappend added $inst
  dict set cells $name $inst
  dict for {pin id} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal] && [dict get $uses [resolve $id]] == 1 && ![dict exists $::nets [resolve $id]]} continue
    $iterm connect [eco_net $id]
  }
}
utl::info FLW 973 "eco: [llength $cone_registers] registers and [llength $gates] gates added, [dict size $::alias] buffers of the netlist dropped"

# Placement. A gate whose fan-in comes from one cluster of registers stands at that
# cluster: the OR of each thread's stall counter sits beside the counter, at the east
# end of the spine. Every other gate stands at the register or port that its output
# reaches: the thread select and the STATE decode sit beside the read-hold registers
# in the south-west slot, so the seven busy bits are the nets that cross the top.
foreach entry $gates {
  set inst [dict get $cells [lindex $entry 0]]
  set sources [eco_source_registers $inst busy_]
  if {[llength $sources] && [eco_spread $sources] <= [ord::microns_to_dbu 20]} {
    lassign [eco_centre $sources] x y
  } else {
    lassign [eco_sink_location $inst busy_] x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Nets longer than the repeater pitch get repeaters along the spine: along the
# driver's row first, since the spine runs east to west, then to the loads.
set pitch [ord::microns_to_dbu 60]
set repeaters 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    incr repeaters [eco_repeat [$iterm getNet] $pitch BUFx4f_ASAP7_75t_R busy_repeater]
  }
}
utl::info FLW 974 "eco: $repeaters repeaters on the long nets"

# gates that the change leaves without a load
set removed [eco_remove_dead $dead_before]
utl::info FLW 975 "eco: [llength $removed] dead cells removed: [join $removed { }]"

eco_legalize $before
eco_route $before busy
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $results/7_1_edit.odb
