IRF_TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
IRF_TOP_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
IRF_TOP_WORK := $(IRF_TOP_ROOT)/build/irf_top
IRF_TOP_CONFIG := $(IRF_TOP_ROOT)/flow/irf_top/config.mk
IRF_TOP_RESULTS := $(IRF_TOP_WORK)/results/asap7/irf_top/base
IRF_TOP_STAMPS := $(IRF_TOP_WORK)/stamps
IRF_TOP_STAGE := $(IRF_TOP_ROOT)/flow/common/stage.sh
IRF_TOP_SCRIPTS := $(IRF_TOP_ROOT)/flow/irf_top
IRF_TOP_COMMON := $(IRF_TOP_ROOT)/flow/common
IRF_TOP_PLATFORM_STAMP := $(IRF_TOP_ROOT)/build/platform/asap7/.source.sha256

# Partition views: the hardened partition's abstract when it exists, else a stand-in of
# the partition's outline (die of the partition flow), generated under build/.
IRF_TOP_ABSTRACT := $(IRF_TOP_ROOT)/build/irf_part/abstract
IRF_TOP_STANDIN := $(IRF_TOP_WORK)/standin
IRF_TOP_STANDIN_OUTLINE := 90.72 78.84
IRF_TOP_VIEWS := $(if $(wildcard $(IRF_TOP_ABSTRACT)/irf_part.lef),$(IRF_TOP_ABSTRACT),$(IRF_TOP_STANDIN))

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
IRF_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# at -j1, as the partition's flow
IRF_TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(IRF_TOP_FLOW_HOME)/Makefile FLOW_HOME=$(IRF_TOP_FLOW_HOME) \
  DESIGN_CONFIG=$(IRF_TOP_CONFIG) WORK_HOME=$(IRF_TOP_WORK) NUM_CORES=4 \
  'DONT_USE_CELLS=$(IRF_TOP_DONT_USE)' IRF_PART_DIR=$(IRF_TOP_VIEWS) $(IRF_TOP_OVERRIDES)

IRF_TOP_RTL := $(addprefix $(IRF_TOP_ROOT)/rtl/,irf_top.v irf_issue.v irf_wsu.v irf_crossbar.v irf_writeback.v irf_bypass.v irf_cfg_port.v irf_clock_gate.v irf_sync.v irf_sync_clear.v)
IRF_TOP_BASE := $(IRF_TOP_CONFIG) $(IRF_TOP_ROOT)/constraints/irf_top.sdc $(IRF_TOP_PLATFORM_STAMP)
IRF_TOP_FLOORPLAN_SCRIPTS := $(addprefix $(IRF_TOP_SCRIPTS)/,geometry.tcl outline.tcl pins.tcl scan_swap.tcl partitions.tcl pdn.tcl)
IRF_TOP_PLACE_SCRIPTS := $(addprefix $(IRF_TOP_SCRIPTS)/,scan_stitch.tcl port_buffers.tcl post_global_place.tcl post_resize.tcl region_members.tcl)

.PHONY: irf_top-platform irf_top-views irf_top-synth irf_top-floorplan irf_top-place irf_top-place-report
.PHONY: irf_top-cts irf_top-ci-synth irf_top-ci-place

irf_top-platform:
	$(IRF_TOP_ROOT)/flow/platform/setup.sh

irf_top-views:
ifeq ($(IRF_TOP_VIEWS),$(IRF_TOP_STANDIN))
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/standin $(IRF_TOP_WORK)/standin.log \
	  -i $(IRF_TOP_SCRIPTS)/make_standin.py \
	  -o $(IRF_TOP_STANDIN)/irf_part.lef $(IRF_TOP_STANDIN)/irf_part_slow.lib $(IRF_TOP_STANDIN)/irf_part_fast.lib \
	  -- python3 $(IRF_TOP_SCRIPTS)/make_standin.py $(IRF_TOP_STANDIN_OUTLINE) $(IRF_TOP_STANDIN)
else
	@echo "irf_top: partition views from $(IRF_TOP_VIEWS)"
endif

