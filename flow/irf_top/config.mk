IRF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export IRF_FLOW := $(IRF_ROOT)/flow

export DESIGN_NAME = irf_top
export DESIGN_NICKNAME = irf_top
export PLATFORM = asap7
export PLATFORM_DIR = $(IRF_ROOT)/build/platform/asap7

# top logic only; the partition is a hardened block
IRF_TOP_RTL ?= $(addprefix $(IRF_ROOT)/rtl/,irf_top.v irf_issue.v irf_wsu.v irf_crossbar.v irf_writeback.v irf_bypass.v irf_cfg_port.v irf_clock_gate.v irf_sync.v irf_sync_clear.v)
export VERILOG_FILES = $(IRF_TOP_RTL)
export SYNTH_BLACKBOXES = irf_part
export SDC_FILE = $(IRF_ROOT)/constraints/irf_top.sdc
export IRF_SDC = $(SDC_FILE)

# Partition views: the abstract of the hardened partition, or else the stand-in that
# flow/irf_top.mk generates under build/ for the same outline.
IRF_PART_ABSTRACT ?= $(IRF_ROOT)/build/irf_part/abstract
IRF_PART_STANDIN ?= $(IRF_ROOT)/build/irf_top/standin
IRF_PART_DIR ?= $(if $(wildcard $(IRF_PART_ABSTRACT)/irf_part.lef),$(IRF_PART_ABSTRACT),$(IRF_PART_STANDIN))
export IRF_PART_LEF = $(IRF_PART_DIR)/irf_part.lef
export IRF_PART_SLOW_LIB = $(IRF_PART_DIR)/irf_part_slow.lib
export IRF_PART_FAST_LIB = $(IRF_PART_DIR)/irf_part_fast.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDITIONAL_LEFS = $(IRF_PART_LEF)
export ADDITIONAL_LIBS = $(IRF_PART_SLOW_LIB)

# corners for timing repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(IRF_PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(IRF_PART_FAST_LIB)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan. The channels and end margins are on the 0.432 um grid of sites and M5
# tracks: 8.208 um channels (19 steps, within the 12 um limit), and 6.912 um end
# margins for the halo, the edge pins' buffers and the partitions' vertical scan wires.
# The south strip holds eight rows for the south port buffers under their pins. The
# north strip is sized from its cells at 20% after 25% of growth: its bypass selects
# and history fan-in need horizontal tracks more than area, and at 45% (6.48 um) global
# routing overflowed along the whole strip and spilled over the north partitions (r09).
# The spine needs one track a horizontal bus on M4 and M6 at a routing share of 50%.
export IRF_PARTITION_GAP = 8.208
export IRF_END_MARGIN = 6.912
export IRF_SOUTH_STRIP = 2.16
export IRF_ASPECT = 2.0
export IRF_SPINE_ROUTING = 50
export IRF_STRIP_UTILIZATION = 20
export IRF_GROWTH = 1.25
export IRF_NORTH_UNITS = u_writeback u_bypass u_issue/stage[234]_*
export IRF_WEST_UNITS = u_wsu u_cfg_port u_cfg_reset_core_sync u_cfg_reset_cfg_sync
export IRF_EAST_UNITS = u_issue
export IRF_SPINE_UNITS = u_crossbar u_core_reset_sync
export PRE_FLOORPLAN_TCL = $(IRF_FLOW)/irf_top/outline.tcl
export FOOTPRINT_TCL = $(IRF_FLOW)/irf_top/pins.tcl
export POST_FLOORPLAN_TCL = $(IRF_FLOW)/irf_top/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(IRF_FLOW)/irf_top/partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(IRF_FLOW)/irf_top/pdn.tcl
export IRF_M7_STRAP = 0.288 0.384 5.4 1.35
# M8 and M9 straps at the deck's widest (2 um) and a pitch of a sixth of the bump pitch:
# at 1.6 um every 21.6 um the mesh read 2.7% VDD and 4.2% VSS from the bumps (r11).
export IRF_MESH_STRAP = 2.0 1.2 7.2 4.0
# bump pitch and pad size that the M8 and M9 mesh serves (flow/irf_top/bumps.py)
export IRF_BUMPS = 43.2 16

# placement
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(IRF_FLOW)/irf_top/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(IRF_FLOW)/irf_top/post_global_place.tcl
export POST_RESIZE_TCL = $(IRF_FLOW)/irf_top/post_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(IRF_FLOW)/irf_top/region_members.tcl
# Routing took about 20 ps of setup and hold from the global-route figures (r10).
export SETUP_SLACK_MARGIN = 20
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# Buffers that timing-driven placement keeps join no group, and the placer packs them
# far from their nets (at the north edge). Its repair stays virtual, and the resizer
# step buffers on the placed nets.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 0

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf gates and leaf buffers have delay tables within 2 ps of each other at SS, and
# drive a full leaf (16 registers in a 20 um box, about 17 fF) at 47 ps of slew at SS.
export IRF_LEAF_GATE = ICGx5_ASAP7_75t_L
export IRF_LEAF_BUFFER = BUFx5_ASAP7_75t_L
export IRF_LEAF_SIZE = 16
export IRF_CLUSTER_DIAMETER = 20
# The top's clock wires grew by 29 ps from placement estimates to routing (r11).
export IRF_CLOCK_GROWTH = 29
export IRF_CLOCK_TOLERANCE = 8
export IRF_TAP_BUFFER = BUFx4_ASAP7_75t_L
# delay of one stage of a tap's delay chain at SS
export IRF_TAP_STEP = 28
export IRF_TRIM_BUFFER = BUFx2_ASAP7_75t_L
# delay of one trim buffer into a leaf driver's clock pin at SS
export IRF_TRIM_STEP = 22
export PRE_CTS_TCL = $(IRF_FLOW)/irf_top/clock_tree.tcl
export POST_CTS_TCL = $(IRF_FLOW)/irf_top/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 25

# The scan_en and crossbar nets that span the spine read up to 0.62 ns of slew at
# sign-off against 0.32 (r10): slew and capacitance are repaired with margin, and no
# gate is cloned in timing repair, since clones were left on long nets without repair.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export SKIP_GATE_CLONING = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# final: the partitions' GDS is merged; its register-file macros have no layout
export ADDITIONAL_GDS = $(IRF_ROOT)/build/irf_part/results/asap7/irf_part/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*
export PRE_FINAL_REPORT_TCL = $(IRF_FLOW)/irf_top/pre_final.tcl
# The drop of the top's mesh from its bumps is the sign-off run's (ir); the flow's own
# analysis, fed over all top straps, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
