# irf_top: times in ps, capacitances in fF

# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set signoff [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
if {$mode ni {func shift}} {
  error "irf_top.sdc: unknown mode $mode"
}

# core_clk
set core_period [dict get {func 1250 shift 10000} $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
set cfg_period 10000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 38 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# derates
# The backing-store macro sits inside the hardened partitions and has no instance here.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test mode
# Sign-off holds scan_en in each mode. The flow leaves it free, so shift paths get hold repair too.
if {$signoff} {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set core_half [expr {0.5 * $core_period}]
set cfg_half [expr {0.5 * $cfg_period}]

# issue
set issue_inputs [get_ports {iss_valid iss_thread[*] iss_idx_a[*] iss_idx_b[*] iss_idx_c[*] iss_win[*]}]
set_input_delay {*}$core_outside -max [dict get [list func 560 shift $core_half] $mode] $issue_inputs
set_input_delay {*}$core_outside -min 0 $issue_inputs

# write-back
set writeback_inputs [get_ports {wb0_valid wb0_thread[*] wb0_idx[*] wb0_data[*] wb1_valid wb1_thread[*] wb1_idx[*] wb1_data[*]}]
set_input_delay {*}$core_outside -max [dict get [list func 500 shift $core_half] $mode] $writeback_inputs
set_input_delay {*}$core_outside -min 0 $writeback_inputs

# operands
set operand_outputs [get_ports {opd_valid opd_thread[*] opd_a[*] opd_b[*] opd_c[*]}]
set_output_delay {*}$core_outside -max [dict get [list func 625 shift $core_half] $mode] $operand_outputs
set_output_delay {*}$core_outside -min 0 $operand_outputs

# trap requests
set trap_outputs [get_ports {trap_valid trap_thread[*] trap_kind[*] trap_other trap_window[*]}]
set_output_delay {*}$core_outside -max [dict get [list func 440 shift $core_half] $mode] $trap_outputs
set_output_delay {*}$core_outside -min 0 $trap_outputs

# register port on cfg_clk
set cfg_budget [dict get [list func 4500 shift $cfg_half] $mode]
set_input_delay {*}$cfg_outside -max $cfg_budget [get_ports cfg_req]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_req]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# scan
# The last chain is the top's cfg_clk chain, every other one is on core_clk.
set cfg_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
for {set chain 0} {$chain <= $cfg_chain} {incr chain} {
  if {$chain == $cfg_chain} {
    set outside $cfg_outside
    set half $cfg_half
  } else {
    set outside $core_outside
    set half $core_half
  }
  set_input_delay {*}$outside -max $half [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $half [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# scan_en on core_clk, which has nearly all of its registers. It changes only between
# shift and capture under the 10 ns shift clock, and sign-off holds it by case analysis
# in each mode. The flow leaves it free against the 1.25 ns clock so that shift hops get
# hold repair; a setup budget of half that clock would only make repair chase a path
# that never runs at it, so the flow gives it no input delay, and the path from the pin
# to the partitions' enable pins counts against their own budget alone.
set scan_en_budget [expr {$signoff ? $core_half : 0}]
set_input_delay {*}$core_outside -max $scan_en_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# asynchronous resets
# Each reset pin feeds only the first stage of its two-flop synchronizers. The bound keeps
# the pin-to-stage delay within one core_clk cycle, and hold is meaningless for a pin
# that is asserted at any time. The zero input delay only lets the timer trace the pin,
# so that the bound measures the delay from the pin itself.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock core_clk [get_ports cfg_rst_n]
set_input_delay 0 -clock cfg_clk -add_delay [get_ports cfg_rst_n]
set core_reset_stage [get_pins u_core_reset_sync/stage*/D]
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_stage
set cfg_reset_stages [get_pins {u_cfg_reset_core_sync/stage*/D u_cfg_reset_cfg_sync/stage*/D}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $cfg_reset_stages
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_stages

# register port crossings
# The request flop on cfg_clk feeds the first stage of the core_clk request synchronizer.
# The bound keeps the crossing within one core_clk cycle so that the synchronizer has a
# full cycle to resolve, and the clocks are asynchronous, so hold is not checked.
set request_flop [get_cells u_cfg_port/request*]
set request_stage [get_pins u_cfg_port/u_request_sync/stage*/D]
set_max_delay 1250 -ignore_clock_latency -from $request_flop -to $request_stage
set_false_path -hold -from $request_flop -to $request_stage

# The acknowledge flag on core_clk feeds the first stage of the cfg_clk acknowledge
# synchronizer, bounded and without a hold check for the same reason.
set acknowledge_flop [get_cells u_cfg_port/acknowledge*]
set acknowledge_stage [get_pins u_cfg_port/u_acknowledge_sync/stage*/D]
set_max_delay 1250 -ignore_clock_latency -from $acknowledge_flop -to $acknowledge_stage
set_false_path -hold -from $acknowledge_flop -to $acknowledge_stage

# Address, write flag and write data are held by the requester from before cfg_req and are
# taken straight from the pins into core_clk registers, in the cycle after the synchronized
# request, at least one cfg_clk cycle after they settled. No cfg_clk register samples them,
# so their input delay is zero and the bound measures from the pin. It keeps each
# pin-to-register delay within one core_clk cycle, well inside that margin.
set held_inputs [get_ports {cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay 0 -clock cfg_clk $held_inputs
set_max_delay 1250 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# The read-data hold register on core_clk is loaded before the acknowledge flag rises and
# is then stable until the next request. The cfg_clk read-data register stops following
# it on the edge at which cfg_ack rises, two cfg_clk cycles after the flag. The bound keeps
# the crossing within one core_clk cycle, well inside that margin.
set hold_register [get_cells u_cfg_port/read_hold*]
set read_register [get_pins u_cfg_port/read_data*/D]
set_max_delay 1250 -ignore_clock_latency -from $hold_register -to $read_register
set_false_path -hold -from $hold_register -to $read_register
