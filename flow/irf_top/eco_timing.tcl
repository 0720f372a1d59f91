set phase timing
source $::env(IRF_FLOW)/irf_top/eco_common.tcl

eco_read_spef $trimmed_spef
eco_report clock
remove_fillers
set before [eco_snapshot]
global_route -start_incremental
# Setup is repaired by sizing and Vt only: the resizer's buffering builds trees from
# global routes, which a routed database loaded from disk does not have (RSZ-0074).
repair_timing -setup -setup_margin $::env(IRF_ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $::env(IRF_ECO_HOLD_MARGIN)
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
