# Rorqual-SWI

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

export FLOW_HOME ?= /opt/orfs/flow
PYTHON := python3
BUILD := build

# The layout scripts find the lane's views and layout under it, and the
# stamps count the files inside it by their relative path
export FLOW_BUILD = $(BUILD)
LANE := swi_lane
TOP := rorqual_swi

include tools/flow.mk

# Targets that live with their own parts. The protocol models (make model)
# run outside CI, and CI runs the bench through the sign-off command.
include model/model.mk
include tools/sim.mk
include signoff/signoff.mk
include tb/proof.mk
CI_TARGETS := ci-flow ci-signoff

.PHONY: help ci synth-lane place-lane cts-lane grt-lane route-lane recover-lane final-lane abstract-lane picture-lane \
	synth-top place-top cts-top grt-top route-top recover-top final-top picture-top views views-lane views-top \
	check-floorplan check-floorplan-test check-layout check-layout-lane check-layout-top check-layout-test \
	check-sdc ci-flow record
help:
	@echo "Flow targets: synth-lane place-lane cts-lane grt-lane route-lane recover-lane final-lane abstract-lane picture-lane"
	@echo "              synth-top place-top cts-top grt-top route-top recover-top final-top abstract-top picture-top"
	@echo "              views handoff check-floorplan check-layout check-sdc ci-flow record"
	@echo "CI runs:      $(CI_TARGETS)"

# Inputs of a level
rtl_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
sdc_files = constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/swi_common.sdc
flow_common = flow/kit.tcl flow/open.tcl flow/extraction.tcl flow/blocks.tcl flow/facts.tcl flow/timing.tcl flow/settings.tcl flow/$(1)/settings.tcl $(PNR_HOOKS)

# A stamp holds the hash of a step's inputs and changes only with them, so
# make redoes a step when the content of its inputs changes, not their dates.
stamp = $(PYTHON) flow/stamp.py

# Synthesis of one level: $(1) level, $(2) black boxes, $(3) Liberty of hardened blocks
define synthesis
$(BUILD)/$(1)/synth/inputs.sha: FORCE $(3)
	@mkdir -p $$(@D)
	@$(stamp) $$@ $(call rtl_files,$(1)) $(call sdc_files,$(1)) tools/synth.tcl flow/kit.tcl $(3)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	@echo "== $(1): synthesis"
	SYNTH_TOP=$(1) SYNTH_RTL="$(call rtl_files,$(1))" SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_BLACKBOX="$(2)" SYNTH_BLOCK_LIBS="$(3)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_REPORTS=$(BUILD)/$(1)/synth SYNTH_NETLIST=$$@ \
	$(SYNTH_RUN) > $(BUILD)/$(1)/synth/synth.log 2>&1
	@$(PYTHON) flow/cell_report.py $(1) $$@ | tee $(BUILD)/$(1)/synth/cell_count.txt
endef

# One layout stage: $(1) level, $(2) stage, $(3) previous database, $(4) script, $(5) more inputs
define stage
$(BUILD)/$(1)/pnr/$(2).sha: $(3) FORCE
	@mkdir -p $$(@D)
	@$(stamp) $$@ $(3) $(4) $(call flow_common,$(1)) $(5)

$(BUILD)/$(1)/pnr/$(2).odb: $(BUILD)/$(1)/pnr/$(2).sha
	@echo "== $(1): $(2)"
	FLOW_LEVEL=$(1) FLOW_IN=$(3) FLOW_OUT=$$@ FLOW_STAGE=$(2) \
	$$(call pnr_run,$(4),$(BUILD)/$(1)/pnr/$(2).log)
	@grep -h "^flow:" $(BUILD)/$(1)/pnr/$(2).log || true
endef

