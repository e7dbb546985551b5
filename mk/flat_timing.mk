# Flat timing across the hierarchy

FLAT_BUILD ?= build/flat_timing
FLAT_DESIGN ?= merge_join
FLAT_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_SPEF ?= $(TOP_BUILD)/final.spef
FLAT_BLOCK ?= join_cluster
FLAT_BLOCK_NETLIST ?= $(CLUSTER_BUILD)/final.v
FLAT_BLOCK_SPEF ?= $(CLUSTER_BUILD)/final.spef
FLAT_INSTANCES ?= u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3
FLAT_MODES ?= func=$(TOP_SDC) shift=$(TOP_SHIFT_SDC)
FLAT_CORNERS ?= slow typical fast
FLAT_JOBS ?= 3
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --kit $(TOP_BUILD)/kit.tcl --threads $(THREADS) --jobs $(FLAT_JOBS)
FLAT_HIERARCHY = --design $(FLAT_DESIGN) --netlist $(FLAT_NETLIST) --spef "$(FLAT_SPEF)" \
	--block "$(FLAT_BLOCK)" --block-netlist "$(FLAT_BLOCK_NETLIST)" --block-spef "$(FLAT_BLOCK_SPEF)"
FLAT_SELF_TEST = $(FLAT_BUILD)/self_test

.PHONY: flat-timing flat-timing-self-test flat-timing-self-test-period flat-timing-self-test-path \
	flat-timing-self-test-missing flat-timing-self-test-reference

# Time the top with every block instance in one session for each mode and corner
flat-timing:
	$(FLAT_TIMING) $(FLAT_HIERARCHY) --instances $(FLAT_INSTANCES) $(addprefix --mode ,$(FLAT_MODES)) \
	  --corners $(FLAT_CORNERS) --out $(FLAT_BUILD)

# Run each bad input, which must fail
flat-timing-self-test: flat-timing-self-test-period flat-timing-self-test-path flat-timing-self-test-missing \
	flat-timing-self-test-reference
	@echo "flat-timing-self-test: every bad input failed"

# Time the block alone at 400 ps, which must fail setup
flat-timing-self-test-period:
	mkdir -p $(FLAT_SELF_TEST)
	sed 's/^set clk_period 943$$/set clk_period 400/' $(CLUSTER_SDC) > $(FLAT_SELF_TEST)/short_period.sdc
	grep -q '^set clk_period 400$$' $(FLAT_SELF_TEST)/short_period.sdc
	$(FLAT_TIMING) --design $(FLAT_BLOCK) --netlist $(FLAT_BLOCK_NETLIST) --spef "$(FLAT_BLOCK_SPEF)" \
	  --mode func=$(FLAT_SELF_TEST)/short_period.sdc --corners slow --out $(FLAT_SELF_TEST)/period \
	  --expect-failure 'setup slack -'

# Read the last instance's parasitics into u_cluster_4 instead, which does not exist
flat-timing-self-test-path:
	$(FLAT_TIMING) $(FLAT_HIERARCHY) --instances $(filter-out $(lastword $(FLAT_INSTANCES)),$(FLAT_INSTANCES)) \
	  u_cluster_4 --mode $(firstword $(FLAT_MODES)) --corners slow --out $(FLAT_SELF_TEST)/path \
	  --expect-failure 'SPEF path u_cluster_4 is not an instance'

# Leave out the last instance's parasitics, which must fail on its unannotated drivers
flat-timing-self-test-missing:
	$(FLAT_TIMING) $(FLAT_HIERARCHY) --instances $(filter-out $(lastword $(FLAT_INSTANCES)),$(FLAT_INSTANCES)) \
	  --mode $(firstword $(FLAT_MODES)) --corners slow --out $(FLAT_SELF_TEST)/missing \
	  --expect-failure '$(lastword $(FLAT_INSTANCES)) has [1-9][0-9]* unannotated'

# Time the block alone on constraints whose port budgets have no reference register, which must fail
flat-timing-self-test-reference:
	mkdir -p $(FLAT_SELF_TEST)
	sed 's/\[at_mean_arrival clk_join\]/[list -clock clk_join]/' $(CLUSTER_SDC) > $(FLAT_SELF_TEST)/no_reference.sdc
	! grep -q at_mean_arrival $(FLAT_SELF_TEST)/no_reference.sdc
	$(FLAT_TIMING) --design $(FLAT_BLOCK) --netlist $(FLAT_BLOCK_NETLIST) --spef "$(FLAT_BLOCK_SPEF)" \
	  --mode func=$(FLAT_SELF_TEST)/no_reference.sdc --corners slow --out $(FLAT_SELF_TEST)/reference \
	  --expect-failure 'calls no at_mean_arrival'
