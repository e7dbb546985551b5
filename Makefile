# Tugtupite-mj build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# Tools
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
# Thread counts of each level's OpenROAD stages. The count is part of a stage's command, so a stage
# run with another count is redone with its whole chain: both levels' records are built with 12
# threads (the cluster's with 4 before its outline change, the top's with 8 before its detailed
# route of 2 h 22 min), and these defaults keep them.
CLUSTER_THREADS ?= 12
TOP_THREADS ?= 12
CLUSTER_OPENROAD := openroad -exit -no_init -threads $(CLUSTER_THREADS)
TOP_OPENROAD := openroad -exit -no_init -threads $(TOP_THREADS)
PYTHON := python3
SIGNOFF := signoff
# Extra arguments of the sign-off runs of make signoff, e.g. --record to keep the figures in runs/signoff.csv
SIGNOFF_FLAGS ?=
STAGE := flow/common/stage.sh

# Join cluster
CLUSTER_BUILD ?= build/join_cluster
CLUSTER_RTL ?= rtl/mj_pkg.sv rtl/clock_gate.sv rtl/lane_ram.sv rtl/join_lane.sv rtl/join_cluster.sv
CLUSTER_CONFIG := flow/cluster/config.mk
CLUSTER_SDC := flow/constraints/join_cluster.func.sdc
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CLUSTER_SIGNOFF := signoff/join_cluster.toml
CLUSTER_VIEW_STAGE := final
CLUSTER_CHECK_STAGE ?= detail
CLUSTER_INPUTS := $(CLUSTER_BUILD)/kit.stamp flow/common/open.tcl flow/cluster/settings.tcl $(CLUSTER_SDC)
CLUSTER_ENV := KIT_TCL=$(CLUSTER_BUILD)/kit.tcl BUILD_DIR=$(CLUSTER_BUILD) SDC=$(CLUSTER_SDC)
CLUSTER_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CLUSTER_CONFIG)) WORK_HOME=$(abspath $(CLUSTER_BUILD))/orfs \
	VERILOG_FILES="$(abspath $(CLUSTER_RTL))" 'DONT_USE_CELLS=$(CLUSTER_DONT_USE)' NUM_CORES=$(THREADS)
CLUSTER_NETLIST := $(abspath $(CLUSTER_BUILD))/orfs/results/asap7/join_cluster/base/1_2_yosys.v
KIT_VARS := TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES \
	BC_NLDM_LIB_FILES DONT_USE_CELLS TAP_CELL_NAME PLACE_SITE MAKE_TRACKS SET_RC_TCL PLATFORM_TCL \
	HOLD_BUF_CELL TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT RCX_RULES GDS_FILES KLAYOUT_TECH_FILE

.PHONY: help
help:
	@echo "make cluster-synth      synthesize the join cluster"
	@echo "make cluster-place      floorplan, macros, pins, grid, scan and global placement"
	@echo "make cluster-detail     placement repair and detailed placement"
	@echo "make cluster-final      clock tree, repair, routing, fill and the final database"
	@echo "make cluster-gds        stream the final cluster to GDS"
	@echo "make cluster-signoff    full sign-off of the routed cluster"
	@echo "make cluster-ci         the CI flow of the cluster and its checks"
	@echo "make cluster-early      signoff's early checks on the placed cluster"
	@echo "make cluster-ir         static drop estimate of the placed cluster"
	@echo "make cluster-views      abstract LEF and Liberty views of the final cluster"
	@echo "make cluster-restitch-trial  the cluster's chains stitched again after the tree, to the global route"
	@echo "make handoff            GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"

# ------------------------------------------------------------------------------
# Join cluster: synthesis

.PHONY: cluster-kit cluster-kit-run cluster-synth cluster-synth-run
cluster-kit:
	@$(STAGE) kit $(CLUSTER_BUILD)/kit.stamp $(CLUSTER_BUILD)/logs/kit.log $(CLUSTER_CONFIG) -- \
	  $(MAKE) --no-print-directory cluster-kit-run CLUSTER_BUILD=$(CLUSTER_BUILD) \
	  'CLUSTER_DONT_USE=$(CLUSTER_DONT_USE)' CLUSTER_RTL="$(CLUSTER_RTL)"

cluster-kit-run:
	mkdir -p $(CLUSTER_BUILD)
	$(CLUSTER_ORFS) $(addprefix print-,$(KIT_VARS)) \
	  | sed -E 's/^([A-Z_0-9]+): (.*)$$/set kit(\1) {\2}/' > $(CLUSTER_BUILD)/kit.tcl

cluster-synth: cluster-kit
	@$(STAGE) synth $(CLUSTER_BUILD)/synth.stamp $(CLUSTER_BUILD)/logs/synth.log \
	  $(CLUSTER_BUILD)/kit.stamp $(CLUSTER_RTL) $(CLUSTER_CONFIG) $(CLUSTER_SDC) -- \
	  $(MAKE) --no-print-directory cluster-synth-run CLUSTER_BUILD=$(CLUSTER_BUILD) \
	  'CLUSTER_DONT_USE=$(CLUSTER_DONT_USE)' CLUSTER_RTL="$(CLUSTER_RTL)"

