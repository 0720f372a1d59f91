set phase extract
source $::env(IRF_FLOW)/irf_top/eco_common.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $trimmed_spef
eco_read_spef $trimmed_spef
eco_report clock
