# Merge-join top flow

TOP_BUILD ?= build/merge_join
TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_CONFIG := flow/top/config.mk
TOP_SDC := flow/constraints/merge_join.func.sdc
TOP_SHIFT_SDC := flow/constraints/merge_join.shift.sdc
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_SIGNOFF := signoff/merge_join.toml
CLUSTER_LEF ?= $(CLUSTER_BUILD)/views/join_cluster.lef
CLUSTER_LIB ?= $(CLUSTER_BUILD)/views/join_cluster_slow.lib
# The top reads a routing copy of the cluster abstract whose M6 obstruction is cut into columns
# at the gcell boundaries (0.57 um) of the clusters' x origins (0.288 and 172.128 um); the
# macros and global_route stages stop if the placed clusters don't match (check_cluster_columns).
CLUSTER_ROUTE_LEF := $(TOP_BUILD)/join_cluster.route.lef
CLUSTER_GCELL_DBU := 570
CLUSTER_ORIGINS_DBU := 288,172128
TOP_INPUTS := $(TOP_BUILD)/kit.stamp flow/common/open.tcl flow/top/settings.tcl flow/top/query.tcl $(TOP_SDC)
TOP_ENV := KIT_TCL=$(TOP_BUILD)/kit.tcl BUILD_DIR=$(TOP_BUILD) SDC=$(TOP_SDC) \
	CLUSTER_LEF=$(CLUSTER_ROUTE_LEF) CLUSTER_LIB=$(CLUSTER_LIB)
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD))/orfs \
	VERILOG_FILES="$(abspath $(TOP_RTL))" 'DONT_USE_CELLS=$(TOP_DONT_USE)' NUM_CORES=$(THREADS)
TOP_NETLIST := $(abspath $(TOP_BUILD))/orfs/results/asap7/merge_join/base/1_2_yosys.v

.PHONY: top-help
top-help:
	@echo "make top-synth          synthesize the top with join_cluster as a black box"
	@echo "make top-place          floorplan, macros, pins, grid, scan and placement"
	@echo "make top-grt            global route of the placed top, with overflow over the bank columns"
	@echo "make top-ir             static drop of the floorplanned grid at the estimated virus power"
	@echo "make top-sources        write the bump sources into $(TOP_SIGNOFF)"
	@echo "make top-early          signoff's early checks on the placed top"
	@echo "make top-picture        PNG of the placed top, macros and cell density"
	@echo "make top-pin-check      pins' clearance to the straps and to each other on the placed top"
	@echo "make top-final-corners  the final top timed at the slow and at the fast corner, one a session"
	@echo "make top-views          abstract LEF and Liberty views of the final top"
	@echo "make view-optimism      the cluster views' slack at the top against flat timing, pin by pin"
	@echo "make view-harness       each level's Liberty views against its netlists in a harness, port by port"
	@echo "make cell-census        each level's placed cells by the stage that added them"
	@echo "make top-restitch-trial the top's chains stitched again after the tree, to the global route"

# ------------------------------------------------------------------------------
# Top: synthesis

.PHONY: top-kit top-kit-run top-synth top-synth-run
top-kit:
	@$(STAGE) kit $(TOP_BUILD)/kit.stamp $(TOP_BUILD)/logs/kit.log $(TOP_CONFIG) -- \
	  $(MAKE) --no-print-directory top-kit-run TOP_BUILD=$(TOP_BUILD)

top-kit-run:
	mkdir -p $(TOP_BUILD)
	$(TOP_ORFS) $(addprefix print-,$(KIT_VARS)) \
	  | sed -E 's/^([A-Z_0-9]+): (.*)$$/set kit(\1) {\2}/' > $(TOP_BUILD)/kit.tcl

top-synth: top-kit
	@$(STAGE) synth $(TOP_BUILD)/synth.stamp $(TOP_BUILD)/logs/synth.log \
	  $(TOP_BUILD)/kit.stamp $(TOP_RTL) $(TOP_CONFIG) flow/top/map_memories.tcl $(TOP_SDC) -- \
	  $(MAKE) --no-print-directory top-synth-run TOP_BUILD=$(TOP_BUILD)

# Drop the parameters that the front end writes on the black box's instances, which OpenSTA can't read
top-synth-run:
	rm -rf $(TOP_BUILD)/orfs
	$(TOP_ORFS) $(TOP_NETLIST)
	perl -0pe 's/join_cluster #\(.*?\n  \) (\S+) \(/join_cluster $$1 (/gs' $(TOP_NETLIST) > $(TOP_BUILD)/synth.v
	mkdir -p $(TOP_BUILD)/reports
	cp $(TOP_BUILD)/orfs/reports/asap7/merge_join/base/synth_stat.txt $(TOP_BUILD)/reports/

