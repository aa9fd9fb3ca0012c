# Equivalence of each level's latest netlist with its RTL

EQUIV := eqcheck
EQUIV_WALL_S := 1800
EQUIV_DIR = $(BUILD)/checks/equiv

# Kit and macro Liberty at SS, as synthesis reads them
equiv_libs = $(shell echo 'source flow/kit.tcl; puts [concat [kit_libs SS] [lmap m $$kit_macros {kit_macro_lib $$m}]]' | tclsh)
equiv_lib_list = $(shell echo 'source flow/kit.tcl; puts [join [concat [kit_libs SS] [lmap m $$kit_macros {kit_macro_lib $$m}]] {, }]' | tclsh)
equiv_clocks = $(shell $(PYTHON) -c 'import json,sys; print(", ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)

# Write the job of a level and prove it in FOLDER, which holds ref/, net/LEVEL.v and st/:
# $(call equiv_prove,LEVEL,FOLDER,BLOCK_LIBS). eqcheck refuses a path through a link,
# and inputs in its working folder, so it runs in the real folder with its inputs below.
# Hardened blocks are library cells by their Liberty, since the stages name them.
# Both levels have several clocks, so the pulse rule is off and glitches and
# crossings are left unproved. scan_en is held at 0, so the proof covers functional mode alone.
equiv_prove = { echo "input_paths:"; \
	echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	echo "  - ['net/$(1).v', 'ref/ref.v.boxes']"; \
	echo "verilog_design1_top: '$(1)'"; \
	echo "verilog_design2_top: '$(1)'"; \
	echo "liberty_files: [$(equiv_lib_list)$(foreach lib,$(realpath $(3)),$(comma) $(lib))]"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: [$(call equiv_clocks,$(1))]"; \
	echo "control_rule: off"; \
	echo "constants: {scan_en: 0}"; \
	echo "hints: ['st']"; \
	echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	echo "threads: $(CHECK_THREADS)"; \
	echo "report_json: report.json"; \
	echo "log_file: eqcheck.log"; } > $(2)/job.yaml; \
	cd -P $(2) && rm -f report.json eqcheck.log exit_code && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }; \
	grep -h "Verdict" run.log | cut -c1-300 || true

# One level: $(1) level, $(2) hardened blocks, $(3) their Liberty
define equivalence
.PHONY: equiv-$(1)
$(EQUIV_DIR)/$(1)/inputs.sha: FORCE $(3)
	@mkdir -p $$(@D)
	@$$(stamp) $$@ $$(call rtl_files,$(1)) constraints/$(1).func.sdc tools/synth.tcl tools/equiv_synth.tcl flow/kit.tcl $(3)

# Synthesize again with the inner stages kept: they guide the proof and
# leave the netlist byte for byte as the flow's
$(EQUIV_DIR)/$(1)/st/hints.lec: $(EQUIV_DIR)/$(1)/inputs.sha
	@echo "== $(1): synthesis with stages for the proof"
	@rm -rf $(EQUIV_DIR)/$(1)/st $(EQUIV_DIR)/$(1)/synth && mkdir -p $(EQUIV_DIR)/$(1)/st $(EQUIV_DIR)/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_RTL="$$(call rtl_files,$(1))" SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_BLACKBOX="$(2)" SYNTH_BLOCK_LIBS="$(3)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_REPORTS=$(EQUIV_DIR)/$(1)/synth SYNTH_NETLIST=$(EQUIV_DIR)/$(1)/synth/$(1).v \
	EQUIV_STAGES=$(EQUIV_DIR)/$(1)/st $(SYNTH) tools/equiv_synth.tcl > $(EQUIV_DIR)/$(1)/synth.log 2>&1
	@cmp -s $(EQUIV_DIR)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/$(1).v \
	    || echo "equiv: note: the netlist of this synthesis differs from $(BUILD)/$(1)/synth/$(1).v"

# Prove the export of the latest database, with the scan outputs taken off
# once the chains are stitched
equiv-$(1): $(EQUIV_DIR)/$(1)/st/hints.lec check-export
	@echo "== $(1): equivalence of the latest layout with the RTL"
	@rm -rf $(EQUIV_DIR)/$(1)/ref $(EQUIV_DIR)/$(1)/net && mkdir $(EQUIV_DIR)/$(1)/ref $(EQUIV_DIR)/$(1)/net
	@start=$$$$(date +%s); \
	if [ -f $(BUILD)/$(1)/scan/chains.json ]; then \
	    scan="--remove-port scan_out"; \
	    $(PYTHON) checks/remove_ports.py $(BUILD)/checks/layout/$(1)/$(1).v $(EQUIV_DIR)/$(1)/net/$(1).v $(1) scan_out; \
	else \
	    scan=""; cp $(BUILD)/checks/layout/$(1)/$(1).v $(EQUIV_DIR)/$(1)/net/$(1).v; \
	fi; \
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(equiv_libs) $(3)) $(addprefix --blackbox ,$(2)) --all-boxes $$$$scan \
	    -o $(EQUIV_DIR)/$(1)/ref/ref.v --findings $(EQUIV_DIR)/$(1)/ref/findings.txt $$(call rtl_files,$(1)) \
	    > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail $(EQUIV_DIR)/$(1)/ref.log; exit 1; }; \
	( $$(call equiv_prove,$(1),$(EQUIV_DIR)/$(1),$(3)) ); \
	echo "time: equiv-$(1): $$$$(( $$$$(date +%s) - start )) s"
	@$(PYTHON) checks/proof.py equiv_$(1) $(EQUIV_DIR)/$(1)/exit_code $(EQUIV_DIR)/$(1)/run.log
