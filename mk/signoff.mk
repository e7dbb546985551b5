# Full sign-off of every level, with the project's own checks

SIGNOFF_STEPS ?= cluster-signoff top-signoff nested-drc-check reset-xcheck scan-shift flat-timing targets-check

.PHONY: signoff top-signoff

# Sign off the routed top on the signed-off cluster
top-signoff: top-gds
	$(SIGNOFF) run $(TOP_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS)

# Run every step, then list the ones that failed
# A level whose misses are all on signoff/pending ends SIGNOFF OPEN, which make counts as passed;
# the own checks fail on any miss.
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: make $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "signoff: failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "signoff: every step passed"

# Show each own check failing on its bad inputs
.PHONY: signoff-self-tests
signoff-self-tests: scan-shift-self-test flat-timing-self-test targets-self-test nested-drc-self-test
	@echo "signoff-self-tests: every own check failed on its bad inputs"