# ------------------------------------------------------------------------------
# Top: floorplan to placement
# Each stage reads the previous stage's database and reruns when the content of its inputs changes.

define top_stage
.PHONY: top-$(1)
top-$(1): top-$(2)
	@$$(STAGE) $(1) $$(TOP_BUILD)/$(1).stamp $$(TOP_BUILD)/logs/$(1).log \
	  $$(TOP_BUILD)/$(2).stamp flow/top/$(1).tcl $$(TOP_INPUTS) $(3) -- \
	  env $$(TOP_ENV) $$(TOP_OPENROAD) flow/top/$(1).tcl
endef

.PHONY: top-cluster-lef
top-cluster-lef:
	mkdir -p $(TOP_BUILD)
	$(PYTHON) flow/top/cluster_route_lef.py $(CLUSTER_LEF) $(CLUSTER_ROUTE_LEF) \
	  --tile $(CLUSTER_GCELL_DBU) --origins $(CLUSTER_ORIGINS_DBU)

top-floorplan: top-cluster-lef
$(eval $(call top_stage,floorplan,synth,$(CLUSTER_ROUTE_LEF)))
$(eval $(call top_stage,macros,floorplan))
$(eval $(call top_stage,pins,macros,flow/top/pin_regions.tcl))
$(eval $(call top_stage,pdn,pins))
$(eval $(call top_stage,scan,pdn,flow/common/scan.tcl $(wildcard $(CLUSTER_LIB))))
$(eval $(call top_stage,place,scan,flow/top/pin_regions.tcl $(wildcard $(CLUSTER_LIB))))

# ------------------------------------------------------------------------------
# Top: early results

$(eval $(call top_stage,grt,place))
$(eval $(call top_stage,ir,place,$(TOP_BUILD)/bumps.stamp signoff/merge_join.limits.toml signoff/join_cluster.limits.toml))
top-ir: top-bumps

.PHONY: top-bumps top-sources top-early
top-bumps: top-pdn
	@$(STAGE) bumps $(TOP_BUILD)/bumps.stamp $(TOP_BUILD)/logs/bumps.log \
	  $(TOP_BUILD)/pdn.stamp flow/top/bumps.tcl $(TOP_INPUTS) -- \
	  env $(TOP_ENV) $(TOP_OPENROAD) flow/top/bumps.tcl

top-sources: top-bumps
	$(PYTHON) flow/top/sources.py $(TOP_BUILD)/reports/sources.toml $(TOP_SIGNOFF)

top-early: top-place
	$(SIGNOFF) run $(TOP_SIGNOFF) --early $(TOP_BUILD)/place.odb

# The pins' clearance on the placed top, before the route (TOP_PIN_ODB picks another database)
.PHONY: top-pin-check
TOP_PIN_ODB ?= $(TOP_BUILD)/place.odb
top-pin-check:
	PIN_CHECK_ODB=$(TOP_PIN_ODB) PIN_CHECK_REPORT=$(TOP_BUILD)/reports/pin_check.txt \
	  $(TOP_OPENROAD) flow/top/pin_check.tcl

.PHONY: top-picture
top-picture: top-place
	openroad -python -exit flow/top/picture.py $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.png

# ------------------------------------------------------------------------------
# Top: clock tree to the final database
# Stages after the tree time the slow and fast corners in one session, each with the cluster's
# view of that corner.

CLUSTER_VIEWS ?= $(CLUSTER_BUILD)/views
TOP_BACKEND := flow/top/backend.tcl flow/top/corners.tcl $(CLUSTER_VIEWS)/join_cluster_slow.lib \
	$(CLUSTER_VIEWS)/join_cluster_fast.lib

define top_backend_stage
.PHONY: top-$(1)
top-$(1): top-$(2)
	@$$(STAGE) $(1) $$(TOP_BUILD)/$(1).stamp $$(TOP_BUILD)/logs/$(1).log \
	  $$(TOP_BUILD)/$(2).stamp flow/top/$(1).tcl $$(TOP_INPUTS) $$(TOP_BACKEND) $(3) -- \
	  env $$(TOP_ENV) CLUSTER_VIEWS=$$(CLUSTER_VIEWS) $$(TOP_OPENROAD) flow/top/$(1).tcl
endef

$(eval $(call top_backend_stage,cts,place,flow/common/scan.tcl))
$(eval $(call top_backend_stage,repair,cts))
$(eval $(call top_backend_stage,global_route,repair,flow/top/routing.tcl flow/top/estimate.tcl))
$(eval $(call top_backend_stage,fill,global_route))
$(eval $(call top_backend_stage,route,fill,flow/top/routing.tcl))
$(eval $(call top_backend_stage,extract,route))
$(eval $(call top_backend_stage,eco,extract,flow/top/estimate.tcl flow/top/slew_report.tcl))
# Hold at the fast corner alone, then setup, slew and capacitance at the slow corner alone, as
# sign-off times them (flow/top/corner_alone.tcl); eco_slow writes no database
$(eval $(call top_backend_stage,eco_hold,eco,flow/top/corner_alone.tcl))
$(eval $(call top_backend_stage,eco_slow,eco_hold,flow/top/corner_alone.tcl))

