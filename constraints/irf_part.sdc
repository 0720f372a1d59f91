# irf_part: times in ps, capacitances in fF

# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set signoff [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
set periods {func 1250 shift 10000}
if {![dict exists $periods $mode]} {
  error "irf_part.sdc: unknown mode $mode"
}

# core_clk
set period [dict get $periods $mode]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the backing-store macro has only a typical view, so its delays and checks get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]

# test mode
# sign-off holds scan_en in each mode. The flow leaves it free, so shift paths get hold repair too.
if {$signoff} {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# port electrical
set inputs [all_inputs]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs

# port budgets against the mean register clock arrival
# In shift every port gets half the 10 ns period.
set input_budget [dict get [list func 750 shift [expr {0.5 * $period}]] $mode]
set output_budget [dict get [list func 850 shift [expr {0.5 * $period}]] $mode]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# read and swap broadcast
set read_inputs [get_ports {rd_valid rd_idx_a[*] rd_idx_b[*] rd_idx_c[*] swp_req swp_dir swp_go swp_old_cwp[*] swp_new_cwp[*]}]
set_input_delay {*}$outside -max $input_budget $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs

# read data to the crossbar
set read_outputs [get_ports {rd_data_a[*] rd_data_b[*] rd_data_c[*]}]
set_output_delay {*}$outside -max $output_budget $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# write-back
set writeback_inputs [get_ports {wb0_valid wb0_idx[*] wb0_data[*] wb1_valid wb1_idx[*] wb1_data[*]}]
set_input_delay {*}$outside -max $input_budget $writeback_inputs
set_input_delay {*}$outside -min 0 $writeback_inputs

# reset
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $input_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set scan_budget [expr {0.5 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
