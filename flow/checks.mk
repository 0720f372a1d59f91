# project checks that the sign-off command does not make
CHECKS_OUT := build/checks
CHECKS_PART_RESULTS := build/irf_part/results/asap7/irf_part/base
CHECKS_TOP_RESULTS := build/irf_top/results/asap7/irf_top/base
CHECKS_TOP_ECO := build/irf_top/results/asap7/irf_top/eco

# newest database of a level, or a missing name so that the check fails
checks_newest = $(or $(lastword $(wildcard $(addprefix $(1)/,$(2)))),$(1)/$(lastword $(2)))
CHECKS_LATE_STAGES := 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb
CHECKS_PART_DB = $(call checks_newest,$(CHECKS_PART_RESULTS),$(CHECKS_LATE_STAGES))
# the top's timing ECO variant once it exists
CHECKS_TOP_DB = $(or $(wildcard $(CHECKS_TOP_ECO)/6_final.odb),$(call checks_newest,$(CHECKS_TOP_RESULTS),3_place.odb $(CHECKS_LATE_STAGES)))
CHECKS_TOP_SCAN_DB = $(or $(wildcard $(CHECKS_TOP_ECO)/6_final.odb),$(call checks_newest,$(CHECKS_TOP_RESULTS),$(CHECKS_LATE_STAGES)))

.PHONY: checks check-vt check-vt-part check-vt-top check-scan-part check-scan-top check-xprop check-ir-split check-flat
.PHONY: checks-bad check-vt-bad check-scan-bad check-xprop-bad check-ir-split-bad check-flat-bad

checks: check-vt check-scan-part check-scan-top check-xprop check-ir-split check-flat checks-eco

check-vt: check-vt-part check-vt-top

check-vt-part:
	@mkdir -p $(CHECKS_OUT)
	VT_DB=$(CHECKS_PART_DB) VT_LEVEL=irf_part VT_REPORT=$(CHECKS_OUT)/vt_irf_part.txt \
	  openroad -exit -no_init checks/vt_report.tcl

check-vt-top:
	@mkdir -p $(CHECKS_OUT)
	VT_DB=$(CHECKS_TOP_DB) VT_LEVEL=irf_top VT_REPORT=$(CHECKS_OUT)/vt_irf_top.txt \
	  openroad -exit -no_init checks/vt_report.tcl

check-scan-part:
	checks/scan_shift irf_part $(CHECKS_PART_DB)

check-scan-top:
	checks/scan_shift irf_top $(CHECKS_TOP_SCAN_DB)

check-xprop:
	checks/xprop

# drops of both sign-off runs against the shares and the total per rail
check-ir-split:
	checks/ir_split

# both levels' final netlists and parasitics in one sta session a corner and mode
check-flat:
	checks/flat_timing

# each check once on a bad input, where it must fail
checks-bad: check-vt-bad check-scan-bad check-xprop-bad check-ir-split-bad check-flat-bad check-liberty-arcs-bad check-lp-bad handoff-bad eco-bench-released

check-vt-bad:
	@mkdir -p $(CHECKS_OUT)
	VT_GOOD_DB=$(CHECKS_PART_DB) VT_BAD_DB=$(CHECKS_OUT)/vt_bad.odb \
	  openroad -exit -no_init tests/cases/vt_bad.tcl
	! VT_DB=$(CHECKS_OUT)/vt_bad.odb VT_LEVEL=irf_part VT_REPORT=$(CHECKS_OUT)/vt_bad.txt \
	  openroad -exit -no_init checks/vt_report.tcl

check-scan-bad:
	@mkdir -p $(CHECKS_OUT)
	SCAN_GOOD_DB=$(CHECKS_PART_DB) SCAN_BAD_DB=$(CHECKS_OUT)/scan_bad.odb \
	  openroad -exit -no_init tests/cases/scan_bad.tcl
	! checks/scan_shift irf_part $(CHECKS_OUT)/scan_bad.odb $(CHECKS_OUT)/scan_bad

