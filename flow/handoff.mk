# views for chip integration from revision 1.3, rebuilt whole on every call: the new
# partition's final database, and revision 1.2's top with its GDS merged again
HANDOFF_OUT := $(ROOT)/build/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_PART_RESULTS = $(LP_ECO_RESULTS)
HANDOFF_PART_VIEWS = $(LP_ABSTRACT)
HANDOFF_TOP_RESULTS = $(IRF_TOP_LP_RESULTS)
HANDOFF_SCRIPT := $(ROOT)/flow/handoff/handoff.sh
HANDOFF_CORNERS := slow fast typical

HANDOFF_INPUTS = $(addprefix $(HANDOFF_PART_RESULTS)/6_final.,odb gds spef) \
  $(HANDOFF_PART_VIEWS)/irf_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_VIEWS)/irf_part_$(corner).lib) \
  $(addprefix $(HANDOFF_TOP_RESULTS)/6_final.,odb gds spef sdc)

# the top's config names no typical corner, so its Liberty list is given here, and the
# partition's views are revision 1.3's
HANDOFF_TOP_ORFS = $(IRF_TOP_ORFS) IRF_PART_DIR=$(HANDOFF_PART_VIEWS) \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(HANDOFF_PART_VIEWS)/irf_part_typical.lib'

.PHONY: handoff handoff-inputs handoff-part handoff-top handoff-bad

handoff: handoff-part handoff-top
	cat $(ROOT)/flow/handoff/manifest_header.txt $(HANDOFF_WORK)/irf_part/irf_part.manifest \
	  $(HANDOFF_WORK)/irf_top/irf_top.manifest > $(HANDOFF_OUT)/MANIFEST
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF_OUT)/MANIFEST) files in $(HANDOFF_OUT), listed in MANIFEST"

handoff-inputs:
	@rm -rf $(HANDOFF_OUT)/MANIFEST $(HANDOFF_OUT)/irf_part $(HANDOFF_OUT)/irf_top
	@for input in $(HANDOFF_INPUTS); do \
	  [ -s $$input ] || { echo "handoff: missing input $$input" >&2; exit 1; }; \
	done

handoff-part: handoff-inputs
	$(HANDOFF_SCRIPT) irf_part $(HANDOFF_PART_RESULTS) $(ROOT)/constraints/irf_part.sdc \
	  $(HANDOFF_OUT)/irf_part $(HANDOFF_WORK)/irf_part -views $(HANDOFF_PART_VIEWS) -- $(PART_ORFS)

handoff-top: handoff-inputs
	$(HANDOFF_SCRIPT) irf_top $(HANDOFF_TOP_RESULTS) $(ROOT)/constraints/irf_top.sdc \
	  $(HANDOFF_OUT)/irf_top $(HANDOFF_WORK)/irf_top -block irf_part $(HANDOFF_PART_RESULTS)/6_final.gds -- $(HANDOFF_TOP_ORFS)

# a missing database, and a top GDS without the partition merged in, must each fail
handoff-bad:
	! $(MAKE) --no-print-directory handoff HANDOFF_OUT=$(HANDOFF_OUT)/bad HANDOFF_TOP_RESULTS=$(HANDOFF_OUT)/bad/missing
	! klayout -b -rd top=$(HANDOFF_PART_RESULTS)/6_final.gds -rd block=$(HANDOFF_PART_RESULTS)/6_final.gds \
	  -rd cell=irf_part -r $(ROOT)/flow/handoff/gds_merged.py
