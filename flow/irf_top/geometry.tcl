# floorplan geometry, shared by the outline, pin, partition and region steps

# The hardened partition, found as the one block master that the netlist instantiates.
proc partition_master {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
  }
  if {[dict size $masters] != 1} {
    utl::error FLW 960 "floorplan: expected one partition master, found [dict keys $masters]"
  }
  return [lindex [dict values $masters] 0]
}

# partition instances by thread number
proc partition_instances {} {
  set master [partition_master]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ne $master} continue
    if {![regexp {\[(\d+)} [$inst getName] -> thread]} {
      utl::error FLW 964 "floorplan: no thread number in [$inst getName]"
    }
    dict set found $thread $inst
  }
  return [lmap thread [lsort -integer [dict keys $found]] {dict get $found $thread}]
}

# Leaf instances of the named units with their cell area in um2. A unit is a top-level
# instance name, or a pattern of leaf names when it holds a slash. A cell already in a
# group stays there, so a pattern can take part of a unit before the rest is placed.
proc unit_cells {units} {
  set cells {}
  set area 0.0
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set name [$inst getName]
    foreach unit $units {
      set pattern [expr {[string first / $unit] >= 0 ? $unit : "$unit/*"}]
      if {[string match $pattern $name]} {
        lappend cells $inst
        dict set found $unit 1
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        break
      }
    }
  }
  foreach unit $units {
    if {![dict exists $found $unit]} {
      utl::error FLW 961 "floorplan: unit $unit has no cells"
    }
  }
  return [list $cells $area]
}

proc grid_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

# Every size in um. Four columns of partitions: the north row holds threads 0 to 3, the
# south row the rest in the eastern columns, and the free south-western slot the
# window-state unit and the register port. Partitions stand on a 0.432 um grid in x
# (sites and M5 tracks) and on the row grid in y.
proc floorplan_geometry {} {
  set master [partition_master]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set partitions [llength [partition_instances]]
  set free_slots [expr {8 - $partitions}]
  if {$free_slots < 1 || $free_slots > 3} {
    utl::error FLW 959 "floorplan: $partitions partitions leave no south-western slot in two rows of four"
  }
  set gap $::env(IRF_PARTITION_GAP)
  set end $::env(IRF_END_MARGIN)
  set south $::env(IRF_SOUTH_STRIP)
  set halo $::env(MACRO_ROWS_HALO_Y)
  set row 0.27
  set die_width [expr {2 * $end + 4 * $width + 3 * $gap}]

  # north strip from the area of its units after scan, repair and clock growth
  lassign [unit_cells $::env(IRF_NORTH_UNITS)] cells north_area
  set utilization [expr {$::env(IRF_STRIP_UTILIZATION) / 100.0}]
  set rows [expr {$north_area * $::env(IRF_GROWTH) / $utilization / $die_width}]
  set north [grid_up [expr {$rows + $halo}] 2.16]

  # The spine must carry the horizontal buses (one track a partition output bit for the
  # OR tree and one a partition input net) on M4 and M6 at the given routing share. The
  # outline is 2:1, and the spine takes what the rows and strips leave of that height.
  set buses [spine_buses]
  set tracks [expr {1.0 / 0.048 + 1.0 / 0.064}]
  set share [expr {$::env(IRF_SPINE_ROUTING) / 100.0}]
  set spine_need [expr {$buses / $tracks / $share + 2 * $halo}]
  set die_height [grid_up [expr {$die_width / $::env(IRF_ASPECT)}] 2.16]
  set spine [expr {$die_height - $south - 2 * $height - $north}]
  if {$spine < $spine_need} {
    set spine [grid_up $spine_need $row]
    set die_height [expr {$south + 2 * $height + $spine + $north}]
  }

  set south_row $south
  set spine_low [expr {$south_row + $height}]
  set north_row [expr {$spine_low + $spine}]
  set north_strip [expr {$north_row + $height}]
  return [dict create \
    width $width height $height gap $gap end $end halo $halo partitions $partitions free_slots $free_slots \
    die_width $die_width die_height $die_height \
    south_row $south_row spine_low $spine_low north_row $north_row north_strip $north_strip \
    north_area $north_area north $north spine $spine spine_need $spine_need buses $buses]
}

# Horizontal wires across the spine: every partition output bit but scan, and every
# distinct net on a partition input but the clock and scan.
proc spine_buses {} {
  set outputs 0
  foreach mterm [[partition_master] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} continue
    if {[string match scan_* [$mterm getName]]} continue
    incr outputs
  }
  set nets [dict create]
  foreach inst [partition_instances] {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [string match scan_* $name] || $name eq "core_clk"} continue
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  return [expr {$outputs + [dict size $nets]}]
}

# x of column 0..3, west to east
proc column_x {geometry column} {
  return [expr {[dict get $geometry end] + $column * ([dict get $geometry width] + [dict get $geometry gap])}]
}

# column of a thread: the north row in order, the south row from the first column after the free slots
proc thread_column {geometry thread} {
  if {$thread < 4} {
    return $thread
  }
  return [expr {$thread - 4 + [dict get $geometry free_slots]}]
}

# M7 strap bands {low high} in um, kept clear by the pins on the north and south edges
proc strap_bands {die_width} {
  lassign $::env(IRF_M7_STRAP) width spacing pitch offset
  set bands {}
  for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    lappend bands [list [expr {$x - 0.1}] [expr {$x + 2 * $width + $spacing + 0.1}]]
  }
  return $bands
}
