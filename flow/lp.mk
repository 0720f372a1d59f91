# Revision 1.3: the partition with lower power, from a patch of its RTL applied to a copy
# under build/lp. It builds with the partition's rules in a work folder of its own, with the
# macros' clock gates held out of the tree and balanced after it.
LP_PATCH := $(ROOT)/eco/part_power.patch
LP_SOURCES := $(ROOT)/build/lp
LP_STAMPS := $(LP_SOURCES)/stamps
LP_FROZEN := $(wildcard $(ROOT)/rtl/*.v)
LP_RTL := $(addprefix $(LP_SOURCES)/rtl/,irf_isolate.v irf_part.v irf_part_window.v irf_part_swap.v irf_sram_64x64.v irf_clock_gate.v irf_sync.v irf_sync_clear.v)
LP_WORK := $(ROOT)/build/irf_part_lp
LP_RESULTS := $(LP_WORK)/results/asap7/irf_part/lp
LP_ABSTRACT := $(LP_WORK)/abstract
LP_SCRIPTS := $(addprefix $(ROOT)/flow/irf_part/,lp_pre_cts.tcl lp_post_cts.tcl lp_post_clock.tcl) $(ROOT)/flow/common/clock_macro_gates.tcl
LP_PART_MAKE = $(MAKE) --no-print-directory PART_WORK=$(LP_WORK) PART_RESULTS=$(LP_RESULTS) \
  PART_STAMPS=$(LP_WORK)/stamps PART_ABSTRACT=$(LP_ABSTRACT) 'PART_RTL=$(LP_RTL)' \
  'PART_BASE=$(PART_BASE) $(LP_SCRIPTS)' \
  'PART_OVERRIDES=FLOW_VARIANT=lp IRF_PART_RTL="$(LP_RTL)" PRE_CTS_TCL=$(ROOT)/flow/irf_part/lp_pre_cts.tcl POST_CTS_TCL=$(ROOT)/flow/irf_part/lp_post_cts.tcl'

.PHONY: lp-sources irf_part_lp-place irf_part_lp-cts irf_part_lp-grt irf_part_lp-final irf_part_lp-eco irf_part_lp-abstract

lp-sources:
	$(STAGE) $(LP_STAMPS)/sources $(LP_SOURCES)/sources.log \
	  -i $(LP_PATCH) $(LP_FROZEN) \
	  -o $(LP_SOURCES)/rtl \
	  -- sh -c 'rm -rf $(LP_SOURCES)/rtl && mkdir -p $(LP_SOURCES) && cp -r $(ROOT)/rtl $(LP_SOURCES)/ && patch -p1 -d $(LP_SOURCES) --no-backup-if-mismatch < $(LP_PATCH)'

irf_part_lp-place irf_part_lp-cts irf_part_lp-grt irf_part_lp-final: irf_part_lp-%: lp-sources
	$(LP_PART_MAKE) irf_part-$*

# ECO on the routed partition, as a flow variant of its own: nets whose loads come near
# the slew limit are split with a buffer, the touched nets are routed again, then the
# final report, GDS and the views. Every later step reads the variant's results.
LP_ECO_RESULTS := $(LP_WORK)/results/asap7/irf_part/lp_eco
LP_ECO_STAMPS := $(LP_WORK)/stamps
LP_ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) \
  WORK_HOME=$(LP_WORK) 'DONT_USE_CELLS=$(DONT_USE)' FLOW_VARIANT=lp_eco IRF_PART_RTL="$(LP_RTL)"
LP_ECO_SCRIPTS := $(ROOT)/flow/irf_part/lp_eco.tcl $(ROOT)/flow/irf_top/eco_procs.tcl

irf_part_lp-eco: irf_part_lp-final
	$(STAGE) $(LP_ECO_STAMPS)/eco $(LP_WORK)/eco.log \
	  -i $(PART_BASE) $(LP_SCRIPTS) $(LP_ECO_STAMPS)/final $(LP_ECO_SCRIPTS) \
	  -o $(LP_ECO_RESULTS)/6_1_fill.odb $(LP_ECO_RESULTS)/6_1_fill.sdc $(LP_ECO_RESULTS)/6_final.sdc \
	  -- $(LP_ECO_ORFS) NUM_CORES=$(ROUTE_CORES) IRF_ECO_SLEW_MARGIN=10 \
	     RUN_SCRIPT=$(ROOT)/flow/irf_part/lp_eco.tcl RUN_LOG_NAME_STEM=7_1_eco run
	$(STAGE) $(LP_ECO_STAMPS)/eco_final $(LP_WORK)/eco_final.log \
	  -i $(LP_ECO_STAMPS)/eco \
	  -o $(addprefix $(LP_ECO_RESULTS)/6_final.,odb def v spef gds) \
	  -- $(LP_ECO_ORFS) NUM_CORES=$(NUM_CORES) do-6_report do-gds
	$(STAGE) $(LP_ECO_STAMPS)/eco_report $(LP_WORK)/eco_report.log \
	  -i $(LP_ECO_STAMPS)/eco_final $(COMMON_SCRIPTS)/report_stage.tcl \
	  -o $(LP_WORK)/eco_report.txt $(LP_WORK)/eco.png \
	  -- env QT_QPA_PLATFORM=offscreen $(LP_ECO_ORFS) NUM_CORES=$(NUM_CORES) IRF_STAGE=6_final IRF_SPEF=$(LP_ECO_RESULTS)/6_final.spef IRF_REPORT=$(LP_WORK)/eco_report.txt IRF_IMAGE=$(LP_WORK)/eco.png RUN_SCRIPT=$(COMMON_SCRIPTS)/report_stage.tcl RUN_LOG_NAME_STEM=7_9_report run
	cat $(LP_WORK)/eco_report.txt

irf_part_lp-abstract: irf_part_lp-eco
	$(STAGE) $(LP_ECO_STAMPS)/eco_abstract $(LP_WORK)/eco_abstract.log \
	  -i $(PART_BASE) $(LP_ECO_STAMPS)/eco_final $(addprefix $(COMMON_SCRIPTS)/,abstract.sh abstract.tcl liberty_limit.tcl) \
	  -o $(addprefix $(LP_ABSTRACT)/irf_part_,$(addsuffix .lib,$(PART_CORNERS))) $(LP_ABSTRACT)/irf_part.lef \
	  -- $(COMMON_SCRIPTS)/abstract.sh $(LP_ECO_RESULTS) $(LP_ABSTRACT) $(PART_CORNERS) -- $(LP_ECO_ORFS) NUM_CORES=$(NUM_CORES)

# The top of revision 1.3 is revision 1.2's database. Only its GDS is merged again, with the
# new partition's layout in place of the released one.
IRF_TOP_LP_RESULTS := $(IRF_TOP_WORK)/results/asap7/irf_top/lp
.PHONY: irf_top_lp-gds
irf_top_lp-gds: irf_top-busy irf_part_lp-abstract
	mkdir -p $(IRF_TOP_LP_RESULTS) $(IRF_TOP_WORK)/logs/asap7/irf_top/lp
	cp $(addprefix $(IRF_BUSY_RESULTS)/6_final.,odb def spef sdc v) $(IRF_TOP_LP_RESULTS)/
	$(IRF_TOP_STAGE) $(IRF_TOP_STAMPS)/lp_gds $(IRF_TOP_WORK)/lp_gds.log \
	  -i $(IRF_TOP_STAMPS)/busy_final $(LP_ECO_RESULTS)/6_final.gds \
	  -o $(IRF_TOP_LP_RESULTS)/6_final.gds \
	  -- $(IRF_TOP_ORFS) FLOW_VARIANT=lp ADDITIONAL_GDS=$(LP_ECO_RESULTS)/6_final.gds do-gds

# the abstract of revision 1.3 must be revision 1.2's, since the top's layout rests on it
.PHONY: check-lp-abstract
check-lp-abstract: irf_part-abstract irf_part_lp-abstract
	cmp $(PART_ABSTRACT)/irf_part.lef $(LP_ABSTRACT)/irf_part.lef
	@echo "PASS lp abstract: the partition's LEF of revision 1.3 equals revision 1.2's"

# revision 1.3's top database must be revision 1.2's, byte for byte
.PHONY: check-lp-top
check-lp-top: irf_top_lp-gds
	cmp $(IRF_BUSY_RESULTS)/6_final.odb $(IRF_TOP_LP_RESULTS)/6_final.odb
	cmp $(IRF_BUSY_RESULTS)/6_final.def $(IRF_TOP_LP_RESULTS)/6_final.def
	cmp $(IRF_BUSY_RESULTS)/6_final.v $(IRF_TOP_LP_RESULTS)/6_final.v
	@echo "PASS lp top: the database, DEF and netlist of revision 1.3's top are revision 1.2's"

.PHONY: signoff-part-lp signoff-top-lp
signoff-part-lp: irf_part_lp-abstract
	signoff run signoff/irf_part_lp.toml -j 5 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/irf_part-lp

# its levels, power and ir checks read the new partition's report
signoff-top-lp: irf_part_lp-abstract irf_top_lp-gds eco-sources
	signoff run signoff/irf_top_lp.toml -j 5 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/irf_top-lp

# the project's checks on revision 1.3: its partition's database, the BUSY top with the
# new partition's RTL, and flat timing of revision 1.2's top with the new partition
LP_TOP_SOURCES := $(LP_SOURCES)/top_rtl
.PHONY: lp-top-sources checks-lp check-vt-lp check-scan-lp check-xprop-lp check-ir-split-lp check-flat-lp
lp-top-sources: eco-sources lp-sources
	rm -rf $(LP_TOP_SOURCES)
	cp -r $(ECO_SOURCES)/rtl $(LP_TOP_SOURCES)
	cp $(addprefix $(LP_SOURCES)/rtl/,irf_isolate.v irf_part.v irf_part_window.v irf_part_swap.v irf_sram_64x64.v) $(LP_TOP_SOURCES)/

checks-lp: check-lp-abstract check-lp-top check-lp-arcs check-vt-lp check-scan-lp check-xprop-lp check-ir-split-lp check-flat-lp

check-vt-lp:
	@mkdir -p $(CHECKS_OUT)
	VT_DB=$(LP_ECO_RESULTS)/6_final.odb VT_LEVEL=irf_part VT_REPORT=$(CHECKS_OUT)/vt_irf_part_lp.txt \
	  openroad -exit -no_init checks/vt_report.tcl

check-scan-lp:
	checks/scan_shift irf_part $(LP_ECO_RESULTS)/6_final.odb $(CHECKS_OUT)/scan_irf_part_lp

check-xprop-lp: lp-top-sources
	XPROP_RTL=$(LP_TOP_SOURCES) checks/xprop $(CHECKS_OUT)/xprop_lp

check-ir-split-lp:
	checks/ir_split build/signoff/irf_part-lp/report.json build/signoff/irf_top-lp/report.json irf_top-lp irf_part-lp

check-flat-lp:
	FLAT_TOP_NETLIST=$(CHECKS_BUSY)/6_final.v FLAT_TOP_SPEF=$(CHECKS_BUSY)/6_final.spef \
	  FLAT_PART_NETLIST=$(LP_ECO_RESULTS)/6_final.v FLAT_PART_SPEF=$(LP_ECO_RESULTS)/6_final.spef \
	  FLAT_SUMMARY=$(CHECKS_OUT)/flat_timing_lp.txt checks/flat_timing $(CHECKS_OUT)/flat_timing_lp

# the top's timing rests on the partition's boundary arcs and insertion at SS, which may not
# be slower than revision 1.2's; hold is judged by the top's sign-off and flat timing
.PHONY: check-lp-arcs
check-lp-arcs: irf_part-abstract irf_part_lp-abstract
	@mkdir -p $(CHECKS_OUT)
	checks/liberty_arcs $(PART_ABSTRACT)/irf_part_slow.lib $(LP_ABSTRACT)/irf_part_slow.lib > $(CHECKS_OUT)/liberty_arcs_lp.txt; \
	  status=$$?; grep -v '^ok' $(CHECKS_OUT)/liberty_arcs_lp.txt | tail -n 40; exit $$status

# the two comparisons of revision 1.3, once on a different input, where each must fail
.PHONY: check-lp-bad
check-lp-bad:
	@mkdir -p $(CHECKS_OUT)
	sed '0,/RECT  /s/RECT  \([0-9.]*\) /RECT  1\1 /' $(PART_ABSTRACT)/irf_part.lef > $(CHECKS_OUT)/irf_part_bad.lef
	! cmp -s $(PART_ABSTRACT)/irf_part.lef $(CHECKS_OUT)/irf_part_bad.lef
	! cmp -s $(IRF_BUSY_RESULTS)/6_final.def $(IRF_TOP_WORK)/results/asap7/irf_top/eco/6_final.def
	@echo "PASS lp bad: a LEF with one rectangle moved and the timing ECO's DEF both differ"
