source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_abstract.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# the model carries the tree's latency, not the source's
set_clock_latency -source 0 [all_clocks]
set corner $::env(IRF_ABSTRACT_CORNER)
set liberty $::env(IRF_ABSTRACT)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $liberty

source $::env(IRF_FLOW)/common/liberty_limit.tcl
liberty_input_slew_limit $liberty 320

write_abstract_lef -bloat_occupied_layers $::env(IRF_ABSTRACT)/$::env(DESIGN_NAME).lef
