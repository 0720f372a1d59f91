source $::env(IRF_FLOW)/common/checks.tcl

check_supplies_connected {VDD VSS} 1

# predicted final utilization: standard cells (scan flops in) grown by the clock tree and
# repair, plus taps and macros, over the core.
set block [ord::get_db_block]
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set predicted [expr {100 * ($cells * $::env(IRF_GROWTH) + $taps + $macros) / $core_area}]
utl::info FLW 950 [format "utilization now %.1f%%, predicted final %.1f%% (cells %.0f x %.2f, taps %.0f, macros %.0f, core %.0f um2)" \
  [expr {100 * ($cells + $taps + $macros) / $core_area}] $predicted $cells $::env(IRF_GROWTH) $taps $macros $core_area]
if {$predicted > $::env(IRF_TARGET_UTILIZATION)} {
  utl::error FLW 951 [format "predicted final utilization %.1f%% exceeds %s%%" $predicted $::env(IRF_TARGET_UTILIZATION)]
}
