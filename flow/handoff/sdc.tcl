source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IRF_HANDOFF_DB)
read_spef $::env(IRF_HANDOFF_SPEF)

# the constraints as sign-off reads them: the tree built, the mode set, clocks propagated
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
source $::env(IRF_HANDOFF_CONSTRAINTS)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
write_sdc -no_timestamp -digits 6 $::env(IRF_HANDOFF_OUT)
