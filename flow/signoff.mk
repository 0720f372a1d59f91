# every level from a clean checkout to GDS, then the sign-off command on each and the
# project's own checks; signoff/pending lists every miss
SIGNOFF_OUT := build/signoff
# A release run is make signoff SIGNOFF_FLAGS=--release. It compares the figures with
# runs/signoff.csv, which a run of its own writes (--record).
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-part signoff-top

# The partition's views are built by a make of their own: the top's makefile picks its
# views when it is read, and on a clean checkout that is before the partition exists.
# The partition's sign-off runs while the top is built. The top's run starts after both,
# since its levels, power and ir checks read the partition's report, and the project checks
# after that, since they read both levels' final databases and reports. -k and the status
# let every later step run after a failure. The hand-off views are written after any verdict,
# and the verdict stays the exit status.
signoff:
	$(MAKE) irf_part-abstract
	$(MAKE) -k signoff-part irf_top-eco; status=$$?; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) handoff && exit $$status

signoff-part: irf_part-abstract
	signoff run signoff/irf_part.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/irf_part

signoff-top: irf_part-abstract irf_top-eco
	signoff run signoff/irf_top.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/irf_top