check-xprop-bad:
	tests/cases/xprop_bad.sh $(CHECKS_OUT)/xprop_bad/rtl
	! XPROP_RTL=$(CHECKS_OUT)/xprop_bad/rtl checks/xprop $(CHECKS_OUT)/xprop_bad

check-ir-split-bad:
	python3 tests/cases/ir_split_bad.py $(CHECKS_OUT)/ir_split_bad
	! checks/ir_split $(CHECKS_OUT)/ir_split_bad/irf_part.json $(CHECKS_OUT)/ir_split_bad/irf_top.json

check-flat-bad:
	tests/cases/flat_timing_bad.sh $(CHECKS_OUT)/flat_bad
	! FLAT_TOP_SDC=$(CHECKS_OUT)/flat_bad/irf_top.sdc FLAT_CORNERS=slow FLAT_MODES=func \
	  FLAT_SUMMARY=$(CHECKS_OUT)/flat_bad.txt checks/flat_timing $(CHECKS_OUT)/flat_bad
	# the 250 ps cut must show in the setup figure itself, since the good design misses too
	awk '/^slow_func: setup WNS/ { found = 1; if ($$4 + 0 > -200) exit 1 } END { if (!found) exit 1 }' $(CHECKS_OUT)/flat_bad.txt

# the 50 ps must show as the one slower arc, not as a model that the check cannot read
.PHONY: check-liberty-arcs-bad
check-liberty-arcs-bad:
	python3 tests/cases/liberty_arcs_bad.py $(CHECKS_OUT)/liberty_arcs_bad $(PART_ABSTRACT)/irf_part_slow.lib
	! checks/liberty_arcs $(PART_ABSTRACT)/irf_part_slow.lib $(CHECKS_OUT)/liberty_arcs_bad/irf_part_slow.lib \
	  > $(CHECKS_OUT)/liberty_arcs_bad.txt
	grep -x 'slower rd_data_a\[63\] from core_clk rising_edge cell_rise: .* (+50.000)' $(CHECKS_OUT)/liberty_arcs_bad.txt
	grep -x 'FAIL liberty_arcs: 1 of [0-9]* arcs slower than released by more than 0 ps' $(CHECKS_OUT)/liberty_arcs_bad.txt
	checks/liberty_arcs $(PART_ABSTRACT)/irf_part_slow.lib $(PART_ABSTRACT)/irf_part_slow.lib \
	  > $(CHECKS_OUT)/liberty_arcs_good.txt
	tail -n 2 $(CHECKS_OUT)/liberty_arcs_good.txt

# the same checks on the BUSY ECO's database, netlist, RTL and sign-off report
CHECKS_BUSY := build/irf_top/results/asap7/irf_top/busy
.PHONY: checks-eco check-vt-eco check-scan-eco check-xprop-eco check-ir-split-eco check-flat-eco

checks-eco: check-vt-eco check-scan-eco check-xprop-eco check-ir-split-eco check-flat-eco

check-vt-eco:
	@mkdir -p $(CHECKS_OUT)
	VT_DB=$(CHECKS_BUSY)/6_final.odb VT_LEVEL=irf_top VT_REPORT=$(CHECKS_OUT)/vt_irf_top_eco.txt \
	  openroad -exit -no_init checks/vt_report.tcl

check-scan-eco:
	checks/scan_shift irf_top $(CHECKS_BUSY)/6_final.odb $(CHECKS_OUT)/scan_irf_top_eco

check-xprop-eco: eco-sources
	XPROP_RTL=build/eco/rtl checks/xprop $(CHECKS_OUT)/xprop_eco

check-ir-split-eco:
	checks/ir_split build/signoff/irf_part/report.json build/signoff/irf_top-eco/report.json irf_top-eco

check-flat-eco:
	FLAT_TOP_NETLIST=$(CHECKS_BUSY)/6_final.v FLAT_TOP_SPEF=$(CHECKS_BUSY)/6_final.spef \
	  FLAT_SUMMARY=$(CHECKS_OUT)/flat_timing_eco.txt checks/flat_timing $(CHECKS_OUT)/flat_timing_eco
