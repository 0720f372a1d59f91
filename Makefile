ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

NUM_CORES := 4
# detailed routing is most of the run, so it gets more threads, pinned as well
ROUTE_CORES := 10
STAGE := $(ROOT)/flow/common/stage.sh
PLATFORM_COPY := $(ROOT)/build/platform/asap7
PLATFORM_STAMP := $(PLATFORM_COPY)/.source.sha256

# the platform assigns DONT_USE_CELLS, so the full list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: platform
platform:
	$(ROOT)/flow/platform/setup.sh

$(PLATFORM_STAMP):
	$(ROOT)/flow/platform/setup.sh

# partition
PART_WORK := $(ROOT)/build/irf_part
PART_CONFIG := $(ROOT)/flow/irf_part/config.mk
PART_RESULTS := $(PART_WORK)/results/asap7/irf_part/base
PART_STAMPS := $(PART_WORK)/stamps
# ORFS gets several goals for one stage with no order among them, so it runs at -j1 under
# any outer -j
PART_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) \
  WORK_HOME=$(PART_WORK) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)' $(PART_OVERRIDES)
PART_RTL := $(addprefix $(ROOT)/rtl/,irf_part.v irf_part_window.v irf_part_swap.v irf_sram_64x64.v irf_clock_gate.v irf_sync.v irf_sync_clear.v)
PART_BASE := $(PART_CONFIG) $(ROOT)/constraints/irf_part.sdc $(PLATFORM_STAMP) $(ROOT)/flow/common/checks.tcl
PART_SCRIPTS := $(ROOT)/flow/irf_part
COMMON_SCRIPTS := $(ROOT)/flow/common
# the shared scripts that the partition's stages source
PART_COMMON := $(addprefix $(COMMON_SCRIPTS)/,checks.tcl pins.tcl clock.tcl scan.tcl)

.PHONY: irf_part-synth irf_part-floorplan irf_part-place irf_part-cts irf_part-grt irf_part-route irf_part-final irf_part-abstract

