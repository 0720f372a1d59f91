# scan insertion by odb: flop swap and chain stitching

# replaces every instance of the plain flops by its scan master (the name mapped by
# name_map) with D, CLK and QN kept, SE on the enable port and SI left open for stitching.
# ASAP7's scan_replace crashes.
proc scan_swap_flops {plain_pattern name_map scan_pattern enable_port} {
  set block [ord::get_db_block]
  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL"} {
    utl::error FLW 941 "scan swap: no port $enable_port"
  }
  set enable [$enable_term getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable
  }

  set count 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![string match $plain_pattern $plain]} continue
    set master [[ord::get_db] findMaster [string map $name_map $plain]]
    if {$master eq "NULL"} {
      utl::error FLW 940 "scan swap: no scan master for $plain"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach pin {D CLK QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }

  # no other storage element may stay outside the chains
  foreach cell [all_registers -cells] {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock] || [string match $scan_pattern [$master getName]] || [string match ICG* [$master getName]]} continue
    utl::error FLW 942 "scan swap: [get_full_name $cell] ([$master getName]) has no scan twin"
  }
  utl::info FLW 943 "scan swap: $count flops replaced"
  return $count
}

# chain order: the flops are split by x into one strip a chain, each strip is walked in
# columns up and down, so a chain starts and ends at the south edge beside its ports.
proc scan_chain_order {flops chains column_width} {
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  set column [ord::microns_to_dbu $column_width]
  set orders {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set strip [lrange $located $start [expr {$start + $size - 1}]]
    set start [expr {$start + $size}]
    set west [lindex $strip 0 0]
    set east [lindex $strip end 0]
    set columns [expr {max(2, 2 * int(ceil(double($east - $west + 1) / (2 * $column))))}]
    set width [expr {double($east - $west + 1) / $columns}]
    set keyed {}
    foreach item $strip {
      lassign $item x y inst
      set band [expr {min($columns - 1, int(($x - $west) / $width))}]
      set along [expr {$band % 2 ? -$y : $y}]
      lappend keyed [list $band $along $inst]
    }
    set order {}
    foreach item [lsort -command scan_compare_band $keyed] {
      lappend order [lindex $item 2]
    }
    lappend orders $order
  }
  return $orders
}

proc scan_compare_band {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
  }
  if {[lindex $a 1] != [lindex $b 1]} {
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : 1}]
  }
  return 0
}

# removes the tie or buffer that drove a port before stitching, once it drives nothing.
proc scan_prune_driver {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_prune_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# scan flops of clock. With filter set, flops of other clocks are left for another call;
# without it, such a flop is an error.
proc scan_flops {scan_pattern clock filter} {
  set clocked {}
  foreach inst [all_registers -clock $clock -cells] {
    dict set clocked [sta::sta_to_db_inst $inst] 1
  }
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $scan_pattern [[$inst getMaster] getName]]} continue
    if {![dict exists $clocked $inst]} {
      if {$filter} continue
      utl::error FLW 944 "scan stitch: [$inst getName] is not clocked by $clock"
    }
    lappend flops $inst
  }
  if {![llength $flops]} {
    utl::error FLW 952 "scan stitch: no scan flop on $clock"
  }
  return $flops
}

# moves the last flop that matches none of avoid_end (a synchronizer's first stage) to the end
proc scan_keep_end {order avoid_end} {
  set last [expr {[llength $order] - 1}]
  for {set back $last} {$back > 0} {incr back -1} {
    set name [[lindex $order $back] getName]
    set avoided 0
    foreach pattern $avoid_end {
      if {[string match $pattern $name]} {
        set avoided 1
      }
    }
    if {!$avoided} break
  }
  if {$back != $last} {
    set moved [lindex $order $back]
    set order [lreplace $order $back $back]
    lappend order $moved
  }
  return $order
}

# stitches the scan flops of clock into chains from in_bus[i] to out_bus[i], for i from first.
# The flops have only QN, so every chain inverts at each stage. A chain must not end on a flop
# whose name matches one of avoid_end.
proc scan_stitch {scan_pattern clock in_bus out_bus chains avoid_end {first 0} {filter 0}} {
  set flops [scan_flops $scan_pattern $clock $filter]
  scan_connect_chains [scan_chain_order $flops $chains 6.0] $in_bus $out_bus $first $avoid_end
}

# connects each order of flops as one chain, from in_bus[first] on
proc scan_connect_chains {orders in_bus out_bus first avoid_end} {
  set block [ord::get_db_block]
  set index $first
  foreach order $orders {
    set order [scan_keep_end $order $avoid_end]
    set input [$block findBTerm "$in_bus\[$index\]"]
    set output [$block findBTerm "$out_bus\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      utl::error FLW 945 "scan stitch: no ports for chain $index"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_bus\[$index\]"]
      $input connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL" && [$old getName] eq [$output getName]} {
      $old rename "${out_bus}_${index}_logic"
    }
    $output connect $net
    scan_prune_driver $old
    utl::info FLW 946 "scan chain $index: [llength $order] flops from [$input getName] to [$output getName]"
    incr index
  }
}

