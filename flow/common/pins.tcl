# port queries and edge placement

# ports whose name matches one of the glob patterns, buses in bit order
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# bit i of every bus in buses, then bit i+1, ...
proc ports_interleaved {buses bits} {
  set found {}
  foreach bit $bits {
    foreach bus $buses {
      lappend found "$bus\[$bit\]"
    }
  }
  return $found
}

# a pin slot is a track of the layer that stays clear of the power straps given as {low high} in um.
proc pin_slot_free {x blocked} {
  foreach range $blocked {
    lassign $range low high
    if {$x >= $low && $x <= $high} {
      return 0
    }
  }
  return 1
}

# places names one after another on the south edge, from x in direction step (um, signed),
# and returns the next free x.
proc place_south_run {names x step layer blocked} {
  set db_layer [[[ord::get_db] getTech] findLayer $layer]
  set width [ord::dbu_to_microns [$db_layer getWidth]]
  set depth [expr {4 * $width * 2}]
  set block [ord::get_db_block]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 901 "pin placement: no port $name"
    }
    while {![pin_slot_free $x $blocked]} {
      set x [expr {$x + $step}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$depth / 2}]] \
      -pin_size [list $width $depth]
    set x [expr {$x + $step}]
  }
  return $x
}

# every signal port must have been placed
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE" && [$bpin getPlacementStatus] ne "UNPLACED"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 902 "pin placement left [llength $missing] ports unplaced: [lrange $missing 0 9]"
  }
}