cluster-synth-run:
	rm -rf $(CLUSTER_BUILD)/orfs
	$(CLUSTER_ORFS) $(CLUSTER_NETLIST)
	cp $(CLUSTER_NETLIST) $(CLUSTER_BUILD)/synth.v
	mkdir -p $(CLUSTER_BUILD)/reports
	cp $(CLUSTER_BUILD)/orfs/reports/asap7/join_cluster/base/synth_stat.txt $(CLUSTER_BUILD)/reports/

# ------------------------------------------------------------------------------
# Join cluster: floorplan to detailed placement
# Each stage reads the previous stage's database and reruns when the content of its
# inputs changes.

define cluster_stage
.PHONY: cluster-$(1)
cluster-$(1): cluster-$(2)
	@$$(STAGE) $(1) $$(CLUSTER_BUILD)/$(1).stamp $$(CLUSTER_BUILD)/logs/$(1).log \
	  $$(CLUSTER_BUILD)/$(2).stamp flow/cluster/$(1).tcl $$(CLUSTER_INPUTS) $(3) -- \
	  env $$(CLUSTER_ENV) $$(CLUSTER_OPENROAD) flow/cluster/$(1).tcl
endef

$(eval $(call cluster_stage,floorplan,synth))
$(eval $(call cluster_stage,macros,floorplan))
$(eval $(call cluster_stage,pins,macros))
$(eval $(call cluster_stage,pdn,pins))
$(eval $(call cluster_stage,scan,pdn,flow/common/scan.tcl))
$(eval $(call cluster_stage,place,scan))
$(eval $(call cluster_stage,resize,place))
$(eval $(call cluster_stage,detail,resize))

# ------------------------------------------------------------------------------
# Join cluster: clock tree to the final database
# Stages after the tree time the slow and fast corners in one session.

$(eval $(call cluster_stage,cts,detail,flow/common/scan.tcl))
$(eval $(call cluster_stage,repair,cts,flow/cluster/corners.tcl))
$(eval $(call cluster_stage,global_route,repair,flow/cluster/corners.tcl))
$(eval $(call cluster_stage,fill,global_route))
$(eval $(call cluster_stage,route,fill))
$(eval $(call cluster_stage,extract,route))
$(eval $(call cluster_stage,eco,extract,flow/cluster/corners.tcl flow/common/eco_route.tcl))
$(eval $(call cluster_stage,final,eco,flow/cluster/corners.tcl))

# Trial: the cluster's chains stitched again after the tree (flow/common/scan_restitch.tcl), then
# the repair and global route stages on it, in a build folder of its own; the flow is unchanged
CLUSTER_RESTITCH_BUILD ?= build/cluster_restitch_trial
.PHONY: cluster-restitch-trial
cluster-restitch-trial: cluster-global_route
	mkdir -p $(CLUSTER_RESTITCH_BUILD)/reports
	env $(CLUSTER_ENV) BUILD_DIR=$(CLUSTER_RESTITCH_BUILD) RESTITCH_FROM=$(CLUSTER_BUILD) RESTITCH_LEVEL=cluster \
	  $(CLUSTER_OPENROAD) flow/common/scan_restitch.tcl > $(CLUSTER_RESTITCH_BUILD)/scan_restitch.log 2>&1
	env $(CLUSTER_ENV) BUILD_DIR=$(CLUSTER_RESTITCH_BUILD) \
	  $(CLUSTER_OPENROAD) flow/cluster/repair.tcl > $(CLUSTER_RESTITCH_BUILD)/repair.log 2>&1
	env $(CLUSTER_ENV) BUILD_DIR=$(CLUSTER_RESTITCH_BUILD) \
	  $(CLUSTER_OPENROAD) flow/cluster/global_route.tcl > $(CLUSTER_RESTITCH_BUILD)/global_route.log 2>&1
	CENSUS_ODB=$(CLUSTER_BUILD)/global_route.odb CENSUS_OUT=$(CLUSTER_RESTITCH_BUILD)/census_before.txt \
	  openroad -exit -no_init scripts/cell_census.tcl
	CENSUS_ODB=$(CLUSTER_RESTITCH_BUILD)/global_route.odb CENSUS_OUT=$(CLUSTER_RESTITCH_BUILD)/census_after.txt \
	  openroad -exit -no_init scripts/cell_census.tcl
	@grep -h '^scan_restitch:' $(CLUSTER_RESTITCH_BUILD)/scan_restitch.log
	@grep -h '^global_route \(slow\|fast\) setup' $(CLUSTER_BUILD)/logs/global_route.log $(CLUSTER_RESTITCH_BUILD)/global_route.log

# Stream the final DEF with the platform's KLayout setup
# The .lyt names its LEFs relative to the DEF's folder, so it is generated for that folder,
# from a run-time copy of the technology LEF. The lane memories have no layout.
kit_value = $(shell sed -n 's/^set kit($(1)) {\(.*\)}$$/\1/p' $(CLUSTER_BUILD)/kit.tcl)