# walks every chain from its input port and compares the flops met with the scan flops placed.
proc scan_verify {scan_pattern in_bus out_bus chains} {
  set block [ord::get_db_block]
  set total 0
  foreach inst [$block getInsts] {
    if {[string match $scan_pattern [[$inst getMaster] getName]]} {
      incr total
    }
  }
  set seen 0
  for {set index 0} {$index < $chains} {incr index} {
    set net [[$block findBTerm "$in_bus\[$index\]"] getNet]
    set length 0
    while 1 {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} break
      incr length
      set net [[$next findITerm QN] getNet]
    }
    set ends 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "$out_bus\[$index\]"} {
        set ends 1
      }
    }
    if {!$ends} {
      utl::error FLW 947 "scan chain $index does not end at $out_bus\[$index\]"
    }
    set seen [expr {$seen + $length}]
    utl::info FLW 948 "scan chain $index: $length flops verified"
  }
  if {$seen != $total} {
    utl::error FLW 949 "scan chains hold $seen of $total scan flops"
  }
}

# flops in clock tree order: a depth-first walk from the root net, children west to east, so
# that neighbours in the list share a leaf net, or at least a close branch.
proc scan_tree_order {root scan_pattern} {
  set order {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set leaves {}
    set children {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      if {[string match $scan_pattern [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend leaves [list $x $y $inst]
        }
      } elseif {![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend children [list $x $y [$output getNet]]
          }
        }
      }
    }
    foreach item [scan_serpentine $leaves] {
      lappend order [lindex $item 2]
    }
    set below {}
    foreach item [lsort -integer -index 0 $children] {
      lappend below [lindex $item 2]
    }
    set nets [concat $below $nets]
  }
  return $order
}

# a short walk through the flops of one leaf net: rows of 2 um, alternately west and east
proc scan_serpentine {items} {
  set row [ord::microns_to_dbu 2.0]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set band [expr {$y / $row}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  set walk {}
  foreach item [lsort -command scan_compare_band $keyed] {
    lappend walk [lindex $item 2]
  }
  return $walk
}

# removes buffers left without a load once a scan input has moved; flops and ports stay.
proc scan_prune_buffers {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [llength [$inst getITerms]] > 4} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_prune_buffers $input
  }
}

# after the clock tree: the chains of clock are stitched again in tree order, so that a
# QN to SI hop mostly stays under one leaf buffer and sees little skew. The tree order is
# cut into chains pieces of equal length.
proc scan_restitch {scan_pattern clock in_bus out_bus chains avoid_end {first 0} {filter 0}} {
  set block [ord::get_db_block]
  set flops [scan_flops $scan_pattern $clock $filter]
  set wanted {}
  foreach inst $flops {
    dict set wanted $inst 1
  }
  set root [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
  set order {}
  foreach inst [scan_tree_order $root $scan_pattern] {
    if {[dict exists $wanted $inst]} {
      lappend order $inst
      dict unset wanted $inst
    }
  }
  if {[dict size $wanted]} {
    utl::error FLW 953 "scan restitch: [dict size $wanted] flops of $clock are not below its tree"
  }

  # free the scan inputs and outputs of these chains
  set old {}
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    lappend old [$iterm getNet]
    $iterm disconnect
  }
  for {set index $first} {$index < $first + $chains} {incr index} {
    set output [$block findBTerm "$out_bus\[$index\]"]
    if {$output eq "NULL"} {
      utl::error FLW 954 "scan restitch: no port $out_bus\[$index\]"
    }
    set net [$output getNet]
    lappend old $net
    $output disconnect
    # the old net stays in the logic and must not keep the port's name, or the
    # written netlist joins it to the port
    if {$net ne "NULL" && [$net getName] eq [$output getName]} {
      $net rename "${out_bus}_${index}_logic"
    }
  }

  set orders {}
  set total [llength $order]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    lappend orders [lrange $order $start [expr {$start + $size - 1}]]
    set start [expr {$start + $size}]
  }
  scan_connect_chains $orders $in_bus $out_bus $first $avoid_end
  foreach net [lsort -unique $old] {
    scan_prune_buffers $net
  }
}

# counts the QN to SI hops whose two flops share a leaf clock net
proc scan_hops_on_leaf {scan_pattern} {
  set same 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $scan_pattern [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
        incr total
        if {[[[$iterm getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
          incr same
        }
      }
    }
  }
  utl::info FLW 955 "scan hops: $same of $total on a shared leaf net"
  return [list $same $total]
}

# After a restitch the last flop of a chain drives its scan output straight, often with
# functional loads on the same net. Each output of the chains gets a buffer of its own,
# set beside its pin; the next detailed_placement legalizes it.
proc scan_port_buffers {out_bus first chains master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 957 "scan port buffers: no master $master_name"
  }
  for {set index $first} {$index < $first + $chains} {incr index} {
    set output [$block findBTerm "$out_bus\[$index\]"]
    if {$output eq "NULL"} {
      utl::error FLW 958 "scan port buffers: no port $out_bus\[$index\]"
    }
    set net [$output getNet]
    $output disconnect
    set port_net [odb::dbNet_create $block "${out_bus}_${index}_port"]
    $output connect $port_net
    set buffer [odb::dbInst_create $block $master "${out_bus}_${index}_port_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$output getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([[$block getCoreArea] yMin], [$box yMin])}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 959 "scan port buffer on $out_bus\[$index\]"
  }
}
