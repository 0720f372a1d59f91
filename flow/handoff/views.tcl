source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IRF_HANDOFF_DB)

# both netlists leave out the physical-only cells, as the flow's own netlist does
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $::env(IRF_HANDOFF_STEM).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(IRF_HANDOFF_STEM)_pg.v

if {[env_var_exists_and_non_empty IRF_HANDOFF_LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(IRF_HANDOFF_LEF)
}
