source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_clock.odb 3_place.sdc
source $::env(IRF_FLOW)/common/clock.tcl
source $::env(IRF_FLOW)/common/scan.tcl
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# chains again in clock tree order, so that shift hops need little hold repair
scan_hops_on_leaf SDFH*
scan_restitch SDFH* core_clk scan_in scan_out 4 {*sync*stage0* *sync*first*}
scan_verify SDFH* scan_in scan_out 4
scan_hops_on_leaf SDFH*
scan_port_buffers scan_out 0 4 BUFx4_ASAP7_75t_R

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(IRF_SDC)
estimate_parasitics -placement
set before [llength [[ord::get_db_block] getInsts]]
# the new hops change the scan nets' loads, so slew and capacitance are repaired first
repair_design_helper
repair_timing_helper
utl::info FLW 956 "timing repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