irf_part-synth: $(PLATFORM_STAMP)
	$(ROOT)/flow/platform/setup.sh
	$(STAGE) $(PART_STAMPS)/synth $(PART_WORK)/synth.log \
	  -i $(PART_BASE) $(PART_RTL) $(PART_SCRIPTS)/post_synth.tcl \
	  -o $(PART_RESULTS)/1_synth.odb \
	  -- $(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(STAGE) $(PART_STAMPS)/synth_report $(PART_WORK)/synth_report.log \
	  -i $(PART_STAMPS)/synth $(PART_SCRIPTS)/report_synth.tcl \
	  -o $(PART_WORK)/synth_report.txt \
	  -- $(PART_ORFS) IRF_REPORT=$(PART_WORK)/synth_report.txt RUN_SCRIPT=$(PART_SCRIPTS)/report_synth.tcl RUN_LOG_NAME_STEM=1_9_report run
	cat $(PART_WORK)/synth_report.txt

irf_part-floorplan: irf_part-synth
	$(STAGE) $(PART_STAMPS)/floorplan $(PART_WORK)/floorplan.log \
	  -i $(PART_BASE) $(PART_STAMPS)/synth $(PART_COMMON) $(addprefix $(PART_SCRIPTS)/,scan_swap.tcl pins.tcl macros.tcl pdn.tcl post_pdn.tcl) \
	  -o $(PART_RESULTS)/2_floorplan.odb \
	  -- $(PART_ORFS) do-floorplan

irf_part-place: irf_part-floorplan
	$(STAGE) $(PART_STAMPS)/place $(PART_WORK)/place.log \
	  -i $(PART_BASE) $(PART_STAMPS)/floorplan $(PART_COMMON) $(addprefix $(PART_SCRIPTS)/,scan_stitch.tcl post_resize.tcl post_place.tcl) \
	  -o $(PART_RESULTS)/3_place.odb \
	  -- $(PART_ORFS) do-place
	$(STAGE) $(PART_STAMPS)/place_report $(PART_WORK)/place_report.log \
	  -i $(PART_STAMPS)/place $(PART_SCRIPTS)/report_place.tcl \
	  -o $(PART_WORK)/place_report.txt $(PART_WORK)/place.png \
	  -- env QT_QPA_PLATFORM=offscreen $(PART_ORFS) IRF_REPORT=$(PART_WORK)/place_report.txt IRF_IMAGE=$(PART_WORK)/place.png RUN_SCRIPT=$(PART_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=3_9_report run
	cat $(PART_WORK)/place_report.txt

irf_part-cts: irf_part-place
	$(STAGE) $(PART_STAMPS)/cts $(PART_WORK)/cts.log \
	  -i $(PART_BASE) $(PART_STAMPS)/place $(PART_COMMON) $(addprefix $(PART_SCRIPTS)/,pre_cts.tcl post_cts.tcl) \
	  -o $(PART_RESULTS)/4_cts.odb \
	  -- $(PART_ORFS) do-cts
	$(STAGE) $(PART_STAMPS)/cts_report $(PART_WORK)/cts_report.log \
	  -i $(PART_STAMPS)/cts $(COMMON_SCRIPTS)/report_stage.tcl \
	  -o $(PART_WORK)/cts_report.txt \
	  -- $(PART_ORFS) IRF_STAGE=4_cts IRF_REPORT=$(PART_WORK)/cts_report.txt IRF_FLOOR='$(PART_CTS_FLOOR)' RUN_SCRIPT=$(COMMON_SCRIPTS)/report_stage.tcl RUN_LOG_NAME_STEM=4_9_report run
	cat $(PART_WORK)/cts_report.txt

# routing starts only from a tree whose setup and hold slack (ps) are at least these
PART_CTS_FLOOR := -10 0

# global routing stops on overflow, so detailed routing never starts from a congested guide
irf_part-grt: irf_part-cts
	$(STAGE) $(PART_STAMPS)/grt $(PART_WORK)/grt.log \
	  -i $(PART_BASE) $(PART_STAMPS)/cts_report $(PART_COMMON) \
	  -o $(PART_RESULTS)/5_1_grt.odb \
	  -- $(PART_ORFS) do-5_1_grt

irf_part-route: irf_part-grt
	$(STAGE) $(PART_STAMPS)/route $(PART_WORK)/route.log \
	  -i $(PART_BASE) $(PART_STAMPS)/grt $(PART_COMMON) \
	  -o $(PART_RESULTS)/5_route.odb \
	  -- $(PART_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

irf_part-final: irf_part-route
	$(STAGE) $(PART_STAMPS)/final $(PART_WORK)/final.log \
	  -i $(PART_BASE) $(PART_STAMPS)/route $(PART_COMMON) \
	  -o $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.spef \
	  -- $(PART_ORFS) do-finish do-gds
	$(STAGE) $(PART_STAMPS)/final_report $(PART_WORK)/final_report.log \
	  -i $(PART_STAMPS)/final $(COMMON_SCRIPTS)/report_stage.tcl \
	  -o $(PART_WORK)/final_report.txt $(PART_WORK)/final.png \
	  -- env QT_QPA_PLATFORM=offscreen $(PART_ORFS) IRF_STAGE=6_final IRF_SPEF=$(PART_RESULTS)/6_final.spef IRF_REPORT=$(PART_WORK)/final_report.txt IRF_IMAGE=$(PART_WORK)/final.png RUN_SCRIPT=$(COMMON_SCRIPTS)/report_stage.tcl RUN_LOG_NAME_STEM=6_9_report run
	cat $(PART_WORK)/final_report.txt

# views of the hardened partition for the top, one session a corner, from an SDC without port drivers
PART_CORNERS := slow fast typical
PART_ABSTRACT := $(PART_WORK)/abstract
irf_part-abstract: irf_part-final
	$(STAGE) $(PART_STAMPS)/abstract $(PART_WORK)/abstract.log \
	  -i $(PART_BASE) $(PART_STAMPS)/final $(addprefix $(COMMON_SCRIPTS)/,abstract.sh abstract.tcl liberty_limit.tcl) \
	  -o $(addprefix $(PART_ABSTRACT)/irf_part_,$(addsuffix .lib,$(PART_CORNERS))) $(PART_ABSTRACT)/irf_part.lef \
	  -- $(COMMON_SCRIPTS)/abstract.sh $(PART_RESULTS) $(PART_ABSTRACT) $(PART_CORNERS) -- $(PART_ORFS)

# flow through placement with the checks that stop it
.PHONY: ci-place
ci-place: irf_part-place
	$(STAGE) $(PART_STAMPS)/ci_place $(PART_WORK)/ci_place.log \
	  -i $(PART_STAMPS)/place $(COMMON_SCRIPTS)/ci_checks.tcl \
	  -- $(PART_ORFS) IRF_ODB=3_place.odb RUN_SCRIPT=$(COMMON_SCRIPTS)/ci_checks.tcl RUN_LOG_NAME_STEM=3_9_ci run

-include flow/irf_top.mk
-include flow/ci.mk
-include flow/signoff.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/lp.mk
