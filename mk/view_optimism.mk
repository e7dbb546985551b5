# Optimism of the hand-off views against the netlists

VIEW_OPTIMISM_BUILD ?= build/view_optimism
VIEW_OPTIMISM_SELF_TEST = $(VIEW_OPTIMISM_BUILD)/self_test
VIEW_OPTIMISM = $(PYTHON) scripts/view_optimism.py --kit $(TOP_BUILD)/kit.tcl --top-build $(TOP_BUILD) \
	--cluster-build $(CLUSTER_BUILD) --sdc $(TOP_SDC) --threads $(THREADS)

.PHONY: view-optimism view-optimism-self-test

# Time each low-slack cluster pin on the cluster's view at the top and flat, at SS and FF
view-optimism:
	$(VIEW_OPTIMISM) --cluster-views $(CLUSTER_VIEWS) --out $(VIEW_OPTIMISM_BUILD)

# Run each bad input, which must fail before any session starts
view-optimism-self-test:
	rm -rf $(VIEW_OPTIMISM_SELF_TEST)
	mkdir -p $(VIEW_OPTIMISM_SELF_TEST)/no_views
	! $(VIEW_OPTIMISM) --cluster-views $(VIEW_OPTIMISM_SELF_TEST)/no_views --out $(VIEW_OPTIMISM_SELF_TEST)/views \
	  2> $(VIEW_OPTIMISM_SELF_TEST)/views.log
	grep -q 'missing .*join_cluster_slow.lib' $(VIEW_OPTIMISM_SELF_TEST)/views.log
	grep -v '^set cluster_view_setup_optimism ' flow/top/estimate.tcl > $(VIEW_OPTIMISM_SELF_TEST)/estimate.tcl
	! $(VIEW_OPTIMISM) --cluster-views $(CLUSTER_VIEWS) --estimate $(VIEW_OPTIMISM_SELF_TEST)/estimate.tcl \
	  --out $(VIEW_OPTIMISM_SELF_TEST)/allowance 2> $(VIEW_OPTIMISM_SELF_TEST)/allowance.log
	grep -q 'sets cluster_view_setup_optimism 0 times' $(VIEW_OPTIMISM_SELF_TEST)/allowance.log
	@echo "view-optimism-self-test: every bad input failed"

# Each level's Liberty views against its netlists in a harness, port by port, at every corner
VIEW_HARNESS_BUILD ?= build/view_harness
VIEW_HARNESS_SELF_TEST = $(VIEW_HARNESS_BUILD)/self_test
VIEW_HARNESS = $(PYTHON) scripts/view_harness.py --threads $(THREADS) --jobs 2

.PHONY: view-harness view-harness-self-test
view-harness:
	$(VIEW_HARNESS) --kit $(CLUSTER_BUILD)/kit.tcl --design join_cluster --netlist $(CLUSTER_BUILD)/final.v \
	  --spef $(CLUSTER_BUILD)/final.spef --views $(CLUSTER_VIEWS) --sdc $(CLUSTER_SDC) \
	  --out $(VIEW_HARNESS_BUILD)/join_cluster
	$(VIEW_HARNESS) --kit $(TOP_BUILD)/kit.tcl --design merge_join --netlist $(TOP_BUILD)/final.v \
	  --spef $(TOP_BUILD)/final.spef --block-netlist $(CLUSTER_BUILD)/final.v --block-spef $(CLUSTER_BUILD)/final.spef \
	  --instances $(FLAT_INSTANCES) --views $(TOP_BUILD)/views --sdc $(TOP_SDC) --out $(VIEW_HARNESS_BUILD)/merge_join

# Run each bad input, which must fail before any session starts
view-harness-self-test:
	rm -rf $(VIEW_HARNESS_SELF_TEST)
	mkdir -p $(VIEW_HARNESS_SELF_TEST)/no_views $(VIEW_HARNESS_SELF_TEST)/views_only
	! $(VIEW_HARNESS) --kit $(CLUSTER_BUILD)/kit.tcl --design join_cluster --netlist $(CLUSTER_BUILD)/final.v \
	  --spef $(CLUSTER_BUILD)/final.spef --views $(VIEW_HARNESS_SELF_TEST)/no_views --sdc $(CLUSTER_SDC) \
	  --out $(VIEW_HARNESS_SELF_TEST)/views 2> $(VIEW_HARNESS_SELF_TEST)/views.log
	grep -q 'missing .*join_cluster_slow.lib' $(VIEW_HARNESS_SELF_TEST)/views.log
	cp $(CLUSTER_VIEWS)/join_cluster_*.lib $(VIEW_HARNESS_SELF_TEST)/views_only/
	! $(VIEW_HARNESS) --kit $(CLUSTER_BUILD)/kit.tcl --design join_cluster --netlist $(TOP_BUILD)/final.v \
	  --spef $(CLUSTER_BUILD)/final.spef --views $(VIEW_HARNESS_SELF_TEST)/views_only --sdc $(CLUSTER_SDC) \
	  --out $(VIEW_HARNESS_SELF_TEST)/module 2> $(VIEW_HARNESS_SELF_TEST)/module.log
	grep -q 'declares no port of module join_cluster' $(VIEW_HARNESS_SELF_TEST)/module.log
	@echo "view-harness-self-test: every bad input failed"
