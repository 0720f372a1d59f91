# checks that run on every landing
CI_OUT := build/signoff/ci
PART_PLACED := $(PART_RESULTS)/3_place.odb
TOP_SYNTH := $(IRF_TOP_RESULTS)/1_2_yosys.v

.PHONY: ci ci-function ci-serial ci-flow ci-early-part ci-early-top ci-floorplan

# fourteen jobs (make -j 14): thirteen sign-off runs and the serial chain, 23 threads at the most
ci: ci-function ci-serial
	@echo "ci: all checks passed"

# function checks, a sign-off run each
# A sign-off run builds its benches one after another, about two minutes each, so every check
# that builds a bench gets its own run and the eight go side by side. Threads: 1 for each bench
# and coverage run, 2 for the partition's mutants and for the ECO's, and 3 for the top's, whose
# equivalence proofs after the compile are the end of the critical path. irf_top_eco is the
# BUSY ECO's configuration, on the patched copy of the RTL and bench; its coverage runs in
# make signoff. irf_part_lp and irf_top_lp are revision 1.3's, on the patched copy of the
# partition's RTL; the top's coverage is revision 1.2's.
CI_LEVELS := irf_part irf_top irf_top_eco irf_part_lp irf_top_lp
CI_BENCH := $(addprefix ci-bench-,$(CI_LEVELS))
CI_COVERAGE := $(addprefix ci-coverage-,irf_part irf_top irf_part_lp)
CI_MUTANTS := $(addprefix ci-mutants-,$(CI_LEVELS))
.PHONY: $(CI_BENCH) $(CI_COVERAGE) $(CI_MUTANTS)

ci-function: $(CI_BENCH) $(CI_COVERAGE) $(CI_MUTANTS)

$(CI_BENCH): ci-bench-%: eco-sources lp-sources
	signoff run signoff/$*.toml -j 1 --only lock,design,bench --out $(CI_OUT)/$*.bench

$(CI_COVERAGE): ci-coverage-%: eco-sources lp-sources
	signoff run signoff/$*.toml -j 1 --only coverage --out $(CI_OUT)/$*.coverage

CI_MUTANTS_THREADS_irf_part := 2
CI_MUTANTS_THREADS_irf_top := 3
CI_MUTANTS_THREADS_irf_top_eco := 2
CI_MUTANTS_THREADS_irf_part_lp := 2
CI_MUTANTS_THREADS_irf_top_lp := 2
$(CI_MUTANTS): ci-mutants-%: eco-sources lp-sources
	signoff run signoff/$*.toml -j $(CI_MUTANTS_THREADS_$*) --only mutants --out $(CI_OUT)/$*.mutants

# flow and own checks, one at a time
# ORFS gets several goals for one stage, which have no order among them, so the flow runs in
# a make of its own at -j1 and never sees the jobserver.
ci-serial:
	$(MAKE) -j1 ci-flow check-xprop check-ir-split-bad

ci-flow: ci-early-part ci-floorplan ci-early-top

ci-early-part: ci-place
	signoff run signoff/irf_part.toml -j 4 --early $(PART_PLACED) --out $(CI_OUT)/irf_part.early

ci-early-top: irf_top-ci-synth
	signoff run signoff/irf_top.toml -j 4 --early $(TOP_SYNTH) --out $(CI_OUT)/irf_top.early

# the floorplan check, then once on a database broken on purpose, where it must fail
ci-floorplan: ci-place
	FLOORPLAN_DB=$(PART_PLACED) FLOORPLAN_LEVEL=irf_part FLOORPLAN_CONFIG=flow/irf_part/config.mk \
	  openroad -exit -no_init checks/floorplan.tcl
	FLOORPLAN_GOOD_DB=$(PART_PLACED) FLOORPLAN_BAD_DB=$(PART_WORK)/floorplan_bad.odb \
	  openroad -exit -no_init tests/cases/floorplan_bad.tcl
	! FLOORPLAN_DB=$(PART_WORK)/floorplan_bad.odb FLOORPLAN_LEVEL=irf_part FLOORPLAN_CONFIG=flow/irf_part/config.mk \
	  openroad -exit -no_init checks/floorplan.tcl
