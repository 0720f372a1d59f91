IRF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export IRF_FLOW := $(IRF_ROOT)/flow

export DESIGN_NAME = irf_part
export DESIGN_NICKNAME = irf_part
export PLATFORM = asap7
export PLATFORM_DIR = $(IRF_ROOT)/build/platform/asap7

IRF_PART_RTL ?= $(addprefix $(IRF_ROOT)/rtl/,irf_part.v irf_part_window.v irf_part_swap.v irf_sram_64x64.v irf_clock_gate.v irf_sync.v irf_sync_clear.v)
export VERILOG_FILES = $(IRF_PART_RTL)
export SDC_FILE = $(IRF_ROOT)/constraints/irf_part.sdc
export IRF_SDC = $(SDC_FILE)

# synthesis
export POST_SYNTH_TCL = $(IRF_FLOW)/irf_part/post_synth.tcl
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# corners for timing repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# the tree-stage database held 3812 um2 (cells 3316, taps 28, macros 468), so 54% needs
# 3812 / 0.54 = 7059 um2 of core. The top is 4 w + 5 x 8 wide (channels) and 2 h + 28 + 2 x 9
# tall (spine and strips), and 2:1 gives w = h + 13, so h^2 + 13 h = 7059 and h = 77.8 um.
# Routing repair adds a few tenths of a point, so 292 rows (78.84 um) by 1680 sites (90.72 um)
# are taken: 7152 um2 and 53.3% at the tree. The rail vias reach 0.023 um past the core, so
# one row of margin north and south is enough: the die is 90.72 x 79.38 um and the top
# 402.9 x 204.8 um (1.97:1). The scan netlist (3210 um2) grew 3.3% up to the tree.
export DIE_AREA = 0 0 90.72 79.38
export CORE_AREA = 0 0.27 90.72 79.11
export IRF_TARGET_UTILIZATION = 54
export IRF_GROWTH = 1.04
export PRE_FLOORPLAN_TCL = $(IRF_FLOW)/irf_part/scan_swap.tcl
export FOOTPRINT_TCL = $(IRF_FLOW)/irf_part/pins.tcl
export MACRO_PLACEMENT_TCL = $(IRF_FLOW)/irf_part/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(IRF_FLOW)/irf_part/pdn.tcl
# straps: width spacing pitch offset (um)
export IRF_M5_STRAP = 0.12 0.072 5.4 0.3
export IRF_M6_STRAP = 0.288 0.096 5.4 0.513
export POST_PDN_TCL = $(IRF_FLOW)/irf_part/post_pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(IRF_FLOW)/irf_part/scan_stitch.tcl
export POST_RESIZE_TCL = $(IRF_FLOW)/irf_part/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(IRF_FLOW)/irf_part/post_place.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(IRF_FLOW)/irf_part/pre_cts.tcl
export POST_CTS_TCL = $(IRF_FLOW)/irf_part/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# dummy loads took 315 cells for no gain in skew (35 ps either way)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -dont_use_dummy_load
# Sign-off read hold 6.3 ps at FF with a margin of 10 (r06), and flat timing reads a
# block's hold some ps worse than alone, so the margin is 15.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# The flow's estimate read scan hops under 0.32 ns where sign-off's extraction read up
# to 0.341 ns (r06), so slew and capacitance are repaired with margin.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

export GDS_ALLOW_EMPTY = fakeregfile.*
