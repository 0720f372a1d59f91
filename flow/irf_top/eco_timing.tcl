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
