source $::env(IRF_FLOW)/common/clock.tcl
source $::env(IRF_FLOW)/common/clock_macro_gates.tcl

# the register tree's root as in revision 1.2, then the register clock gates and the macro
# clock gates on the register tree at the flops' mean arrival
source /opt/signoff/sdc.tcl
set_wire_rc -clock -layer M5
clock_register_root_trim core_clk
estimate_parasitics -placement
set macro_gates [clock_macro_gates ICGx4_ASAP7_75t_L]
clock_gates_rebalance core_clk ICGx1_* ICGx4_ASAP7_75t_L slow 20.0
clock_macro_gates_balance $macro_gates core_clk slow 120.0 12

# Repair in this session stopped with signal 11 in repair_design once the rebalance had
# destroyed the freed clock buffers, so the rest of the stage runs in a session of its own
# from the saved database, and that session writes the stage's results.
orfs_write_db $::env(RESULTS_DIR)/4_1_clock.odb
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(IRF_FLOW)/irf_part/lp_post_clock.tcl >@ stdout 2>@ stderr
exit
