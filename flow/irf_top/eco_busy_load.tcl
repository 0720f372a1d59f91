# start of each session of the BUSY ECO: the design named by IRF_ECO_START, with the
# released top's resolved constraints in func mode on the propagated tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IRF_ECO_START) $::env(IRF_ECO_START_SDC)
source $::env(IRF_FLOW)/common/clock.tcl
source $::env(IRF_FLOW)/irf_top/clock_leaves.tcl
source $::env(IRF_FLOW)/irf_top/eco_procs.tcl
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set_propagated_clock [all_clocks]
source $::env(IRF_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set ::eco_nets [dict create]
set ::eco_repeaters 0
