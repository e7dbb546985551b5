# Targets outside sign-off

TOP_CHECK_ODB ?= build/merge_join/final.odb
CLUSTER_CHECK_ODB ?= build/join_cluster/final.odb
TARGETS_BUILD ?= build/targets
TARGETS_TIMEOUT ?= 1800
TARGETS_CHECK := timeout $(TARGETS_TIMEOUT) $(PYTHON) scripts/check_targets.py \
	--top $(TOP_CHECK_ODB) --cluster $(CLUSTER_CHECK_ODB)

.PHONY: targets-check targets-self-test

# Measure every target into the report, failing if any misses
# A crash or a time-out leaves the report short, so its exit status is added to it.
targets-check:
	@echo "check: targets outside sign-off on $(TOP_CHECK_ODB) and $(CLUSTER_CHECK_ODB)"
	mkdir -p $(TARGETS_BUILD)
	$(TARGETS_CHECK) --report $(TARGETS_BUILD)/report.txt || { status=$$?; \
	  echo "check_targets: exit status $$status" >> $(TARGETS_BUILD)/report.txt; exit $$status; }

# Run the check on bad copies of both databases
targets-self-test:
	@echo "check: target check on bad inputs"
	mkdir -p $(TARGETS_BUILD)
	$(TARGETS_CHECK) --self-test --scratch $(TARGETS_BUILD)/self_test

# Count each level's placed cells by the stage that added them, and what the hold buffers drive
CENSUS_BUILD ?= build/cell_census
.PHONY: cell-census cell-census-self-test
cell-census:
	mkdir -p $(CENSUS_BUILD)
	CENSUS_ODB=$(TOP_CHECK_ODB) CENSUS_OUT=$(CENSUS_BUILD)/merge_join.txt openroad -exit -no_init scripts/cell_census.tcl
	CENSUS_ODB=$(CLUSTER_CHECK_ODB) CENSUS_OUT=$(CENSUS_BUILD)/join_cluster.txt openroad -exit -no_init scripts/cell_census.tcl
	@cat $(CENSUS_BUILD)/merge_join.txt $(CENSUS_BUILD)/join_cluster.txt

# A missing database must fail
cell-census-self-test:
	rm -rf $(CENSUS_BUILD)/self_test
	mkdir -p $(CENSUS_BUILD)/self_test
	! CENSUS_ODB=$(CENSUS_BUILD)/self_test/missing.odb CENSUS_OUT=$(CENSUS_BUILD)/self_test/missing.txt \
	  openroad -exit -no_init scripts/cell_census.tcl > $(CENSUS_BUILD)/self_test/missing.log 2>&1
	grep -q 'cell_census: missing' $(CENSUS_BUILD)/self_test/missing.log
	@echo "cell-census-self-test: the bad input failed"
