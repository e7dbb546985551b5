# Drc markers on kit macros nested in the cluster

DRC_OUT ?= build/signoff/merge_join
NESTED_DRC_TOP_DEF ?= build/merge_join/gds/def/final.def
NESTED_DRC_CLUSTER_DEF ?= build/join_cluster/final.def
NESTED_DRC_KIT ?= build/join_cluster/kit.tcl
NESTED_DRC_BUILD ?= build/nested_drc
NESTED_DRC_TIMEOUT ?= 900

# Take the macro LEFs the cluster was built with
# The top's kit does not list the lane memory's LEF, since only the cluster places it.
nested_drc_kit_lefs = $(shell sed -n 's/^set kit(ADDITIONAL_LEFS) {\(.*\)}$$/\1/p' $(NESTED_DRC_KIT) 2>/dev/null)
NESTED_DRC_LEFS ?= $(or $(foreach lef,$(nested_drc_kit_lefs),$(if $(findstring /asap7sc7p5t_,$(lef)),,$(lef))),\
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef)

NESTED_DRC_CHECK = timeout $(NESTED_DRC_TIMEOUT) $(PYTHON) scripts/check_nested_macro_drc.py \
	--violations $(DRC_OUT)/drc/violations.txt --top-def $(NESTED_DRC_TOP_DEF) \
	--partition-def $(NESTED_DRC_CLUSTER_DEF) --partition join_cluster $(addprefix --lef ,$(NESTED_DRC_LEFS))

.PHONY: nested-drc-check nested-drc-self-test

# Hold every M4.W.3 marker of the top's drc to an M4 shape of a lane memory
# The top's drc sees the cluster's lane memories as empty cells, so the M4 of the cluster's
# power vias stands alone there; inside the cluster it merges with the memory's LEF pins.
nested-drc-check:
	@echo "check: M4.W.3 markers of $(DRC_OUT) on kit macros nested in join_cluster"
	mkdir -p $(NESTED_DRC_BUILD)
	$(NESTED_DRC_CHECK) | tee $(NESTED_DRC_BUILD)/report.txt

# Run the check on a moved marker and a malformed line
nested-drc-self-test:
	@echo "check: nested macro drc check on bad markers files"
	mkdir -p $(NESTED_DRC_BUILD)
	$(NESTED_DRC_CHECK) --self-test --scratch $(NESTED_DRC_BUILD)/self_test
