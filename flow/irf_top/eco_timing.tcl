set phase timing
source $::env(IRF_FLOW)/irf_top/eco_common.tcl

eco_read_spef $trimmed_spef
eco_report clock
remove_fillers
set before [eco_snapshot]
global_route -start_incremental

# Repeaters whose loads come within the margin of the slew limit at SS are sized up
# before timing repair, on parasitics that are all extracted. This session cannot
# buffer, and a repeater that drives M7 over a north partition read 0.358 ns against
# 0.32 ns at sign-off (r14).
set slew_limit [expr {320.0 * (1.0 - $::env(IRF_ECO_SLEW_MARGIN) / 100.0)}]
set ladder {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}

proc load_slew {inst} {
  set net [[$inst findITerm Y] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach edge {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $edge]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# a larger repeater loads the one before it, so the search is repeated
set sized 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set sized_before $sized
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^BUFx([0-9]+)f?_(ASAP7_75t_[RL])$} [$master getName] -> drive flavor] || $drive >= 12} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set before_slew [load_slew $inst]
    if {$before_slew <= $slew_limit} continue
    foreach size $ladder {
      regexp {^BUFx([0-9]+)} $size -> step
      if {$step <= $drive} continue
      $inst swapMaster [[ord::get_db] findMaster ${size}_$flavor]
      set after_slew [load_slew $inst]
      if {$after_slew <= $slew_limit} break
    }
    utl::info FLW 996 [format "eco: %s %s to %s, load slew %.1f to %.1f ps" [$inst getName] \
      [$master getName] [[$inst getMaster] getName] $before_slew $after_slew]
    incr sized
  }
  if {$sized == $sized_before} break
}
utl::info FLW 997 "eco: $sized repeaters sized up for slew"

# A net still over the threshold whose loads lie across the north row from its driver
# gets a repeater halfway down the channel nearest the driver, as the clock risers
# have. The router takes such nets through the channels, and one ran 0.42 ns there on
# M3 behind a BUFx16f (r16).
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ne "MX"} {
    set box [$inst getBBox]
    lappend north [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set north [lsort -integer -index 0 $north]
set row_low [tcl::mathfunc::min {*}[lmap box $north {lindex $box 2}]]
set row_high [tcl::mathfunc::max {*}[lmap box $north {lindex $box 3}]]
set channels {}
foreach west [lrange $north 0 end-1] east [lrange $north 1 end] {
  lappend channels [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}
set channel_y [expr {($row_low + $row_high) / 2}]
set crossings 0
foreach inst [$block getInsts] {
  if {![regexp {^BUFx[0-9]+f?_(ASAP7_75t_[RL])$} [[$inst getMaster] getName] -> flavor]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [load_slew $inst] <= $slew_limit} continue
  lassign [$inst getLocation] x y
  set across {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    set load_y [lindex [[$iterm getInst] getLocation] 1]
    if {($y > $row_high && $load_y < $row_low) || ($y < $row_low && $load_y > $row_high)} {
      lappend across $iterm
    }
  }
  if {![llength $across]} continue
  set channel [lindex [lsort -real -index 1 [lmap centre $channels {list $centre [expr {abs($centre - $x)}]}]] 0 0]
  set name eco_channel_[incr crossings]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_$flavor] $name]
  set crossed [odb::dbNet_create $block ${name}_net]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $crossed
  foreach iterm $across {
    $iterm disconnect
    $iterm connect $crossed
  }
  $repeater setLocation [expr {int($channel)}] [expr {int($channel_y)}]
  $repeater setPlacementStatus PLACED
  utl::info FLW 998 [format "eco: %s on %s, %d loads across the north row" $name [$net getName] [llength $across]]
}
utl::info FLW 999 "eco: $crossings repeaters in the channels"

# Setup is repaired by sizing and Vt only: the resizer's buffering builds trees from
# global routes, which a routed database loaded from disk does not have (RSZ-0074).
repair_timing -setup -setup_margin $::env(IRF_ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $::env(IRF_ECO_HOLD_MARGIN)
report_check_types -max_slew -violators
eco_legalize $before
eco_route $before timing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(IRF_ECO_RESULTS)/6_1_fill.odb
# The flow's resolved constraints of the routed top serve the variant: the constraints
# file read again without the tree would count the ports from the clock edge.
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(IRF_ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(IRF_ECO_RESULTS)/6_final.sdc