endef

$(eval $(call equivalence,$(LANE),,))
$(eval $(call equivalence,$(TOP),$(LANE),$(BUILD)/$(LANE)/views/$(LANE)_ss.lib))

# A level of another build tree, proved from its final netlist: $(1) level,
# $(2) hardened blocks, $(3) their Liberty, $(4) build tree, $(5) RTL files,
# $(6) target, $(7) targets that write the RTL, $(8) targets that write the
# final netlist. The final netlist is current once its GDS is, so the proof
# takes it instead of an export of the latest database.
define equivalence_final
.PHONY: $(6)
$(4)/checks/equiv/$(1)/inputs.sha: FORCE $(3) $(7)
	@mkdir -p $$(@D)
	@$$(stamp) $$@ $(5) constraints/$(1).func.sdc tools/synth.tcl tools/equiv_synth.tcl flow/kit.tcl $(3)

$(4)/checks/equiv/$(1)/st/hints.lec: $(4)/checks/equiv/$(1)/inputs.sha
	@echo "== $(4)/$(1): synthesis with stages for the proof"
	@rm -rf $(4)/checks/equiv/$(1)/st $(4)/checks/equiv/$(1)/synth && mkdir -p $(4)/checks/equiv/$(1)/st $(4)/checks/equiv/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_RTL="$(5)" SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_BLACKBOX="$(2)" SYNTH_BLOCK_LIBS="$(3)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_REPORTS=$(4)/checks/equiv/$(1)/synth SYNTH_NETLIST=$(4)/checks/equiv/$(1)/synth/$(1).v \
	EQUIV_STAGES=$(4)/checks/equiv/$(1)/st $(SYNTH) tools/equiv_synth.tcl > $(4)/checks/equiv/$(1)/synth.log 2>&1
	@cmp -s $(4)/checks/equiv/$(1)/synth/$(1).v $(4)/$(1)/synth/$(1).v \
	    || echo "equiv: note: the netlist of this synthesis differs from $(4)/$(1)/synth/$(1).v"

$(6): $(4)/checks/equiv/$(1)/st/hints.lec $(8)
	@echo "== $(4)/$(1): equivalence of the final netlist with the RTL"
	@rm -rf $(4)/checks/equiv/$(1)/ref $(4)/checks/equiv/$(1)/net && mkdir $(4)/checks/equiv/$(1)/ref $(4)/checks/equiv/$(1)/net
	@start=$$$$(date +%s); \
	if [ -f $(4)/$(1)/scan/chains.json ]; then \
	    scan="--remove-port scan_out"; \
	    $(PYTHON) checks/remove_ports.py $(4)/$(1)/final/$(1).v $(4)/checks/equiv/$(1)/net/$(1).v $(1) scan_out; \
	else \
	    scan=""; cp $(4)/$(1)/final/$(1).v $(4)/checks/equiv/$(1)/net/$(1).v; \
	fi; \
	$(SYNTH) ref --top $(1) $$(addprefix --lib ,$$(equiv_libs) $(3)) $(addprefix --blackbox ,$(2)) --all-boxes $$$$scan \
	    -o $(4)/checks/equiv/$(1)/ref/ref.v --findings $(4)/checks/equiv/$(1)/ref/findings.txt $(5) \
	    > $(4)/checks/equiv/$(1)/ref.log 2>&1 || { tail $(4)/checks/equiv/$(1)/ref.log; exit 1; }; \
	( $$(call equiv_prove,$(1),$(4)/checks/equiv/$(1),$(3)) ); \
	echo "time: $(6): $$$$(( $$$$(date +%s) - start )) s"
	@$(PYTHON) checks/proof.py equiv_$(1) $(4)/checks/equiv/$(1)/exit_code $(4)/checks/equiv/$(1)/run.log
endef
