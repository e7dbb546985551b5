# Full sign-off of every level, with the project's own checks

SIGNOFF_STEPS ?= cluster-signoff top-signoff nested-drc-check reset-xcheck scan-shift flat-timing view-optimism view-harness cell-census targets-check

.PHONY: signoff top-signoff

# Sign off the routed top on the signed-off cluster
top-signoff: top-gds top-final-corners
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
signoff-self-tests: scan-shift-self-test flat-timing-self-test view-optimism-self-test view-harness-self-test \
	targets-self-test cell-census-self-test nested-drc-self-test top-eco-self-test
	@echo "signoff-self-tests: every own check failed on its bad inputs"

# Draw the static drop maps of sign-off's ir runs, red at each level's limit
SIGNOFF_OUT ?= build/signoff
IR_MAP_OUT ?= runs
ir_limit = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)

.PHONY: ir-maps
ir-maps:
	$(PYTHON) scripts/ir_map.py --vdd $(SIGNOFF_OUT)/join_cluster/ir/VDD.voltage.csv \
	  --vss $(SIGNOFF_OUT)/join_cluster/ir/VSS.voltage.csv --budget $(call ir_limit,join_cluster) \
	  --floorplan $(CLUSTER_BUILD)/reports/floorplan.txt --pixels 6 --png $(IR_MAP_OUT)/join_cluster_ir.png
	$(PYTHON) scripts/ir_map.py --vdd $(SIGNOFF_OUT)/merge_join/ir/VDD.voltage.csv \
	  --vss $(SIGNOFF_OUT)/merge_join/ir/VSS.voltage.csv --budget $(call ir_limit,merge_join) \
	  --floorplan $(TOP_BUILD)/reports/floorplan.txt --pixels 2 --png $(IR_MAP_OUT)/merge_join_ir.png
