# leaf drivers of the top's registers

proc clock_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
                && ![string match ICG* [$master getName]]}]
}

proc clock_driver_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

# gates and buffers whose output drives register clock pins
proc clock_leaf_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ICG* $name] && ![string match BUF* $name]} continue
    set net [[clock_driver_output $inst] getNet]
    if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && ![string match ICG* $name])} continue
    foreach iterm [$net getITerms] {
      if {[clock_is_register $iterm]} {
        lappend drivers $inst
        break
      }
    }
  }
  return $drivers
}

proc clock_leaf_registers {driver} {
  set registers {}
  foreach iterm [[[clock_driver_output $driver] getNet] getITerms] {
    if {[clock_is_register $iterm]} {
      lappend registers $iterm
    }
  }
  return $registers
}

# mean clock arrival of a leaf driver's registers, or empty off the clock
proc clock_leaf_mean {driver clock corner} {
  set values [clock_arrivals [clock_leaf_registers $driver] $clock $corner]
  if {![llength $values]} {
    return ""
  }
  return [clock_mean $values]
}

# Sinks in groups that fit a square of the given side and size, taken in order of x
# then y. The history's registers stand in one line along the north strip.
proc clock_groups {iterms side size} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
  }
  set groups {}
  set group {}
  foreach point [lsort -real -index 0 $points] {
    lassign $point x y
    if {[llength $group]} {
      set xs [concat [lmap item $group {lindex $item 0}] $x]
      set ys [concat [lmap item $group {lindex $item 1}] $y]
      if {[llength $group] >= $size
          || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $side
          || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $side} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $point
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

proc clock_group_centre {group} {
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  return [list [clock_mean $xs] [clock_mean $ys]]
}

proc clock_place_at {inst x y} {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  $inst setLocation [ord::microns_to_dbu [expr {$x - 0.5 * $width}]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# A gate whose registers do not fit one leaf group is copied, one gate a group with the
# same enable and test enable. Returns the number of copies.
proc clock_split_gate {gate side size} {
  set block [ord::get_db_block]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  set groups [clock_groups [clock_leaf_registers $gate] $side $size]
  set copies 0
  foreach group [lrange $groups 1 end] {
    set name "[$gate getName]_leaf_[incr copies]"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    clock_place_at $copy {*}[clock_group_centre $group]
  }
  clock_place_at $gate {*}[clock_group_centre [lindex $groups 0]]
  return $copies
}

# Registers that hang straight on a tree net get a leaf buffer a group, so that they
# see the same stages as gated registers, which hang on a gate.
proc clock_leaf_buffers {net master side size prefix} {
  set block [ord::get_db_block]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[clock_is_register $iterm]} {
      lappend registers $iterm
    }
  }
  set added 0
  foreach group [clock_groups $registers $side $size] {
    set name "${prefix}_[incr ::clock_leaf_count]"
    set buffer [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block "${name}_clock"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    clock_place_at $buffer {*}[clock_group_centre $group]
    incr added
  }
  return $added
}

# a delay buffer in front of a clock input pin, placed on the pin's cell
proc clock_delay_in_front {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block "${name}_clock"]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $iterm disconnect
  $iterm connect $delayed
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_driver_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# the tap above a leaf driver: the first tap buffer met on the way up, or empty
proc clock_leaf_tap {driver} {
  set inst $driver
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [[clock_driver_input $inst] getNet]
    set above ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set above [$iterm getInst]
      }
    }
    if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
      return ""
    }
    if {[regexp {^clock_(north|spine)_[0-9]+$|^clock_slot$} [$above getName]]} {
      return $above
    }
    set inst $above
  }
  return ""
}

# arrivals of the top's core_clk registers: {minimum mean maximum count}
proc clock_register_spread {clock corner} {
  set registers {}
  foreach driver [clock_leaf_drivers] {
    lappend registers {*}[clock_leaf_registers $driver]
  }
  set values [clock_arrivals $registers $clock $corner]
  return [list [tcl::mathfunc::min {*}$values] [clock_mean $values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
