source $::env(IRF_FLOW)/common/checks.tcl

check_constrained_endpoints
check_macros_legal

# repair buffers join the supplies here, as the later stages would
global_connect
check_supplies_connected {VDD VSS}
