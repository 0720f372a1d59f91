# procedures of the top's ECO sessions

proc eco_read_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  sta::worst_slack_cmd max
}

proc eco_report {label} {
  lassign [clock_register_spread core_clk slow] earliest mean latest count
  utl::info FLW 993 [format "eco %s: setup WNS %.1f ps, hold WNS %.1f ps, top registers %.1f .. %.1f ps, mean %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $earliest $latest $mean]
}

proc eco_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [eco_state $inst]
  }
  return $snapshot
}

# Cells that the edits left as they were are locked while new and resized cells are
# legalized, so that no untouched net loses its routing.
proc eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of nets on a new, moved or resized cell are dropped, and the router connects
# them again.
proc eco_route {before label} {
  set touched $::eco_nets
  set ::eco_nets [dict create]
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_state $inst]} continue
    if {![dict exists $before $name]} {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 992 "eco $label: $added cells added, [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_${label}_drc.rpt -verbose 1
}

# database name of a netlist name: brackets escaped as the flow stores them
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [eco_centre_of $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# width plus height of the box around the cells
proc eco_spread {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [eco_centre_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# registers of the same bus: the name with another bit index
proc eco_siblings {names name} {
  if {![regexp {^(.*)\[[0-9]+\]([^\[\]]*)$} $name -> prefix suffix]} {
    return {}
  }
  set siblings {}
  dict for {other inst} $names {
    if {$other ne $name && [string equal -length [string length $prefix] $prefix $other]
        && [regexp {^\[[0-9]+\](.*)$} [string range $other [string length $prefix] end] -> rest] && $rest eq $suffix} {
      lappend siblings $inst
    }
  }
  return $siblings
}

# register clocked below a clock gate's output that is nearest to a point, through the
# clock buffers
proc eco_nearest_sink {net x y} {
  set best ""
  set distance 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        lassign [eco_centre_of $inst] sx sy
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $d < $distance} {
          set best $inst
          set distance $d
        }
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 976 "eco: no register below [$net getName]"
  }
  return $best
}

# a new scan flop enters the chain just ahead of a flop of its own clock
proc eco_stitch_before {inst next} {
  set scan_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# registers and other old cells that drive a new gate's fan-in, through new gates,
# which are those whose names start with prefix
proc eco_source_registers {inst prefix} {
  set sources {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [eco_driver [$iterm getNet]]
      if {$driver eq "" || [dict exists $seen $driver]} continue
      dict set seen $driver 1
      if {[string match $prefix* [$driver getName]]} {
        lappend pending $driver
      } else {
        lappend sources $driver
      }
    }
  }
  return $sources
}

# location of the old cells or ports that a new gate's output reaches through new gates
proc eco_sink_location {inst prefix} {
  set points {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[dict exists $seen $next]} continue
        dict set seen $next 1
        if {[string match $prefix* [$next getName]]} {
          lappend pending $next
        } else {
          lappend points [eco_centre_of $next]
        }
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 977 "eco: [$inst getName] reaches no register or port"
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Repeaters every pitch along the driver's row, then along the loads' column, when the
# farthest load is more than one and a half pitches away. The last one takes every load.
proc eco_repeat {net pitch master_name prefix} {
  set driver [eco_driver $net]
  if {$driver eq "" || [llength [$net getBTerms]]} {
    return 0
  }
  lassign [eco_centre_of $driver] dx dy
  set loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    lassign [eco_centre_of [$iterm getInst]] lx ly
    set farthest [expr {max($farthest, abs($lx - $dx) + abs($ly - $dy))}]
  }
  if {$farthest <= 1.5 * $pitch} {
    return 0
  }
  lassign [eco_centre [lmap iterm $loads {$iterm getInst}]] tx ty
  set horizontal [expr {abs($tx - $dx)}]
  set length [expr {$horizontal + abs($ty - $dy)}]
  set count [expr {int(ceil(double($length) / $pitch)) - 1}]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set input $net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $length / ($count + 1)}]
    if {$along <= $horizontal} {
      set x [expr {$dx + ($tx > $dx ? $along : -$along)}]
      set y $dy
    } else {
      set x $tx
      set y [expr {$dy + ($ty > $dy ? 1 : -1) * ($along - $horizontal)}]
    }
    set name ${prefix}_[incr ::eco_repeaters]
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return $count
}

# cells with an output pin and no load
proc eco_unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc eco_dead_cells {} {
  set dead [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_unloaded $inst]} {
      dict set dead [$inst getName] 1
    }
  }
  return $dead
}

# Cells that have lost their last load are removed, and then their drivers in turn.
# Cells that had none before the edit are left alone.
proc eco_remove_dead {dead_before} {
  set removed {}
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $dead_before [$inst getName]] || ![eco_unloaded $inst]} continue
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      set found 1
    }
  }
  return $removed
}
