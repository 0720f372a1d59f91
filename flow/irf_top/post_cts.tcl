source $::env(IRF_FLOW)/common/clock.tcl

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(IRF_SDC)
estimate_parasitics -placement

# Insertion at the leaf buffers of the partition clock pins, 1.6 um from each pin, against
# the top's registers, slow corner. The timer keeps no clock arrival on a block's pin.
set block [ord::get_db_block]
sta::worst_slack_cmd max
set arrivals {}
foreach inst [$block getInsts] {
  if {![string match clock_leaf_* [$inst getName]]} continue
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/Y] vertices] 0] rise]
  set arrival [sta::time_sta_ui [dict get $times core_clk slow]]
  lappend arrivals $arrival
  utl::info FLW 982 [format "clock tree: %s at %.1f ps" [$inst getName] $arrival]
}
set registers [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]]
utl::info FLW 983 [format "clock tree: partition pins %.1f .. %.1f ps (skew %.1f ps), top registers' mean %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $registers]
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# A gated branch adds the gate and a tree of its own below the tap that feeds the plain
# registers, so each gate is made stronger and moves up the tree to the net whose
# arrival leaves its registers at the plain registers' mean.
# The helper takes gates by master, so the register port's cfg_clk gates become ICGx2
# first and stay where they are.
# mean latency of the register clock pins below a net, through buffers and clock gates,
# or empty without one
proc clock_registers_mean {net clock corner} {
  set values {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set arrival [clock_pin_arrival [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] $clock $corner]
        if {$arrival ne ""} {
          lappend values $arrival
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [clock_mean $values]
}

# Gates with no core_clk register below them (the register port's) are left out as well.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0] rise]
  if {![dict exists $times core_clk] || [clock_registers_mean [[$inst findITerm GCLK] getNet] core_clk slow] eq ""} {
    utl::info FLW 988 "clock balance: [$inst getName] stays out of the gate balance"
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
  }
}
clock_gates_rebalance core_clk ICGx1* ICGx4_ASAP7_75t_L slow 120.0
report_clock_skew

# The tree builder buffers each tap of the top's registers on its own, so a small tap
# arrives up to 100 ps before a large one, and all of them before the partitions'
# registers. Each tap gets delay buffers in front until the registers below it, gated
# ones included, reach the partition pins' mean plus the latest clock tree path in the
# partition's slow view.
set library [read [set channel [open $::env(IRF_PART_SLOW_LIB)]]]
close $channel
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $library -> inside]} {
  utl::error FLW 985 "clock balance: no max_clock_tree_path in $::env(IRF_PART_SLOW_LIB)"
}
set target [expr {[clock_mean $arrivals] + $inside}]
set tap_master [[ord::get_db] findMaster $::env(IRF_TAP_BUFFER)]
utl::info FLW 987 "clock balance: [clock_prune_unloaded] tap buffers without registers removed"
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_(spine|north)_[0-9]+$|^clock_slot$} [$inst getName]]} continue
  if {[llength [[[$inst findITerm Y] getNet] getITerms]] > 1} {
    lappend taps $inst
  }
}
foreach round {1 2 3 4 5 6 7 8 9 10} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set added 0
  foreach tap $taps {
    set mean [clock_registers_mean [[$tap findITerm Y] getNet] core_clk slow]
    if {$mean eq "" || $target - $mean < 8.0} continue
    set input [$tap findITerm A]
    set net [$input getNet]
    set name "[$tap getName]_delay_$round"
    set delay [odb::dbInst_create $block $tap_master $name]
    set delayed [odb::dbNet_create $block "${name}_clock"]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    $input disconnect
    $input connect $delayed
    lassign [$tap getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    incr added
  }
  if {!$added} break
}
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach tap $taps {
  utl::info FLW 986 [format "clock balance: %s registers at %.1f ps against %.1f ps" [$tap getName] \
    [clock_registers_mean [[$tap findITerm Y] getNet] core_clk slow] $target]
}


# Port budgets count from the mean register arrival, and sign-off holds the registers at
# the ports within 62.5 ps of it. The trap request registers hang among the plain
# registers of the slot tap, whose gated registers pull the tap's mean up, and read
# 94 ps early (r10). Port registers more than 20 ps early get delay buffers on their
# clock pins, a group for each leaf net, until they are within 20 ps.
proc port_register {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    return $inst
  }
  return ""
}
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          set register [port_register $iterm]
          if {$register ne ""} {
            if {[[$iterm getMTerm] getName] in {D QN Q}} {
              dict set found $register 1
            }
            continue
          }
          if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}
set port_flops [port_registers]
foreach round {1 2 3 4 5 6} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]
  set mean [sta::time_sta_ui $mean]
  set early {}
  foreach inst $port_flops {
    set clock_pin [$inst findITerm CLK]
    set arrival [clock_pin_arrival [sta::find_pin [$inst getName]/CLK] core_clk slow]
    if {$arrival eq "" || $arrival > $mean - 20.0} continue
    dict lappend early [$clock_pin getNet] $clock_pin
  }
  if {![dict size $early]} break
  dict for {net pins} $early {
    set name "port_delay_${round}_[llength [$block getInsts]]"
    set buffer [odb::dbInst_create $block $tap_master $name]
    set delayed [odb::dbNet_create $block "${name}_clock"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    lassign [[lindex $pins 0] getAvgXY] found x y
    foreach pin $pins {
      $pin disconnect
      $pin connect $delayed
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 991 [format "port registers: round %d, %d leaf groups delayed against the mean %.1f ps" $round [dict size $early] $mean]
}
global_connect
detailed_placement
estimate_parasitics -placement

# setup and hold repair on the propagated tree
set before [llength [$block getInsts]]
repair_timing_helper
utl::info FLW 984 "timing repair added [expr {[llength [$block getInsts]] - $before}] cells"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
