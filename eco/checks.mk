# Project checks on the ECO's layout

# Each check reads and writes the ECO's build tree, which holds the lane
# through a link, and depends on the ECO's and the lane's own targets alone
eco_check = FLOW_BUILD=$(ECO_BUILD) $(PYTHON)
ECO_FINAL := $(ECO_TOP)/final/$(TOP).gds $(ECO_TOP)/final/timing_ss.json
ECO_LANE_FINAL := $(LANE_GDS) $(BUILD)/$(LANE)/final/timing_ss.json

# The drop takes the limit and the top's power from the ECO's sign-off run
ECO_SIGNOFF := signoff/$(TOP)_eco.toml
eco_ir = --config $(ECO_SIGNOFF) --signoff $(SIGNOFF_OUT)

.PHONY: checks-eco check-eco-reset check-eco-reset-netlist check-eco-scan check-eco-flat-timing check-eco-clock-tree \
	check-eco-layout-figures check-eco-ir check-eco-equiv check-eco-test-layout check-eco-test-scan-shift \
	check-eco-test-ir-drop

# Four-state reset of the patched RTL
check-eco-reset: $(ECO_SRC)/patched
	@$(call timed,$@,$(eco_check) checks/reset_x.py reset_x_rtl rtl --design $(TOP)_eco)

# The same on the synthesized and the final netlists
check-eco-reset-netlist: $(ECO_TOP)/synth/$(TOP).v $(BUILD)/$(LANE)/synth/$(LANE).v $(ECO_FINAL) $(LANE_GDS) \
	| $(ECO_BUILD)/$(LANE)
	@$(call timed,reset_x_synth,$(eco_check) checks/reset_x.py reset_x_synth netlist \
	    $(ECO_TOP)/synth/$(TOP).v $(ECO_BUILD)/$(LANE)/synth/$(LANE).v)
	@$(call timed,reset_x_layout,$(eco_check) checks/reset_x.py reset_x_layout netlist @$(TOP) @$(LANE))

# Shift through the lane's chains and the ECO's chains
check-eco-scan: $(ECO_FINAL) $(LANE_GDS) | $(ECO_BUILD)/$(LANE)
	@$(call timed,scan_shift_$(LANE),$(eco_check) checks/scan_shift.py scan_shift_$(LANE) @$(LANE) \
	    --chains $(ECO_BUILD)/$(LANE)/scan/chains.json --top $(LANE) --clock core_clk)
	@$(call timed,scan_shift_$(TOP),$(eco_check) checks/scan_shift.py scan_shift_$(TOP) @$(TOP) @$(LANE) \
	    --chains $(ECO_TOP)/scan/chains.json --top $(TOP) --clock scan_clk)

# Flat timing and clock trees, in the timer sessions of the ECO's tree
check-eco-flat-timing: $(ECO_FINAL) $(ECO_LANE_FINAL) | $(ECO_BUILD)/$(LANE)
	@$(call timed,$@,$(eco_check) checks/flat_timing.py flat_timing)

check-eco-clock-tree: $(ECO_FINAL) $(ECO_LANE_FINAL) | $(ECO_BUILD)/$(LANE)
	@$(call timed,$@,$(eco_check) checks/clock_tree.py clock_tree --table $(ECO_BUILD)/checks/trunk_table.rst)

# The ECO keeps the release's floorplan and placement, and its tree has no
# scan stage, so the top's starting utilization is read from the release's
check-eco-layout-figures: $(ECO_FINAL) $(LANE_GDS) | $(ECO_BUILD)/$(LANE)
	@$(call timed,$@,$(eco_check) checks/layout_figures.py layout_figures \
	    --start $(TOP)=$(BUILD)/$(TOP)/pnr/5_scan.facts.json)

# Static drop, from the power reports of the ECO's and the lane's sign-off runs
check-eco-ir: $(ECO_FINAL) | $(ECO_BUILD)/$(LANE)
	@$(call timed,$@,$(eco_check) checks/ir_drop.py ir_drop $(eco_ir))
	@$(call timed,$@-lumped,$(eco_check) checks/ir_drop.py ir_drop_lumped --lumped $(eco_ir))

# Proof of the final netlist against the patched RTL
$(eval $(call equivalence_final,$(TOP),$(LANE),$(LANE_VIEWS)/$(LANE)_ss.lib,$(ECO_BUILD),$(ECO_RTL),equiv-eco-$(TOP),\
	$(ECO_SRC)/patched,$(ECO_TOP)/synth/$(TOP).v $(ECO_TOP)/final/$(TOP).gds))

check-eco-equiv: equiv-eco-$(TOP)

# Tests of the layout checks on the ECO's tree
check-eco-test-layout: check-eco-test-scan-shift check-eco-test-ir-drop

check-eco-test-scan-shift: $(LANE_GDS) | $(ECO_BUILD)/$(LANE)
	$(eco_check) checks/scan_shift_test.py scan_shift_cut_$(LANE) @$(LANE) \
	    --chains $(ECO_BUILD)/$(LANE)/scan/chains.json --top $(LANE) --clock core_clk

check-eco-test-ir-drop: $(ECO_FINAL) | $(ECO_BUILD)/$(LANE)
	$(eco_check) checks/expect.py test_ir_drop --says "VDD: FAILED" --says "VSS: FAILED" --says "at lane pin" -- \
	    $(PYTHON) checks/ir_drop.py ir_drop_lumped --lumped --lane-factor 5 $(eco_ir) \
	    --out $(ECO_BUILD)/checks/tests/ir_drop

checks-eco: check-eco-reset check-eco-reset-netlist check-eco-scan check-eco-flat-timing check-eco-clock-tree \
	check-eco-layout-figures check-eco-ir check-eco-equiv check-eco-test-layout eco-proof test-eco-proof
	@echo "checks-eco: done"