# The layout stages of a level: $(1) level, $(2) name of its picture, $(3)
# inputs of every stage beyond the scripts: constraints and block views, $(4)
# layouts of the blocks
define layout
$(eval $(call stage,$(1),1_floorplan,$(BUILD)/$(1)/synth/$(1).v,flow/floorplan.tcl,flow/floorplan.py $(3)))
$(eval $(call stage,$(1),2_macros,$(BUILD)/$(1)/pnr/1_floorplan.odb,flow/$(1)/macros.tcl,$(3)))
$(eval $(call stage,$(1),3_pins,$(BUILD)/$(1)/pnr/2_macros.odb,flow/pins.tcl,flow/pins.py $(3)))
$(eval $(call stage,$(1),4_grid,$(BUILD)/$(1)/pnr/3_pins.odb,flow/grid.tcl,flow/$(1)/grid.tcl $(3)))
$(eval $(call stage,$(1),5_scan,$(BUILD)/$(1)/pnr/4_grid.odb,flow/scan.tcl,$(3)))
$(eval $(call stage,$(1),6_place,$(BUILD)/$(1)/pnr/5_scan.odb,flow/place.tcl,flow/spares.tcl flow/stitch.tcl flow/scan_chains.py flow/gates.tcl flow/$(1)/preplace.tcl $(3)))
$(eval $(call stage,$(1),7_cts,$(BUILD)/$(1)/pnr/6_place.odb,flow/cts.tcl,flow/clock_tree.tcl flow/gates.tcl flow/$(1)/trunk.tcl $(3)))
$(eval $(call stage,$(1),8_grt,$(BUILD)/$(1)/pnr/7_cts.odb,flow/groute.tcl,flow/clock_tree.tcl $(3)))
$(eval $(call stage,$(1),9_route,$(BUILD)/$(1)/pnr/8_grt.odb,flow/droute.tcl,$(3)))
$(eval $(call stage,$(1),recover,$(BUILD)/$(1)/pnr/9_route.odb,flow/recover.tcl,$(wildcard flow/$(1)/eco.tcl) $(3)))
$(eval $(call stage,$(1),10_final,$(BUILD)/$(1)/pnr/recover.odb,flow/final.tcl,flow/clock_tree.tcl $(3)))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/pnr/10_final.odb flow/gds.py $(4)
	@echo "== $(1): GDS"
	$(PYTHON) flow/gds.py $(BUILD)/$(1)/final/stream.json $$@ > $(BUILD)/$(1)/final/gds.log 2>&1 || { tail $(BUILD)/$(1)/final/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/final/gds.log

# Final timing, one session for each corner with only its Liberty and parasitics
$(BUILD)/$(1)/final/timing.sha: $(BUILD)/$(1)/pnr/10_final.odb FORCE
	@$(stamp) $$@ $$< flow/report.tcl flow/clock_tree.tcl $(call flow_common,$(1)) $(3)

$(BUILD)/$(1)/final/timing_ss.json: $(BUILD)/$(1)/final/timing.sha
	@for corner in ss tt ff; do \
	    echo "== $(1): timing at $$$$corner"; \
	    FLOW_LEVEL=$(1) FLOW_IN=$(BUILD)/$(1)/pnr/10_final.odb FLOW_CORNER=$$$$corner FLOW_STAGE=report \
	    FLOW_OUT=$(BUILD)/$(1)/final $(call pnr_run,flow/report.tcl,$(BUILD)/$(1)/final/report_$$$$corner.log) || exit 1; \
	    grep -h "^flow: [a-z]* $$$$corner:" $(BUILD)/$(1)/final/report_$$$$corner.log; \
	done

# Every spare cell of the routed level
$(BUILD)/$(1)/final/spares.tsv: $(BUILD)/$(1)/pnr/10_final.odb flow/spare_table.py
	$(PYTHON) flow/spare_table.py $(1) $(BUILD)/$(1)/final/$(1).def $$@

# Views of the routed level for the level above: a LEF, and one timing view
# of each corner, each written in a session with only that corner loaded
$(BUILD)/$(1)/views/views.sha: $(BUILD)/$(1)/pnr/10_final.odb FORCE
	@mkdir -p $$(@D)
	@$(stamp) $$@ $$< flow/abstract.tcl $(call flow_common,$(1)) $(3)

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/views.sha
	@for corner in ss tt ff; do \
	    echo "== $(1): timing view $$$$corner"; \
	    FLOW_LEVEL=$(1) FLOW_IN=$(BUILD)/$(1)/pnr/10_final.odb FLOW_CORNER=$$$$corner FLOW_STAGE=abstract \
	    FLOW_OUT=$(BUILD)/$(1)/views TIMING_VIEWS=1 \
	    $(call pnr_run,flow/abstract.tcl,$(BUILD)/$(1)/views/$$$$corner.log) || exit 1; \
	done

$(foreach corner,ss tt ff,$(BUILD)/$(1)/views/$(1)_$(corner).lib): $(BUILD)/$(1)/views/$(1).lef

$(BUILD)/$(1)/layout.png: $(BUILD)/$(1)/pnr/10_final.odb flow/picture.tcl
	@echo "== $(1): picture"
	FLOW_LEVEL=$(1) FLOW_DEF=$(BUILD)/$(1)/final/$(1).def FLOW_OUT=$$@ \
	$$(call picture_run,flow/picture.tcl,$(BUILD)/$(1)/picture.log)
	@$(PYTHON) flow/thumbnail.py $$@ doc/layout_$(2).png

# Every hand-off view of the level
views-$(2): $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/timing_ss.json $(BUILD)/$(1)/views/$(1).lef \
	$(BUILD)/$(1)/final/spares.tsv

# The routed level against what CI holds it to
check-layout-$(2): $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/timing_ss.json
	$(PYTHON) flow/check_layout.py $(1) --build $(BUILD)
endef

# Lane partition
LANE_VIEWS := $(BUILD)/$(LANE)/views
LANE_LIBS := $(foreach corner,ss tt ff,$(LANE_VIEWS)/$(LANE)_$(corner).lib)

$(eval $(call synthesis,$(LANE),,))
$(eval $(call layout,$(LANE),lane,$(call sdc_files,$(LANE))))

# Clock figures and layout of the routed lane, for the top
LANE_CLOCKS := $(BUILD)/$(LANE)/final/clocks.json
LANE_GDS := $(BUILD)/$(LANE)/final/$(LANE).gds
$(LANE_CLOCKS): $(BUILD)/$(LANE)/pnr/10_final.odb
	@test -f $@

synth-lane: $(BUILD)/$(LANE)/synth/$(LANE).v
place-lane: $(BUILD)/$(LANE)/pnr/6_place.odb
cts-lane: $(BUILD)/$(LANE)/pnr/7_cts.odb
grt-lane: $(BUILD)/$(LANE)/pnr/8_grt.odb
route-lane: $(BUILD)/$(LANE)/pnr/9_route.odb
recover-lane: $(BUILD)/$(LANE)/pnr/recover.odb
final-lane: $(BUILD)/$(LANE)/final/$(LANE).gds
abstract-lane: $(LANE_VIEWS)/$(LANE).lef
picture-lane: $(BUILD)/$(LANE)/layout.png

# Top level, with the lane as a hardened block
$(eval $(call synthesis,$(TOP),$(LANE),$(LANE_VIEWS)/$(LANE)_ss.lib))
$(eval $(call layout,$(TOP),top,$(call sdc_files,$(TOP)) $(LANE_VIEWS)/$(LANE).lef $(LANE_LIBS) $(LANE_CLOCKS),$(LANE_GDS)))

synth-top: $(BUILD)/$(TOP)/synth/$(TOP).v
place-top: $(BUILD)/$(TOP)/pnr/6_place.odb
cts-top: $(BUILD)/$(TOP)/pnr/7_cts.odb
grt-top: $(BUILD)/$(TOP)/pnr/8_grt.odb
route-top: $(BUILD)/$(TOP)/pnr/9_route.odb
recover-top: $(BUILD)/$(TOP)/pnr/recover.odb
final-top: $(BUILD)/$(TOP)/final/$(TOP).gds
abstract-top: $(BUILD)/$(TOP)/views/$(TOP).lef
picture-top: $(BUILD)/$(TOP)/layout.png

# Floorplan and scan targets of both placed levels
check-floorplan: place-lane place-top
	$(PYTHON) flow/check_floorplan.py $(LANE) $(BUILD)/$(LANE)/pnr/6_place.facts.json
	$(PYTHON) flow/check_floorplan.py $(TOP) $(BUILD)/$(TOP)/pnr/6_place.facts.json

# Constraints of both levels against the locked limits, on the placed layouts
check-sdc: place-lane place-top
	signoff run signoff/$(LANE).toml --early $(BUILD)/$(LANE)/pnr/6_place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/pnr/6_place.def

# The check must fail on a layout that breaks its targets
check-floorplan-test: place-lane
	$(PYTHON) flow/check_floorplan_test.py $(LANE) $(BUILD)/$(LANE)/pnr/6_place.facts.json

# Routed levels, with the check's own test
check-layout: check-layout-lane check-layout-top
check-layout-test: views-lane
	$(PYTHON) flow/check_layout_test.py $(LANE)

views: views-lane views-top

# Hand-off views of both levels with their manifests: make handoff RUN=name
include handoff.mk

ci-flow: check-floorplan check-floorplan-test check-layout check-layout-test views picture-lane picture-top
	@echo "ci-flow: done"

# Record the routed levels in runs/runs.csv: make record RUN=name
record: $(BUILD)/$(LANE)/final/timing_ss.json $(BUILD)/$(TOP)/final/timing_ss.json
	@test -n "$(RUN)" || { echo "record: give RUN=name"; exit 1; }
	$(PYTHON) flow/record_run.py $(RUN)-lane $(LANE) $(BUILD)
	$(PYTHON) flow/record_run.py $(RUN)-top $(TOP) $(BUILD)

# Everything CI runs, in two makes side by side with half of the cores each.
# One builds the flow and then runs the early sign-off of each placed level and
# the project's checks, which read the latest layout of each level, so it takes
# one target at a time. The other runs the sign-off command's checks of the
# RTL, which need no layout, and starts each line it prints with "rtl:".
CI_CORES := $(shell nproc)
CI_RTL_THREADS := $(shell echo $$(( $(CI_CORES) > 1 ? $(CI_CORES) / 2 : 1 )))
CI_FLOW_THREADS := $(shell echo $$(( $(CI_CORES) - $(CI_CORES) / 2 )))
ci_make = $(MAKE) --no-print-directory -j 1
ci_flow = $(ci_make) PNR_THREADS=$(CI_FLOW_THREADS) SYNTH_THREADS=$(CI_FLOW_THREADS) \
	CHECK_THREADS=$(CI_FLOW_THREADS) SIGNOFF_THREADS=$(CI_FLOW_THREADS)

ci:
	@$(ci_flow) ci-flow ci-layout & flow=$$!; \
	$(ci_make) SIGNOFF_THREADS=$(CI_RTL_THREADS) ci-rtl 2>&1 | sed -u 's/^/rtl: /'; rtl=$$?; \
	wait $$flow && [ $$rtl -eq 0 ]
	@echo "ci: $(CI_TARGETS) done"