# Trial: the chains stitched again after the tree (flow/common/scan_restitch.tcl), then the repair
# and global route stages on it, in a build folder of its own; the flow itself is unchanged
RESTITCH_BUILD ?= build/restitch_trial
.PHONY: top-restitch-trial
top-restitch-trial: top-global_route
	mkdir -p $(RESTITCH_BUILD)/reports
	env $(TOP_ENV) CLUSTER_VIEWS=$(CLUSTER_VIEWS) BUILD_DIR=$(RESTITCH_BUILD) RESTITCH_FROM=$(TOP_BUILD) \
	  RESTITCH_LEVEL=top $(TOP_OPENROAD) flow/common/scan_restitch.tcl > $(RESTITCH_BUILD)/scan_restitch.log 2>&1
	env $(TOP_ENV) CLUSTER_VIEWS=$(CLUSTER_VIEWS) BUILD_DIR=$(RESTITCH_BUILD) \
	  $(TOP_OPENROAD) flow/top/repair.tcl > $(RESTITCH_BUILD)/repair.log 2>&1
	env $(TOP_ENV) CLUSTER_VIEWS=$(CLUSTER_VIEWS) BUILD_DIR=$(RESTITCH_BUILD) \
	  $(TOP_OPENROAD) flow/top/global_route.tcl > $(RESTITCH_BUILD)/global_route.log 2>&1
	CENSUS_ODB=$(TOP_BUILD)/global_route.odb CENSUS_OUT=$(RESTITCH_BUILD)/census_before.txt \
	  openroad -exit -no_init scripts/cell_census.tcl
	CENSUS_ODB=$(RESTITCH_BUILD)/global_route.odb CENSUS_OUT=$(RESTITCH_BUILD)/census_after.txt \
	  openroad -exit -no_init scripts/cell_census.tcl
	@grep -h '^scan_restitch:' $(RESTITCH_BUILD)/scan_restitch.log
	@grep -h '^global_route \(slow\|fast\) setup' $(TOP_BUILD)/logs/global_route.log $(RESTITCH_BUILD)/global_route.log

# The ECO stages' own checks, each seen to stop on a bad input (flow/top/eco_self_test.tcl)
.PHONY: top-eco-self-test
top-eco-self-test: top-eco_hold
	@for case in hold setup slew; do \
	  env $(TOP_ENV) CLUSTER_VIEWS=$(CLUSTER_VIEWS) ECO_SELF_TEST_CASE=$$case \
	    openroad -exit -no_init -threads 4 flow/top/eco_self_test.tcl \
	    > $(TOP_BUILD)/logs/eco_self_test_$$case.log 2>&1 & \
	done; status=0; for job in 1 2 3; do wait -n || status=1; done; \
	grep -h '^eco self-test' $(TOP_BUILD)/logs/eco_self_test_*.log; exit $$status

# The final database comes from the ECO stages, which swap threshold-voltage flavours on the
# routed database and keep every wire; TOP_FINAL_FROM=eco takes the setup and slew ECO alone, and
# TOP_FINAL_FROM=route the routed database as it is. An earlier ECO that added cells and routed
# again stopped with DRT-1231 and then ended with 4,363 violations (runs/top_eco.rst).
TOP_FINAL_FROM ?= eco_hold
top_final_after := $(if $(filter eco_hold,$(TOP_FINAL_FROM)),eco_slow,$(TOP_FINAL_FROM))
.PHONY: top-final
top-final: top-$(top_final_after)
	@$(STAGE) final $(TOP_BUILD)/final.stamp $(TOP_BUILD)/logs/final.log \
	  $(TOP_BUILD)/$(top_final_after).stamp flow/top/final.tcl $(TOP_INPUTS) $(TOP_BACKEND) -- \
	  env $(TOP_ENV) CLUSTER_VIEWS=$(CLUSTER_VIEWS) FINAL_FROM=$(TOP_FINAL_FROM) $(TOP_OPENROAD) flow/top/final.tcl

# The final database timed one corner a session, as sign-off times it; a report, which the final
# stage's two-corner report is not (flow/top/final_corner.tcl)
define top_final_corner
.PHONY: top-final-$(1)
top-final-$(1): top-final
	@$$(STAGE) final_$(1) $$(TOP_BUILD)/final_$(1).stamp $$(TOP_BUILD)/logs/final_$(1).log \
	  $$(TOP_BUILD)/final.stamp flow/top/final_corner.tcl flow/top/corner_alone.tcl $$(TOP_INPUTS) $$(TOP_BACKEND) -- \
	  env $$(TOP_ENV) CLUSTER_VIEWS=$$(CLUSTER_VIEWS) FINAL_CORNER=$(1) $$(TOP_OPENROAD) flow/top/final_corner.tcl
