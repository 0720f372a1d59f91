# Each ECO session sets phase and sources this file. Extraction drops the router's
# patches, so no session that extracts writes the database it routes.
set trimmed_db [file join .. [file tail $::env(IRF_ECO_RESULTS)] 7_1_clock.odb]
set trimmed_spef $::env(IRF_ECO_RESULTS)/7_1_clock.spef
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {$phase eq "clock" ? "6_final.odb" : $trimmed_db}] 6_final.sdc
source $::env(IRF_FLOW)/common/clock.tcl
source $::env(IRF_FLOW)/irf_top/clock_leaves.tcl
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# func mode of the constraints on the propagated tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set_propagated_clock [all_clocks]
source $::env(IRF_SDC)
# the platform's list is given on make's command line, so each session sets it again
set_dont_use $::env(DONT_USE_CELLS)

source $::env(IRF_FLOW)/irf_top/eco_procs.tcl

file mkdir $::env(IRF_ECO_RESULTS)
set ::eco_nets [dict create]
