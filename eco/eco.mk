# Stall counter ECO on the routed top of release 1.1

# The ECO's layout lives under its own build folder (ECO_BUILD), laid out as
# a build of its own, so that the project's checks can read it as they read
# the release
ECO_PATCH := eco/stall_count.patch
ECO_RTL = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(TOP)_eco.json)
ECO_FROZEN := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py model/tests/*.py))
ECO_START := $(BUILD)/$(TOP)/pnr/10_final.odb

.PHONY: eco-src eco-synth eco-route eco eco-views eco-frozen check-layout-eco eco-proof test-eco-proof

# Patch a copy of the frozen RTL, bench and model
$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(stamp) $@ $(ECO_PATCH) $(ECO_FROZEN)

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha
	@echo "== eco: patch a copy of the frozen sources"
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --forward --quiet < $(CURDIR)/$(ECO_PATCH)
	@touch $@

# Synthesis of the patched RTL with the frozen script
$(ECO_TOP)/synth/inputs.sha: $(ECO_SRC)/patched FORCE $(LANE_VIEWS)/$(LANE)_ss.lib
	@mkdir -p $(@D)
	@$(stamp) $@ $(ECO_RTL) $(call sdc_files,$(TOP)) tools/synth.tcl flow/kit.tcl $(LANE_VIEWS)/$(LANE)_ss.lib

$(ECO_TOP)/synth/$(TOP).v: $(ECO_TOP)/synth/inputs.sha
	@echo "== eco: synthesis"
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=constraints/$(TOP).func.sdc \
	SYNTH_BLACKBOX="$(LANE)" SYNTH_BLOCK_LIBS="$(LANE_VIEWS)/$(LANE)_ss.lib" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_REPORTS=$(ECO_TOP)/synth SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(ECO_TOP)/synth/synth.log 2>&1
	@$(PYTHON) flow/cell_report.py $(TOP) $@ | tee $(ECO_TOP)/synth/cell_count.txt

# The new netlist with the routed database's scan, and the chains it gives
$(ECO_TOP)/synth/target.v: $(ECO_TOP)/synth/$(TOP).v $(BUILD)/$(TOP)/final/$(TOP).gds flow/eco_netlist.py
	@mkdir -p $(ECO_TOP)/scan
	$(PYTHON) flow/eco_netlist.py $< $(BUILD)/$(TOP)/final/$(TOP).v $@ --report $(ECO_TOP)/synth/target.json \
	    --def $(BUILD)/$(TOP)/final/$(TOP).def --chains $(BUILD)/$(TOP)/scan/chains.json \
	    --chains-out $(ECO_TOP)/scan/chains.json --groups u_stall=core u_regs=cfg \
	    --anchors u_stall=u_regs.rdata_q u_regs=u_regs.rdata_q

# The ECO stage on the routed database, then the frozen flow's final stage.
# The lane is the release's, seen from the ECO's build folder.
$(ECO_BUILD)/$(LANE):
	@mkdir -p $(ECO_BUILD)
	ln -sfn ../$(LANE) $@

$(ECO_TOP)/pnr/9_eco.sha: $(ECO_START) $(ECO_TOP)/synth/target.v FORCE | $(ECO_BUILD)/$(LANE)
	@mkdir -p $(@D)
	@$(stamp) $@ $(ECO_START) $(ECO_TOP)/synth/target.v flow/eco_route.tcl $(PNR_ECO_HOOKS) \
	    $(call flow_common,$(TOP)) $(call sdc_files,$(TOP)) $(LANE_VIEWS)/$(LANE).lef $(LANE_LIBS)

$(ECO_TOP)/pnr/9_eco.odb: $(ECO_TOP)/pnr/9_eco.sha
	@echo "== eco: change of the routed top"
	FLOW_BUILD=$(ECO_BUILD) FLOW_LEVEL=$(TOP) FLOW_IN=$(ECO_START) FLOW_OUT=$@ FLOW_STAGE=eco \
	ECO_NETLIST=$(ECO_TOP)/synth/target.v \
	$(call pnr_eco_run,flow/eco_route.tcl,$(ECO_TOP)/pnr/9_eco.log)
	@grep -h "^flow:" $(ECO_TOP)/pnr/9_eco.log | grep -v " on clknet_" || true

$(ECO_TOP)/pnr/10_final.sha: $(ECO_TOP)/pnr/9_eco.odb FORCE
	@$(stamp) $@ $< flow/final.tcl flow/clock_tree.tcl $(call flow_common,$(TOP)) $(call sdc_files,$(TOP)) \
	    $(LANE_VIEWS)/$(LANE).lef $(LANE_LIBS) $(LANE_CLOCKS)

$(ECO_TOP)/pnr/10_final.odb: $(ECO_TOP)/pnr/10_final.sha
	@echo "== eco: final"
	FLOW_BUILD=$(ECO_BUILD) FLOW_LEVEL=$(TOP) FLOW_IN=$(ECO_TOP)/pnr/9_eco.odb FLOW_OUT=$@ FLOW_STAGE=10_final \
	$(call pnr_run,flow/final.tcl,$(ECO_TOP)/pnr/10_final.log)
	@grep -h "^flow:" $(ECO_TOP)/pnr/10_final.log || true

$(ECO_TOP)/final/$(TOP).gds: $(ECO_TOP)/pnr/10_final.odb flow/gds.py $(LANE_GDS)
	@echo "== eco: GDS"
	$(PYTHON) flow/gds.py $(ECO_TOP)/final/stream.json $@ > $(ECO_TOP)/final/gds.log 2>&1 || { tail $(ECO_TOP)/final/gds.log; exit 1; }
	@tail -1 $(ECO_TOP)/final/gds.log

# Final timing, one session for each corner
$(ECO_TOP)/final/timing.sha: $(ECO_TOP)/pnr/10_final.odb FORCE
	@$(stamp) $@ $< flow/report.tcl flow/clock_tree.tcl $(call flow_common,$(TOP)) $(call sdc_files,$(TOP))

$(ECO_TOP)/final/timing_ss.json: $(ECO_TOP)/final/timing.sha
	@for corner in ss tt ff; do \
	    echo "== eco: timing at $$corner"; \
	    FLOW_BUILD=$(ECO_BUILD) FLOW_LEVEL=$(TOP) FLOW_IN=$(ECO_TOP)/pnr/10_final.odb FLOW_CORNER=$$corner \
	    FLOW_STAGE=report FLOW_OUT=$(ECO_TOP)/final \
	    $(call pnr_run,flow/report.tcl,$(ECO_TOP)/final/report_$$corner.log) || exit 1; \
	    grep -h "^flow: [a-z]* $$corner:" $(ECO_TOP)/final/report_$$corner.log; \
	done

eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_TOP)/synth/target.v
eco-route: $(ECO_TOP)/pnr/9_eco.odb
eco: $(ECO_TOP)/final/$(TOP).gds $(ECO_TOP)/final/timing_ss.json

# Views of the changed top for the chip: a LEF, and one timing view of each
# corner, each written in a session with only that corner loaded
$(ECO_TOP)/views/views.sha: $(ECO_TOP)/pnr/10_final.odb FORCE
	@mkdir -p $(@D)
	@$(stamp) $@ $< flow/abstract.tcl $(call flow_common,$(TOP)) $(call sdc_files,$(TOP))

$(ECO_TOP)/views/$(TOP).lef: $(ECO_TOP)/views/views.sha
	@for corner in ss tt ff; do \
	    echo "== eco: timing view $$corner"; \
	    FLOW_BUILD=$(ECO_BUILD) FLOW_LEVEL=$(TOP) FLOW_IN=$(ECO_TOP)/pnr/10_final.odb FLOW_CORNER=$$corner \
	    FLOW_STAGE=abstract FLOW_OUT=$(ECO_TOP)/views TIMING_VIEWS=1 \
	    $(call pnr_run,flow/abstract.tcl,$(ECO_TOP)/views/$$corner.log) || exit 1; \
	done

eco-views: $(ECO_TOP)/views/$(TOP).lef

# Exceptions of the ECO's frozen check, from the stage's list of changes. The
# committed file must equal the one the current layout gives.
ECO_FROZEN_TOML := signoff/$(TOP)_eco.frozen.toml
eco-frozen: $(ECO_TOP)/pnr/9_eco.odb
	$(PYTHON) flow/eco_frozen.py $(ECO_TOP)/pnr/eco.changes.rpt $(ECO_TOP)/frozen.toml --new 'u_stall.*' 'u_regs.stall_clear*'
	@cmp -s $(ECO_TOP)/frozen.toml $(ECO_FROZEN_TOML) \
	    || { echo "eco-frozen: $(ECO_FROZEN_TOML) differs from the layout's changes; copy $(ECO_TOP)/frozen.toml over it"; exit 1; }
	@echo "eco-frozen: $(ECO_FROZEN_TOML) matches the layout's changes"

# The routed ECO against what CI holds a layout to
check-layout-eco: $(ECO_TOP)/final/$(TOP).gds $(ECO_TOP)/final/timing_ss.json
	$(PYTHON) flow/check_layout.py $(TOP) --build $(ECO_BUILD) --markers pnr/eco.drc.rpt

# The counter's saturation and clear, proved on its RTL (the bench cannot
# reach 2^32 stall edges), and the proof seen to fail on a copy that wraps.
# The proof's tools are given a short TMPDIR and a terminal type, without
# which the model checker was seen to hang, and a time-out fails the run.
ECO_PROOF = $(ECO_BUILD)/proof
PROOF := timeout 900 env TMPDIR=/tmp TERM=xterm sby

eco-proof: $(ECO_SRC)/patched
	@rm -rf $(ECO_PROOF)/rtl && mkdir -p $(ECO_PROOF)/rtl
	@$(call eco_prove,rtl,$(ECO_SRC),,eco_proof,0)

ECO_WRAP_EDIT := s/ \&\& count_q != '1)/)/
ECO_BIT10_EDIT := s/count_q != '1/count_q != 32'hFFFFFBFF/

test-eco-proof: $(ECO_SRC)/patched
	@$(call eco_broken_proof,wrap,$(ECO_WRAP_EDIT))
	@$(call eco_broken_proof,bit10,$(ECO_BIT10_EDIT))

# Run the proof from FOLDER, which holds rtl/ and tb/, with its results in
# $(ECO_PROOF)/NAME, and judge its exit code:
# $(call eco_prove,NAME,FOLDER,TASKS,CHECK,EXIT)
eco_prove = ( cd $(2) && { $(PROOF) -f --prefix $(abspath $(ECO_PROOF))/$(1)/run tb/swi_stall_count.sby $(3) \
	    > $(abspath $(ECO_PROOF))/$(1)/proof.log 2>&1; echo $$? > $(abspath $(ECO_PROOF))/$(1)/exit_code; } ) && \
	{ grep -h "DONE" $(ECO_PROOF)/$(1)/proof.log || true; } && \
	$(PYTHON) checks/proof.py $(4) $(ECO_PROOF)/$(1)/exit_code $(ECO_PROOF)/$(1)/proof.log $(5)

# Prove a copy of the counter changed by a sed expression, which must fail:
# $(call eco_broken_proof,NAME,EXPRESSION). The second copy is the one mutant
# of the counter that sign-off's mutants left alive, since the bench cannot
# reach the count's top.
eco_broken_proof = rm -rf $(ECO_PROOF)/$(1) && mkdir -p $(ECO_PROOF)/$(1)/rtl $(ECO_PROOF)/$(1)/tb && \
	cp $(ECO_SRC)/tb/swi_stall_count.sby $(ECO_SRC)/tb/swi_stall_count_proof.sv $(ECO_PROOF)/$(1)/tb/ && \
	sed "$(2)" $(ECO_SRC)/rtl/swi_stall_count.sv > $(ECO_PROOF)/$(1)/rtl/swi_stall_count.sv && \
	{ ! cmp -s $(ECO_SRC)/rtl/swi_stall_count.sv $(ECO_PROOF)/$(1)/rtl/swi_stall_count.sv \
	    || { echo "test-eco-proof: $(1): the copy is unchanged"; exit 1; }; } && \
	$(call eco_prove,$(1),$(ECO_PROOF)/$(1),prove_z3,test_eco_proof_$(1),2)
