# Full sign-off: both levels rebuilt to GDS, the command run on each, then the project's own checks
# Each level's report lands in $(SIGNOFF_OUT)/LEVEL; a run empties that folder first.

SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-port signoff-top

# Two jobs, so that the partition is signed off while the top is built on its views
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory -j2 -k signoff-port signoff-top || failed=1; \
	$(MAKE) --no-print-directory -k checks || failed=1; \
	[ $$failed -eq 0 ]

signoff-port: port-views
signoff-top: top-views

# Only SIGNOFF PASS counts; OPEN (every miss pending) still fails this target
signoff-port signoff-top: signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/npb_$*.toml --out $(SIGNOFF_OUT)/npb_$* -j $(SIGNOFF_JOBS) > $(SIGNOFF_OUT)/npb_$*.log 2>&1; \
	tail -n 1 $(SIGNOFF_OUT)/npb_$*.log; \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/npb_$*.log
