# checks that run on every landing
CI_OUT := build/signoff/ci
PART_PLACED := build/irf_part/results/asap7/irf_part/base/3_place.odb
TOP_SYNTH := build/irf_top/results/asap7/irf_top/base/1_2_yosys.v

.PHONY: ci ci-function-top ci-function-part ci-flow ci-early-part ci-early-top ci-floorplan

ci: ci-function-top ci-function-part ci-flow check-xprop check-ir-split-bad
	@echo "ci: all checks passed"

ci-function-top:
	signoff run signoff/irf_top.toml -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/irf_top

ci-function-part:
	signoff run signoff/irf_part.toml -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/irf_part

ci-flow: ci-early-part ci-floorplan ci-early-top

ci-early-part: ci-place
	signoff run signoff/irf_part.toml -j 4 --early $(PART_PLACED) --out $(CI_OUT)/irf_part.early

ci-early-top: irf_top-ci-synth
	signoff run signoff/irf_top.toml -j 4 --early $(TOP_SYNTH) --out $(CI_OUT)/irf_top.early

# the floorplan check, then once on a database broken on purpose, where it must fail
ci-floorplan: ci-place
	FLOORPLAN_DB=$(PART_PLACED) FLOORPLAN_LEVEL=irf_part FLOORPLAN_CONFIG=flow/irf_part/config.mk \
	  openroad -exit -no_init checks/floorplan.tcl
	FLOORPLAN_GOOD_DB=$(PART_PLACED) FLOORPLAN_BAD_DB=build/irf_part/floorplan_bad.odb \
	  openroad -exit -no_init tests/cases/floorplan_bad.tcl
	! FLOORPLAN_DB=build/irf_part/floorplan_bad.odb FLOORPLAN_LEVEL=irf_part FLOORPLAN_CONFIG=flow/irf_part/config.mk \
	  openroad -exit -no_init checks/floorplan.tcl
