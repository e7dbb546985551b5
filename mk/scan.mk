# Scan shift simulation

SCAN_CLUSTER_NETLIST ?= $(CLUSTER_BUILD)/final.v
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/final.v
SCAN_KIT ?= $(CLUSTER_BUILD)/kit.tcl
SCAN_BUILD ?= build/scan_shift
SCAN_MODELS := $(SCAN_BUILD)/cells/asap7_cells.v
SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py --kit $(SCAN_KIT)

.PHONY: scan-shift scan-shift-cluster scan-shift-top scan-shift-self-test

# Write the cell models once for every run
$(SCAN_MODELS): $(SCAN_KIT) scripts/scan_shift/cell_models.py scripts/scan_shift/liberty_cells.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_shift/cell_models.py --kit $(SCAN_KIT) --out $@

# Shift a pattern through every chain of both final netlists
scan-shift: scan-shift-cluster scan-shift-top

scan-shift-cluster: $(SCAN_MODELS)
	@echo "check: scan shift of the cluster netlist $(SCAN_CLUSTER_NETLIST)"
	$(SCAN_SHIFT) --models $(SCAN_MODELS) --netlist $(SCAN_CLUSTER_NETLIST) --out $(SCAN_BUILD)/cluster

scan-shift-top: $(SCAN_MODELS)
	@echo "check: scan shift of the top netlist $(SCAN_TOP_NETLIST) over $(SCAN_CLUSTER_NETLIST)"
	$(SCAN_SHIFT) --models $(SCAN_MODELS) --netlist $(SCAN_TOP_NETLIST) --link $(SCAN_CLUSTER_NETLIST) \
	  --out $(SCAN_BUILD)/top

# Break one chain of the cluster netlist, which must fail
scan-shift-self-test: $(SCAN_MODELS)
	@echo "check: scan shift of broken copies of $(SCAN_CLUSTER_NETLIST), which must fail"
	$(SCAN_SHIFT) --models $(SCAN_MODELS) --netlist $(SCAN_CLUSTER_NETLIST) --out $(SCAN_BUILD)/self_test \
	  --self-test
