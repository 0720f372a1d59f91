# flow checks that stop a run

# reads an SDC with object queries that fail when they match nothing.
proc read_sdc_strict {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set result [::strict_COMMAND {*}$args]
      if {"-quiet" in $args} {
        return $result
      }
      if {[llength $result] == 0} {
        error "COMMAND $args matches nothing"
      }
      # each name of a list must match on its own
      if {[llength $args] && ![string match -* [lindex $args end-1]] && "-of_objects" ni $args} {
        foreach pattern [lindex $args end] {
          if {[llength [::strict_COMMAND {*}[lrange $args 0 end-1] $pattern]] == 0} {
            error "COMMAND $pattern matches nothing"
          }
        }
      }
      return $result
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $commands {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$failed} {
    utl::error FLW 910 "constraints [file tail $file]: $message"
  }
  utl::info FLW 911 "constraints [file tail $file]: every query matches"
}

# every timing endpoint has a constraint
proc check_constrained_endpoints {} {
  set errors [sta::check_timing_cmd 0 0 0 0 1 0 0]
  if {[llength $errors]} {
    set first [lindex $errors 0]
    utl::error FLW 912 "[lindex $first 0]: [lrange $first 1 10]"
  }
  utl::info FLW 913 "every endpoint is constrained"
}

# macros placed and fixed inside the die, on the manufacturing grid, apart from each other
proc check_macros_legal {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::error FLW 920 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      utl::error FLW 921 "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 922 "macro $name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {$first eq $second} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        utl::error FLW 923 "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  utl::info FLW 924 "[llength $macros] macros are legal"
}

# every supply pin of every instance on a net of its kind, and each supply net a connected grid;
# before placement, unplaced cells are left to a later call
proc check_supplies_connected {nets {floorplan 0}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$open < 10} {
          utl::warn FLW 930 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 931 "$open supply pins are unconnected"
  }
  foreach net $nets {
    set options [expr {$floorplan ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      utl::error FLW 932 "grid of $net: $message"
    }
  }
  utl::info FLW 933 "every supply pin is connected"
}
