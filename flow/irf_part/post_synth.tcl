source $::env(IRF_FLOW)/common/checks.tcl

read_sdc_strict $::env(IRF_SDC)