endef

$(eval $(call top_final_corner,slow))
$(eval $(call top_final_corner,fast))

.PHONY: top-final-corners
top-final-corners: top-final-slow top-final-fast

# The sign-off database: the final DEF read back on the cluster's own LEF (flow/top/signoff_db.tcl)
.PHONY: top-signoff-db
top-signoff-db: top-final
	@$(STAGE) signoff_db $(TOP_BUILD)/signoff_db.stamp $(TOP_BUILD)/logs/signoff_db.log \
	  $(TOP_BUILD)/final.stamp flow/top/signoff_db.tcl $(TOP_INPUTS) $(CLUSTER_LEF) -- \
	  env $(TOP_ENV) CLUSTER_VIEW_LEF=$(CLUSTER_LEF) $(TOP_OPENROAD) flow/top/signoff_db.tcl

# Stream the final DEF with the platform's KLayout setup, the cluster's GDS merged in
# The .lyt names its LEFs relative to the DEF's folder, so it is generated for that folder,
# from a run-time copy of the technology LEF. KLayout also reads every LEF in the DEF's folder,
# where the cluster's routing abstract lies beside final.def, so the DEF is streamed from a copy
# in a folder of its own, its generated vias renamed (flow/top/def_via_prefix.py) so that they do
# not merge into the cluster's via cells of the same names. The LEFs are the top's own kit's (the bank and
# carry memories), and the memories have no layout in the kit: fakeram and fakeregfile cells
# stream empty.
CLUSTER_GDS ?= $(CLUSTER_BUILD)/final.gds
top_kit_value = $(shell sed -n 's/^set kit($(1)) {\(.*\)}$$/\1/p' $(TOP_BUILD)/kit.tcl)

.PHONY: top-gds top-gds-run
top-gds: top-signoff-db
	@$(STAGE) gds $(TOP_BUILD)/gds.stamp $(TOP_BUILD)/logs/gds.log $(TOP_BUILD)/final.stamp $(CLUSTER_GDS) \
	  flow/top/def_via_prefix.py -- \
	  $(MAKE) --no-print-directory top-gds-run TOP_BUILD=$(TOP_BUILD)

top-gds-run:
	mkdir -p $(TOP_BUILD)/gds/def
	cp $(call top_kit_value,TECH_LEF) $(TOP_BUILD)/gds/klayout_tech.lef
	$(PYTHON) flow/top/def_via_prefix.py $(TOP_BUILD)/final.def $(TOP_BUILD)/gds/def/final.def mj_
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(call top_kit_value,KLAYOUT_TECH_FILE) \
	  --output $(TOP_BUILD)/gds/klayout.lyt \
	  --lef-files $(TOP_BUILD)/gds/klayout_tech.lef $(call top_kit_value,SC_LEF) $(call top_kit_value,ADDITIONAL_LEFS) $(CLUSTER_LEF) \
	  --reference-dir $(TOP_BUILD)/gds/def
	GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=merge_join \
	  -rd in_def=$(TOP_BUILD)/gds/def/final.def \
	  -rd in_files="$(call top_kit_value,GDS_FILES) $(abspath $(CLUSTER_GDS))" \
	  -rd seal_file= \
	  -rd out_file=$(TOP_BUILD)/final.gds \
	  -rd tech_file=$(TOP_BUILD)/gds/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# ------------------------------------------------------------------------------
# Top: hand-off views
# Each Liberty view is written in a session of its own from the final database, with the
# cluster's view of the same corner.

define top_view
.PHONY: top-view-$(1)
top-view-$(1): top-final cluster-views
	@$$(STAGE) view-$(1) $$(TOP_BUILD)/views/$(1).stamp $$(TOP_BUILD)/logs/view-$(1).log \
	  $$(TOP_BUILD)/final.stamp flow/top/views.tcl $$(TOP_INPUTS) $$(TOP_BACKEND) $(3) -- \
	  env $$(TOP_ENV) CLUSTER_VIEWS=$$(CLUSTER_VIEWS) VIEW=$(1) CORNER=$(2) $$(TOP_OPENROAD) flow/top/views.tcl
endef

$(eval $(call top_view,lef,WC))
$(eval $(call top_view,slow,WC,$(CLUSTER_VIEWS)/join_cluster_slow.lib))
$(eval $(call top_view,typical,TC,$(CLUSTER_VIEWS)/join_cluster_typical.lib))
$(eval $(call top_view,fast,BC,$(CLUSTER_VIEWS)/join_cluster_fast.lib))

.PHONY: top-views
top-views: top-view-lef top-view-slow top-view-typical top-view-fast
