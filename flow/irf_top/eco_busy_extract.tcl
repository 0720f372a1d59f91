source $::env(IRF_FLOW)/irf_top/eco_busy_load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_1_edit.spef
eco_read_spef $::env(RESULTS_DIR)/7_1_edit.spef
eco_report edit
