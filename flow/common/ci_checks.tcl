source $::env(SCRIPTS_DIR)/load.tcl
source $::env(IRF_FLOW)/common/checks.tcl

# the stage's database alone, so that only the committed constraints apply
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(IRF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# the committed constraints in the flow's mode and in each sign-off mode
read_sdc_strict $::env(IRF_SDC)
check_constrained_endpoints
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc_strict $::env(IRF_SDC)
}
unset ::env(SIGNOFF_MODE)

check_macros_legal
check_supplies_connected {VDD VSS}
utl::info FLW 960 "ci checks passed on $::env(IRF_ODB)"
