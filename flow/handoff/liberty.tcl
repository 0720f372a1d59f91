source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IRF_HANDOFF_DB)
read_sdc $::env(IRF_HANDOFF_SDC)
read_spef $::env(IRF_HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# the model carries the tree's latency, not the source's
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(IRF_HANDOFF_LIB)
source $::env(IRF_FLOW)/common/liberty_limit.tcl
liberty_input_slew_limit $::env(IRF_HANDOFF_LIB) 320
