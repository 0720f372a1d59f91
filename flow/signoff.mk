# every level from a clean checkout to GDS, then the sign-off command on each and the
# project's own checks; signoff/pending lists every miss
SIGNOFF_OUT := build/signoff
# A release run is make signoff SIGNOFF_FLAGS=--release. It compares the figures with
# runs/signoff.csv, which a run of its own writes (--record).
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-part signoff-top signoff-eco

# The partition's views are built by a make of their own: the top's makefile picks its
# views when it is read, and on a clean checkout that is before the partition exists.
# Both partitions' sign-off runs go while the top, its BUSY ECO and revision 1.3's
# partition are built. The three top runs follow side by side, since their levels, power
# and ir checks read a partition's report, and the project checks after them, since they
# read the final databases and reports. -k and the status let every later step run after
# a failure. The hand-off views are written from revision 1.3 after any verdict, and the
# verdict stays the exit status.
signoff:
	$(MAKE) irf_part-abstract
	$(MAKE) -k signoff-part signoff-part-lp irf_top-busy irf_top_lp-gds; status=$$?; \
	$(MAKE) -k signoff-top signoff-eco signoff-top-lp || status=1; \
	$(MAKE) -k checks checks-lp || status=1; \
	$(MAKE) handoff && exit $$status

signoff-part: irf_part-abstract
	signoff run signoff/irf_part.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/irf_part

# the three top runs go side by side under make -j 3
signoff-top: irf_part-abstract irf_top-eco
	signoff run signoff/irf_top.toml -j 5 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/irf_top

signoff-eco: irf_part-abstract irf_top-busy
	signoff run signoff/irf_top_eco.toml -j 5 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/irf_top-eco
