# Functional ECO of the released top: the BUSY flag in STATE. The RTL, model and bench
# stay frozen; the ECO's changes are a patch that is applied to a copy under build/eco.
ECO_PATCH := $(ROOT)/eco/busy_flag.patch
ECO_SOURCES := $(ROOT)/build/eco
ECO_STAMPS := $(ECO_SOURCES)/stamps
ECO_FROZEN := $(wildcard $(ROOT)/rtl/*.v) $(ROOT)/tb/irf_model.sv $(ROOT)/tb/irf_top_tb.sv $(ROOT)/tb/models

.PHONY: eco-sources
eco-sources:
	$(STAGE) $(ECO_STAMPS)/sources $(ECO_SOURCES)/sources.log \
	  -i $(ECO_PATCH) $(ECO_FROZEN) \
	  -o $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb \
	  -- sh -c 'rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb && mkdir -p $(ECO_SOURCES) && cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SOURCES)/ && patch -p1 -d $(ECO_SOURCES) --no-backup-if-mismatch < $(ECO_PATCH)'

# The ECO stage on the released top's final database (the timing ECO variant), as a
# flow variant of its own: the patched RTL's synthesis, its cones copied into the
# database, placement without moving the released cells, incremental routing, an
# extraction in a session of its own, repair of what the change touched, then the
# final report and GDS.
IRF_BUSY_RESULTS := $(IRF_TOP_WORK)/results/asap7/irf_top/busy
IRF_BUSY_RTL := $(addprefix $(ECO_SOURCES)/rtl/,irf_top.v irf_issue.v irf_wsu.v irf_crossbar.v irf_writeback.v irf_bypass.v irf_cfg_port.v irf_clock_gate.v irf_sync.v irf_sync_clear.v)
IRF_BUSY_ORFS = $(IRF_TOP_ORFS) FLOW_VARIANT=busy 'IRF_TOP_RTL=$(IRF_BUSY_RTL)'
IRF_BUSY_SESSION = $(IRF_BUSY_ORFS) NUM_CORES=$(IRF_TOP_ROUTE_CORES) IRF_ECO_SETUP_MARGIN=10 IRF_ECO_HOLD_MARGIN=12
IRF_BUSY_COMMON := $(addprefix $(IRF_TOP_SCRIPTS)/,eco_busy_load.tcl eco_procs.tcl clock_leaves.tcl) $(IRF_TOP_COMMON)/clock.tcl
IRF_BUSY_LIBS = $(filter-out %FAKE.lib,$(wildcard $(IRF_TOP_ROOT)/build/platform/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_*.lib*)) $(IRF_TOP_VIEWS)/irf_part_slow.lib

.PHONY: irf_top-busy-synth irf_top-busy

irf_top-busy-synth: eco-sources irf_top-platform
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/busy_synth $(IRF_TOP_WORK)/busy_synth.log \
	  -i $(IRF_TOP_BASE) $(IRF_BUSY_RTL) $(IRF_TOP_VIEWS) \
	  -o $(IRF_BUSY_RESULTS)/1_2_yosys.v \
	  -- $(IRF_BUSY_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/busy_flat $(IRF_TOP_WORK)/busy_flat.log \
	  -i $(IRF_TOP_STAMPS)/busy_synth $(IRF_TOP_SCRIPTS)/eco_flatten.tcl \
	  -o $(IRF_BUSY_RESULTS)/1_3_flat.json \
	  -- env 'IRF_ECO_LIBS=$(IRF_BUSY_LIBS)' IRF_ECO_SYNTH=$(IRF_BUSY_RESULTS)/1_2_yosys.v IRF_ECO_FLAT=$(IRF_BUSY_RESULTS)/1_3_flat.json \
	     yosys -q -c $(IRF_TOP_SCRIPTS)/eco_flatten.tcl

irf_top-busy: irf_top-busy-synth irf_top-eco
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/busy_edit $(IRF_TOP_WORK)/busy_edit.log \
	  -i $(IRF_TOP_BASE) $(IRF_TOP_STAMPS)/eco_final $(IRF_TOP_STAMPS)/busy_flat $(IRF_BUSY_COMMON) \
	     $(addprefix $(IRF_TOP_SCRIPTS)/,eco_busy_edit.tcl eco_cones.py) \
	  -o $(IRF_BUSY_RESULTS)/7_1_edit.odb \
	  -- $(IRF_BUSY_SESSION) IRF_ECO_START=../eco/6_final.odb IRF_ECO_START_SDC=../eco/6_final.sdc \
	     IRF_ECO_NETLIST=$(IRF_BUSY_RESULTS)/1_3_flat.json \
	     RUN_SCRIPT=$(IRF_TOP_SCRIPTS)/eco_busy_edit.tcl RUN_LOG_NAME_STEM=8_1_busy_edit run
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/busy_extract $(IRF_TOP_WORK)/busy_extract.log \
	  -i $(IRF_TOP_STAMPS)/busy_edit $(IRF_BUSY_COMMON) $(IRF_TOP_SCRIPTS)/eco_busy_extract.tcl \
	  -o $(IRF_BUSY_RESULTS)/7_1_edit.spef \
	  -- $(IRF_BUSY_SESSION) IRF_ECO_START=7_1_edit.odb IRF_ECO_START_SDC=../eco/6_final.sdc \
	     RUN_SCRIPT=$(IRF_TOP_SCRIPTS)/eco_busy_extract.tcl RUN_LOG_NAME_STEM=8_2_busy_extract run
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/busy_repair $(IRF_TOP_WORK)/busy_repair.log \
	  -i $(IRF_TOP_STAMPS)/busy_extract $(IRF_BUSY_COMMON) $(IRF_TOP_SCRIPTS)/eco_busy_repair.tcl \
	  -o $(IRF_BUSY_RESULTS)/6_1_fill.odb \
	  -- $(IRF_BUSY_SESSION) IRF_ECO_START=7_1_edit.odb IRF_ECO_START_SDC=../eco/6_final.sdc \
	     RUN_SCRIPT=$(IRF_TOP_SCRIPTS)/eco_busy_repair.tcl RUN_LOG_NAME_STEM=8_3_busy_repair run
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/busy_final $(IRF_TOP_WORK)/busy_final.log \
	  -i $(IRF_TOP_STAMPS)/busy_repair $(IRF_TOP_SCRIPTS)/pre_final.tcl $(IRF_TOP_PART_GDS) \
	  -o $(IRF_BUSY_RESULTS)/6_final.odb $(IRF_BUSY_RESULTS)/6_final.gds $(IRF_BUSY_RESULTS)/6_final.spef \
	  -- $(IRF_BUSY_ORFS) do-6_report do-gds
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/busy_report $(IRF_TOP_WORK)/busy_report.log \
	  -i $(IRF_TOP_STAMPS)/busy_final $(IRF_TOP_COMMON)/report_stage.tcl \
	  -o $(IRF_TOP_WORK)/busy_report.txt $(IRF_TOP_WORK)/busy.png \
	  -- env QT_QPA_PLATFORM=offscreen $(IRF_BUSY_ORFS) IRF_STAGE=6_final IRF_SPEF=$(IRF_BUSY_RESULTS)/6_final.spef IRF_REPORT=$(IRF_TOP_WORK)/busy_report.txt IRF_IMAGE=$(IRF_TOP_WORK)/busy.png RUN_SCRIPT=$(IRF_TOP_COMMON)/report_stage.tcl RUN_LOG_NAME_STEM=8_9_report run
	cat $(IRF_TOP_WORK)/busy_report.txt

# The ECO's bench on the released RTL, where the BUSY case must fail: a design file and
# configuration made from the ECO's, with the frozen RTL in place of the patched copy
# and only the run that holds the BUSY case.
ECO_RELEASED := $(ROOT)/build/eco_released
.PHONY: eco-bench-released
eco-bench-released: eco-sources
	@mkdir -p $(ECO_RELEASED)
	python3 -c 'import json, sys; d = json.load(open("eco/design.json")); d["files"] = [f.replace("build/eco/rtl/", "rtl/") for f in d["files"]]; d["bench"]["plusargs"] = [p for p in d["bench"]["plusargs"] if "busy" in p]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO_RELEASED)/design.json
	sed -e 's|^design = .*|design = "build/eco_released/design.json"|' -e 's|^name = "irf_top-eco"|name = "irf_top-eco-released"|' signoff/irf_top_eco.toml > $(ECO_RELEASED)/irf_top_eco.toml
	! signoff run $(ECO_RELEASED)/irf_top_eco.toml -j 1 --only design,bench --out build/signoff/eco_released > $(ECO_RELEASED)/bench.log 2>&1
	grep -q 'SIGNOFF FAIL' $(ECO_RELEASED)/bench.log
	grep -m 3 'ERROR.*busy:.*BUSY 0' build/signoff/eco_released/bench/run.*.log
