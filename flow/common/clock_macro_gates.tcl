# Delay stages that the tree builder put between the clock pin and the register tree's root
# buffer, ahead of the first one, are taken out. They balance the register tree against the
# gates' own shallow tree, which the gates' rebalance replaces, and revision 1.2's tree has
# one.
proc clock_register_root_trim {clock} {
  set block [ord::get_db_block]
  set net [$block findNet ${clock}_regs]
  if {$net eq "NULL"} {
    utl::error FLW 929 "register tree root: no net ${clock}_regs"
  }
  set port_net [[$block findBTerm $clock] getNet]
  set stages {}
  set driver [[$net getFirstOutput] getInst]
  while {1} {
    set input [[$driver findITerm A] getNet]
    if {$input eq $port_net} break
    set driver [[$input getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 928 "register tree root: [$driver getName] is no buffer"
    }
    lappend stages $driver
  }
  foreach stage [lrange $stages 0 end-1] {
    clock_bypass_buffer $stage
  }
  utl::info FLW 927 "register tree root: [llength $stages] delay stages, [expr {max(0, [llength $stages] - 1)}] taken out"
}

# clock gates whose gated net reaches a macro, with any tree buffers below them taken out
# so that each gate drives its macro's clock pins itself, and a master of their own, which
# keeps them out of the register gates' rebalance
proc clock_macro_gates {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 932 "macro clock gates: no master $master_name"
  }
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set nets [list [[$inst findITerm GCLK] getNet]]
    set buffers {}
    set macro 0
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          set macro 1
        } elseif {[string match BUF* [[$load getMaster] getName]]} {
          lappend buffers $load
          lappend nets [[$load findITerm Y] getNet]
        }
      }
    }
    if {!$macro} continue
    foreach buffer [lreverse $buffers] {
      clock_bypass_buffer $buffer
    }
    $inst swapMaster $master
    lappend gates $inst
  }
  utl::info FLW 931 "[llength $gates] macro clock gates"
  return $gates
}

# A macro's clock gate stands beside the macro's clock pins and takes its clock from the
# register tree net that brings the pins nearest to the flops' mean. The candidates are the
# taps within reach whose arrival plus the gate's own stage comes nearest that mean, and
# each is tried and measured, since the wire to the gate adds a delay that the tap's own
# arrival leaves out.
proc clock_macro_gates_balance {gates clock corner reach tries} {
  set_propagated_clock [all_clocks]
  set pins {}
  foreach gate $gates {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
      dict set pins $gate $iterm
    }
    $gate setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $gate setPlacementStatus PLACED
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} {
      $clock_pin connect [nearest_leaf_net $clock_pin]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set values {}
  dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
    lappend values [sta::time_sta_ui [dict get $corners $corner]]
  }
  set mean [clock_mean $values]
  set limit [ord::microns_to_dbu $reach]

  foreach gate $gates {
    set pin [dict get $pins $gate]
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set clock_pin [$gate findITerm CLK]
    set arrival [clock_pin_arrival [sta::find_pin $name] $clock $corner]
    set stage [expr {$arrival - [clock_pin_arrival [sta::find_pin [$gate getName]/CLK] $clock $corner]}]
    set best [$clock_pin getNet]
    set best_miss [expr {abs($arrival - $mean)}]
    if {[dict exists [clock_gated_nets] $best]} {
      set best_miss inf
    }
    utl::info FLW 937 [format "%s at %.1f ps (gate stage %.1f ps) against the flops' mean %.1f ps" $name $arrival $stage $mean]

    lassign [$gate getLocation] x y
    set ranked {}
    foreach tap [clock_taps $clock $corner] {
      lassign $tap net tap_arrival tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$distance > $limit || $net eq $best} continue
      lappend ranked [list [expr {abs($tap_arrival + $stage - $mean) + 0.1 * [ord::dbu_to_microns $distance]}] $net]
    }
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
      set net [lindex $candidate 1]
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set arrival [clock_pin_arrival [sta::find_pin $name] $clock $corner]
      utl::info FLW 937 [format "%s at %.1f ps from [$net getName]" $name $arrival]
      if {abs($arrival - $mean) < $best_miss} {
        set best $net
        set best_miss [expr {abs($arrival - $mean)}]
      }
    }
    $clock_pin disconnect
    $clock_pin connect $best
  }

  clock_prune_unloaded
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set gated [clock_gated_nets]
  foreach gate $gates {
    set net [[$gate findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $gated $net]} {
      utl::error FLW 930 "macro clock gate [$gate getName] has no clock from the register tree"
    }
    set pin [dict get $pins $gate]
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    utl::info FLW 937 [format "%s at %.1f ps from [$net getName], flops' mean %.1f ps" $name [clock_pin_arrival [sta::find_pin $name] $clock $corner] $mean]
  }
}
