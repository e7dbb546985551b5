# Optimism of the cluster's views at the top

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
	mkdir -p $(VIEW_OPTIMISM_SELF_TEST)/no_views
	! $(VIEW_OPTIMISM) --cluster-views $(VIEW_OPTIMISM_SELF_TEST)/no_views --out $(VIEW_OPTIMISM_SELF_TEST)/views \
	  2> $(VIEW_OPTIMISM_SELF_TEST)/views.log
	grep -q 'missing .*join_cluster_slow.lib' $(VIEW_OPTIMISM_SELF_TEST)/views.log
	grep -v '^set cluster_view_setup_optimism ' flow/top/estimate.tcl > $(VIEW_OPTIMISM_SELF_TEST)/estimate.tcl
	! $(VIEW_OPTIMISM) --cluster-views $(CLUSTER_VIEWS) --estimate $(VIEW_OPTIMISM_SELF_TEST)/estimate.tcl \
	  --out $(VIEW_OPTIMISM_SELF_TEST)/allowance 2> $(VIEW_OPTIMISM_SELF_TEST)/allowance.log
	grep -q 'sets cluster_view_setup_optimism 0 times' $(VIEW_OPTIMISM_SELF_TEST)/allowance.log
	@echo "view-optimism-self-test: every bad input failed"
