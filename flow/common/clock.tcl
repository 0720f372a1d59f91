# clock tree helpers

# net of the clock buffer nearest to iterm among those that drive register clock pins.
proc nearest_leaf_net {iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } elseif {[[$pin getMTerm] getName] eq "CLK" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$driver eq "" || !$sinks || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $net
      set distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "no leaf clock net for [[$iterm getInst] getName]"
  }
  return $best
}

# latency of a clock pin at one corner, in the session's time unit (midway early and late)
proc clock_pin_arrival {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc clock_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clock arrivals of clock pins (iterms) at one corner, in their order, for the pins
# that the clock reaches
proc clock_arrivals {iterms clock corner} {
  set values {}
  foreach iterm $iterms {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [clock_pin_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  return $values
}

# mean latency of the register clock pins below a net, through buffers
proc clock_sinks_mean {net clock corner} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        lappend sinks $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [clock_mean [clock_arrivals $sinks $clock $corner]]
}

# a buffer taken out of the tree: its loads move to its input net
proc clock_bypass_buffer {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# clock buffers left without a load, and the buffers that fed only them
proc clock_prune_unloaded {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      set loaded [llength [$output getBTerms]]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          set loaded 1
        }
      }
      if {$loaded} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  return $removed
}

# clock nets below a clock gate, through buffers
proc clock_gated_nets {} {
  set gated {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $gated $net]} continue
    dict set gated $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $gated
}

# register tree nets driven by a buffer: {net arrival x y}. A gated net is no tap, since
# a sink moved onto it would be gated too.
proc clock_taps {clock corner} {
  set taps {}
  set gated [clock_gated_nets]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $gated $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set arrival [clock_pin_arrival [sta::find_pin [[$driver getInst] getName]/Y] $clock $corner]
    if {$arrival eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    lappend taps [list $net $arrival $x $y]
  }
  return $taps
}

# the tap within reach (um) whose arrival is nearest to wanted, half a ps per um of distance
proc clock_best_tap {taps x y wanted reach} {
  set limit [ord::microns_to_dbu $reach]
  set best ""
  set cost 0
  foreach tap $taps {
    lassign $tap net arrival tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance > $limit} continue
    set miss [expr {abs($arrival - $wanted) + 0.5 * [ord::dbu_to_microns $distance]}]
    if {$best eq "" || $miss < $cost} {
      set best $net
      set cost $miss
    }
  }
  return $best
}

# each macro gets a clock buffer of its own beside its clock pins, fed from the register
# tree net whose arrival plus the buffer's stage meets the flops' mean. Hung on a leaf net,
# the long wire clocked the pins about 40 ps late, and the macros' input hold paid for that
# in delay cells.
proc clock_macros_balance {iterms clock corner reach buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    utl::error FLW 939 "macro clock: no master $buffer_name"
  }
  set_propagated_clock [all_clocks]

  # one buffer a macro, at the middle of its clock pins
  set macros {}
  foreach iterm $iterms {
    dict lappend macros [$iterm getInst] $iterm
  }
  set buffers {}
  dict for {inst pins} $macros {
    set name "clkbuf_macro_[$inst getName]"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set sx 0
    set sy 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      $iterm connect $net
    }
    set x [expr {$sx / [llength $pins]}]
    set y [expr {$sy / [llength $pins]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [nearest_leaf_net [$buffer findITerm A]]
    lappend buffers $buffer [lindex $pins 0]
  }
  global_connect

  # each round, the stage delay seen on the last tap sets the arrival wanted of the next
  foreach round {1 2 3} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set values {}
    dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
      lappend values [sta::time_sta_ui [dict get $corners $corner]]
    }
    set mean [clock_mean $values]
    set taps [clock_taps $clock $corner]
    set moves {}
    foreach {buffer pin} $buffers {
      set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
      set arrival [clock_pin_arrival [sta::find_pin $name] $clock $corner]
      set stage [expr {$arrival - [clock_pin_arrival [sta::find_pin [$buffer getName]/A] $clock $corner]}]
      lassign [$buffer getLocation] x y
      set own [[$buffer findITerm Y] getNet]
      set choice [clock_best_tap [lsearch -all -inline -not -index 0 $taps $own] $x $y [expr {$mean - $stage}] $reach]
      utl::info FLW 938 [format "round %d: %s at %.1f ps against the flops' mean %.1f ps" $round $name $arrival $mean]
      if {$choice ne ""} {
        lappend moves [$buffer findITerm A] $choice
      }
    }
    foreach {iterm net} $moves {
      $iterm disconnect
      $iterm connect $net
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach {buffer pin} $buffers {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    utl::info FLW 938 [format "%s at %.1f ps from [[[$buffer findITerm A] getNet] getName]" $name [clock_pin_arrival [sta::find_pin $name] $clock $corner]]
  }
}

# the tree builder hangs clock gates on a shallow tree of their own, balanced against their
# gated branch (gate, a root buffer and leaf buffers), so an enable path loses that whole
# branch. Each gate is made stronger and drives its leaf buffers itself, and its clock pin
# moves to the register tree net whose arrival is the flops' mean minus the shorter branch.
proc clock_gates_rebalance {clock gate_pattern master_name corner reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 934 "clock gates: no master $master_name"
  }
  set_propagated_clock [all_clocks]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $gate_pattern [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  # shorter gated branches
  foreach gate $gates {
    $gate swapMaster $master
    set net [[$gate findITerm GCLK] getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend drivers $inst
      }
    }
    if {[llength $drivers] == 1} {
      clock_bypass_buffer [lindex $drivers 0]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # candidate taps: register tree nets and their arrival
  set flops [lindex [::clock_arrival::measure $clock] 1]
  set values {}
  dict for {pin corners} $flops {
    lappend values [sta::time_sta_ui [dict get $corners $corner]]
  }
  set target_flops [clock_mean $values]
  set taps [clock_taps $clock $corner]

  # each gate to the nearest tap, within reach, of the right arrival
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set gate_arrival [clock_pin_arrival [sta::find_pin [$gate getName]/CLK] $clock $corner]
    set branch [expr {[clock_sinks_mean [[$gate findITerm GCLK] getNet] $clock $corner] - $gate_arrival}]
    set wanted [expr {$target_flops - $branch}]
    lassign [$gate getLocation] gx gy
    set best [clock_best_tap $taps $gx $gy $wanted $reach]
    if {$best eq ""} {
      utl::warn FLW 935 "clock gate [$gate getName] has no tap within $reach um"
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
  }
  set removed [clock_prune_unloaded]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set enable_skew {}
  foreach gate $gates {
    set gate_arrival [clock_pin_arrival [sta::find_pin [$gate getName]/CLK] $clock $corner]
    set gated [clock_sinks_mean [[$gate findITerm GCLK] getNet] $clock $corner]
    lappend enable_skew [expr {$gated - $gate_arrival}]
  }
  utl::info FLW 936 [format "clock gates: %d on the register tree, %d buffers freed, gate to flop %.1f .. %.1f ps, flops mean %.1f ps" \
    [llength $gates] $removed [tcl::mathfunc::min {*}$enable_skew] [tcl::mathfunc::max {*}$enable_skew] $target_flops]
}