irf_top-synth: irf_top-platform irf_top-views
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/synth $(IRF_TOP_WORK)/synth.log \
	  -i $(IRF_TOP_BASE) $(IRF_TOP_RTL) $(IRF_TOP_VIEWS) \
	  -o $(IRF_TOP_RESULTS)/1_synth.odb \
	  -- $(IRF_TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

irf_top-floorplan: irf_top-synth
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/floorplan $(IRF_TOP_WORK)/floorplan.log \
	  -i $(IRF_TOP_BASE) $(IRF_TOP_STAMPS)/synth $(IRF_TOP_FLOORPLAN_SCRIPTS) $(IRF_TOP_COMMON)/pins.tcl $(IRF_TOP_COMMON)/scan.tcl \
	  -o $(IRF_TOP_RESULTS)/2_floorplan.odb \
	  -- $(IRF_TOP_ORFS) do-floorplan

irf_top-place: irf_top-floorplan
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/place $(IRF_TOP_WORK)/place.log \
	  -i $(IRF_TOP_BASE) $(IRF_TOP_STAMPS)/floorplan $(IRF_TOP_PLACE_SCRIPTS) $(IRF_TOP_COMMON)/scan.tcl \
	  -o $(IRF_TOP_RESULTS)/3_place.odb \
	  -- $(IRF_TOP_ORFS) do-place

# placed report and picture
irf_top-place-report: irf_top-place
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/place_report $(IRF_TOP_WORK)/place_report.log \
	  -i $(IRF_TOP_STAMPS)/place $(IRF_TOP_SCRIPTS)/report_place.tcl \
	  -o $(IRF_TOP_WORK)/place_report.txt $(IRF_TOP_WORK)/place_shapes.txt \
	  -- $(IRF_TOP_ORFS) IRF_REPORT=$(IRF_TOP_WORK)/place_report.txt IRF_SHAPES=$(IRF_TOP_WORK)/place_shapes.txt \
	     RUN_SCRIPT=$(IRF_TOP_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=3_9_report run
	python3 $(IRF_TOP_SCRIPTS)/place_image.py $(IRF_TOP_WORK)/place_shapes.txt $(IRF_TOP_WORK)/place.png
	cat $(IRF_TOP_WORK)/place_report.txt

# the stand-in serves synthesis and placement only
irf_top-cts: irf_top-place
	$(if $(filter $(IRF_TOP_STANDIN),$(IRF_TOP_VIEWS)),$(error irf_top-cts: the tree is built on the hardened partition's views, run make irf_part-abstract first))
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/cts $(IRF_TOP_WORK)/cts.log \
	  -i $(IRF_TOP_BASE) $(IRF_TOP_STAMPS)/place $(addprefix $(IRF_TOP_SCRIPTS)/,clock_tree.tcl post_cts.tcl clock_leaves.tcl) $(IRF_TOP_COMMON)/clock.tcl \
	  -o $(IRF_TOP_RESULTS)/4_cts.odb \
	  -- $(IRF_TOP_ORFS) do-cts

# CI on a clean checkout: synthesis, and placement held to the floorplan and scan targets,
# on the stand-in views while the hardened partition is missing
irf_top-ci-synth: irf_top-synth

irf_top-ci-place: irf_top-place-report
	FLOORPLAN_DB=$(IRF_TOP_RESULTS)/3_place.odb FLOORPLAN_LEVEL=irf_top FLOORPLAN_CONFIG=$(IRF_TOP_CONFIG) \
	  openroad -exit -no_init $(IRF_TOP_ROOT)/checks/floorplan.tcl

# after the tree: report, global route, detailed route, final and GDS
IRF_TOP_ROUTE_CORES := 10
IRF_TOP_PART_GDS := $(IRF_TOP_ROOT)/build/irf_part/results/asap7/irf_part/base/6_final.gds
.PHONY: irf_top-cts-report irf_top-grt irf_top-route irf_top-final

irf_top-cts-report: irf_top-cts
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/cts_report $(IRF_TOP_WORK)/cts_report.log \
	  -i $(IRF_TOP_STAMPS)/cts $(IRF_TOP_COMMON)/report_stage.tcl \
	  -o $(IRF_TOP_WORK)/cts_report.txt \
	  -- $(IRF_TOP_ORFS) IRF_STAGE=4_cts IRF_REPORT=$(IRF_TOP_WORK)/cts_report.txt RUN_SCRIPT=$(IRF_TOP_COMMON)/report_stage.tcl RUN_LOG_NAME_STEM=4_9_report run
	cat $(IRF_TOP_WORK)/cts_report.txt

irf_top-grt: irf_top-cts-report
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/grt $(IRF_TOP_WORK)/grt.log \
	  -i $(IRF_TOP_BASE) $(IRF_TOP_STAMPS)/cts \
	  -o $(IRF_TOP_RESULTS)/5_1_grt.odb \
	  -- $(IRF_TOP_ORFS) do-5_1_grt

irf_top-route: irf_top-grt
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/route $(IRF_TOP_WORK)/route.log \
	  -i $(IRF_TOP_BASE) $(IRF_TOP_STAMPS)/grt \
	  -o $(IRF_TOP_RESULTS)/5_route.odb \
	  -- $(IRF_TOP_ORFS) NUM_CORES=$(IRF_TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

irf_top-final: irf_top-route
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/final $(IRF_TOP_WORK)/final.log \
	  -i $(IRF_TOP_BASE) $(IRF_TOP_STAMPS)/route $(IRF_TOP_SCRIPTS)/pre_final.tcl $(IRF_TOP_PART_GDS) \
	  -o $(IRF_TOP_RESULTS)/6_final.odb $(IRF_TOP_RESULTS)/6_final.gds $(IRF_TOP_RESULTS)/6_final.spef \
	  -- $(IRF_TOP_ORFS) do-finish do-gds
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/final_report $(IRF_TOP_WORK)/final_report.log \
	  -i $(IRF_TOP_STAMPS)/final $(IRF_TOP_COMMON)/report_stage.tcl \
	  -o $(IRF_TOP_WORK)/final_report.txt $(IRF_TOP_WORK)/final.png \
	  -- env QT_QPA_PLATFORM=offscreen $(IRF_TOP_ORFS) IRF_STAGE=6_final IRF_SPEF=$(IRF_TOP_RESULTS)/6_final.spef IRF_REPORT=$(IRF_TOP_WORK)/final_report.txt IRF_IMAGE=$(IRF_TOP_WORK)/final.png RUN_SCRIPT=$(IRF_TOP_COMMON)/report_stage.tcl RUN_LOG_NAME_STEM=6_9_report run
	cat $(IRF_TOP_WORK)/final_report.txt


# Clock trim and timing ECO on the routed top, as a flow variant of its own: the early
# leaf drivers delayed and slew repaired on the final SPEF, the touched nets routed, an
# extraction in a session of its own, then setup and hold repair on it, routing, the
# final report and GDS. Sign-off reads this variant.
# The ECO's own routing moved an untouched repeater's load from 285 to 324 ps (r15
# trial), so its slew step sizes repeaters from 80% of the slew limit.
IRF_TOP_ECO_RESULTS := $(IRF_TOP_WORK)/results/asap7/irf_top/eco
.PHONY: irf_top-eco
IRF_TOP_ECO = $(IRF_TOP_ORFS) NUM_CORES=$(IRF_TOP_ROUTE_CORES) IRF_ECO_RESULTS=$(IRF_TOP_ECO_RESULTS) \
  IRF_ECO_SETUP_MARGIN=10 IRF_ECO_HOLD_MARGIN=12
IRF_TOP_ECO_COMMON := $(addprefix $(IRF_TOP_SCRIPTS)/,eco_common.tcl eco_procs.tcl clock_leaves.tcl) $(IRF_TOP_COMMON)/clock.tcl

irf_top-eco: irf_top-final
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/eco_clock $(IRF_TOP_WORK)/eco_clock.log \
	  -i $(IRF_TOP_BASE) $(IRF_TOP_STAMPS)/final $(IRF_TOP_ECO_COMMON) $(IRF_TOP_SCRIPTS)/eco_clock.tcl \
	  -o $(IRF_TOP_ECO_RESULTS)/7_1_clock.odb \
	  -- $(IRF_TOP_ECO) RUN_SCRIPT=$(IRF_TOP_SCRIPTS)/eco_clock.tcl RUN_LOG_NAME_STEM=7_1_eco_clock run
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/eco_extract $(IRF_TOP_WORK)/eco_extract.log \
	  -i $(IRF_TOP_STAMPS)/eco_clock $(IRF_TOP_ECO_COMMON) $(IRF_TOP_SCRIPTS)/eco_extract.tcl \
	  -o $(IRF_TOP_ECO_RESULTS)/7_1_clock.spef \
	  -- $(IRF_TOP_ECO) RUN_SCRIPT=$(IRF_TOP_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=7_2_eco_extract run
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/eco $(IRF_TOP_WORK)/eco.log \
	  -i $(IRF_TOP_STAMPS)/eco_extract $(IRF_TOP_ECO_COMMON) $(IRF_TOP_SCRIPTS)/eco_timing.tcl \
	  -o $(IRF_TOP_ECO_RESULTS)/6_1_fill.odb \
	  -- $(IRF_TOP_ECO) IRF_ECO_SLEW_MARGIN=20 \
	     RUN_SCRIPT=$(IRF_TOP_SCRIPTS)/eco_timing.tcl RUN_LOG_NAME_STEM=7_3_eco_timing run
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/eco_final $(IRF_TOP_WORK)/eco_final.log \
	  -i $(IRF_TOP_STAMPS)/eco $(IRF_TOP_SCRIPTS)/pre_final.tcl $(IRF_TOP_PART_GDS) \
	  -o $(IRF_TOP_ECO_RESULTS)/6_final.odb $(IRF_TOP_ECO_RESULTS)/6_final.gds $(IRF_TOP_ECO_RESULTS)/6_final.spef \
	  -- $(IRF_TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/eco_report $(IRF_TOP_WORK)/eco_report.log \
	  -i $(IRF_TOP_STAMPS)/eco_final $(IRF_TOP_COMMON)/report_stage.tcl \
	  -o $(IRF_TOP_WORK)/eco_report.txt $(IRF_TOP_WORK)/eco.png \
	  -- env QT_QPA_PLATFORM=offscreen $(IRF_TOP_ORFS) FLOW_VARIANT=eco IRF_STAGE=6_final IRF_SPEF=$(IRF_TOP_ECO_RESULTS)/6_final.spef IRF_REPORT=$(IRF_TOP_WORK)/eco_report.txt IRF_IMAGE=$(IRF_TOP_WORK)/eco.png RUN_SCRIPT=$(IRF_TOP_COMMON)/report_stage.tcl RUN_LOG_NAME_STEM=7_9_report run
	cat $(IRF_TOP_WORK)/eco_report.txt

# sign-off's bump feed points, committed; the die is the one derived in the specification
.PHONY: irf_top-bumps
irf_top-bumps:
	python3 $(IRF_TOP_SCRIPTS)/bumps.py $(IRF_TOP_CONFIG) 401.328 200.880 $(IRF_TOP_ROOT)/signoff/irf_top.bumps.toml