.PHONY: cluster-gds cluster-gds-run
cluster-gds: cluster-final
	@$(STAGE) gds $(CLUSTER_BUILD)/gds.stamp $(CLUSTER_BUILD)/logs/gds.log $(CLUSTER_BUILD)/final.stamp -- \
	  $(MAKE) --no-print-directory cluster-gds-run CLUSTER_BUILD=$(CLUSTER_BUILD)

cluster-gds-run:
	mkdir -p $(CLUSTER_BUILD)/gds
	cp $(call kit_value,TECH_LEF) $(CLUSTER_BUILD)/gds/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(call kit_value,KLAYOUT_TECH_FILE) \
	  --output $(CLUSTER_BUILD)/gds/klayout.lyt \
	  --lef-files $(CLUSTER_BUILD)/gds/klayout_tech.lef $(call kit_value,SC_LEF) $(call kit_value,ADDITIONAL_LEFS) \
	  --reference-dir $(CLUSTER_BUILD)
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz \
	  -rd design_name=join_cluster \
	  -rd in_def=$(CLUSTER_BUILD)/final.def \
	  -rd in_files="$(call kit_value,GDS_FILES)" \
	  -rd seal_file= \
	  -rd out_file=$(CLUSTER_BUILD)/final.gds \
	  -rd tech_file=$(CLUSTER_BUILD)/gds/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# ------------------------------------------------------------------------------
# Join cluster: checks

.PHONY: cluster-ci cluster-checks cluster-early
cluster-ci: cluster-place
	$(MAKE) --no-print-directory cluster-checks CLUSTER_CHECK_STAGE=place
	$(MAKE) --no-print-directory cluster-early CLUSTER_CHECK_STAGE=place

cluster-checks: cluster-$(CLUSTER_CHECK_STAGE)
	mkdir -p $(CLUSTER_BUILD)/logs
	env $(CLUSTER_ENV) CHECK_STAGE=macros $(CLUSTER_OPENROAD) flow/cluster/checks.tcl
	env $(CLUSTER_ENV) CHECK_STAGE=$(CLUSTER_CHECK_STAGE) $(CLUSTER_OPENROAD) flow/cluster/checks.tcl \
	  2>&1 | tee $(CLUSTER_BUILD)/logs/checks.log
	@if grep -E 'WARNING STA-[0-9]+.*(not found|matches nothing|no .* matched)' $(CLUSTER_BUILD)/logs/checks.log; then \
	  echo "checks: the SDC names objects that do not exist"; exit 1; fi
	@echo "checks: every SDC object exists"
	$(PYTHON) scripts/check_floorplan.py $(CLUSTER_BUILD)/$(CLUSTER_CHECK_STAGE).odb

cluster-early: cluster-$(CLUSTER_CHECK_STAGE)
	$(SIGNOFF) run $(CLUSTER_SIGNOFF) --early $(CLUSTER_BUILD)/$(CLUSTER_CHECK_STAGE).odb

# Full sign-off of the final database and GDS
.PHONY: cluster-signoff
cluster-signoff: cluster-gds
	$(SIGNOFF) run $(CLUSTER_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS)

# Estimate the static drop of the placed cluster at the typical corner
.PHONY: cluster-ir
cluster-ir: cluster-detail
	env $(CLUSTER_ENV) CORNER=TC IR_STAGE=detail $(CLUSTER_OPENROAD) flow/cluster/ir.tcl \
	  2>&1 | tee $(CLUSTER_BUILD)/logs/ir.log

# ------------------------------------------------------------------------------
# Join cluster: abstract views for the top
# Each Liberty view is written in a session of its own, because with several corners
# loaded every view would get the slow clock-to-output.

define cluster_view
.PHONY: cluster-view-$(1)
cluster-view-$(1): cluster-$$(CLUSTER_VIEW_STAGE)
	@$$(STAGE) view-$(1) $$(CLUSTER_BUILD)/views/$(1).stamp $$(CLUSTER_BUILD)/logs/view-$(1).log \
	  $$(CLUSTER_BUILD)/$$(CLUSTER_VIEW_STAGE).stamp flow/cluster/views.tcl $$(CLUSTER_INPUTS) -- \
	  env $$(CLUSTER_ENV) VIEW=$(1) CORNER=$(2) VIEW_STAGE=$$(CLUSTER_VIEW_STAGE) $$(CLUSTER_OPENROAD) flow/cluster/views.tcl
endef

$(eval $(call cluster_view,lef,WC))
$(eval $(call cluster_view,slow,WC))
$(eval $(call cluster_view,typical,TC))
$(eval $(call cluster_view,fast,BC))

.PHONY: cluster-views
cluster-views: cluster-view-lef cluster-view-slow cluster-view-typical cluster-view-fast

# ------------------------------------------------------------------------------
# Top level

-include flow/top/top.mk
include mk/checks.mk
include mk/scan.mk
include mk/targets.mk
include mk/flat_timing.mk
include mk/view_optimism.mk
include mk/nested_drc.mk
include mk/signoff.mk
include mk/handoff.mk
