# Tests of the project's own checks: each must fail on a bad input

.PHONY: test-checks test-checks-layout test-reset-x test-scan-shift test-timing-checks test-flat-timing \
	test-layout-figures test-equiv test-ir-drop test-lane-view

test-checks: test-reset-x test-scan-shift test-timing-checks test-flat-timing test-layout-figures test-equiv
	@echo "test-checks: done"

# A reset synchronizer that never asserts leaves the handshake outputs unknown
test-reset-x:
	$(PYTHON) checks/expect.py test_reset_x --says "m_axis_tvalid unknown" --says "s_axil_awready unknown" -- \
	    $(PYTHON) checks/reset_x.py reset_x_stuck rtl --swap rtl/swi_reset_sync.sv=tests/cases/swi_reset_sync_stuck.sv

# Two small chains shift, and fail once one connection is cut
test-scan-shift:
	$(PYTHON) checks/scan_shift.py scan_pair tests/cases/scan_pair.v \
	    --chains tests/cases/scan_pair_chains.json --top scan_pair --clock core_clk
	$(PYTHON) checks/scan_shift_test.py scan_pair_cut tests/cases/scan_pair.v \
	    --chains tests/cases/scan_pair_chains.json --top scan_pair --clock core_clk

# The clock and timing judges on a made-up network and its broken copies
test-timing-checks:
	$(PYTHON) checks/timing_test.py $(BUILD)/checks/tests/timing

# Flat timing of two made-up lanes, whose crossings pass under the lane's own
# exceptions. It must fail once a name of those exceptions is lost, once a
# crossing is left without its bound, and on an exception between clocks alone.
FLAT_TESTS := $(BUILD)/flat/tests
flat_pair = $(PYTHON) checks/flat_timing.py $(1) --out $(FLAT_TESTS)/$(1) --top flat_pair --lane flat_pair_lane \
    --constraints $(2) --netlists tests/cases/flat_pair_lane.v tests/cases/flat_pair.v
flat_pair_broken = rm -rf $(FLAT_TESTS)/$(1)/constraints && mkdir -p $(FLAT_TESTS)/$(1)/constraints && \
    cp tests/cases/flat_pair*.sdc $(FLAT_TESTS)/$(1)/constraints/ && \
    sed -i $(2) $(FLAT_TESTS)/$(1)/constraints/flat_pair_lane.func.sdc

test-flat-timing:
	$(call flat_pair,flat_pair,tests/cases)
	@$(call flat_pair_broken,flat_pair_unmatched,'s/u_fifo.storage/u_fifo.store/')
	$(PYTHON) checks/expect.py test_flat_unmatched --says "{u_fifo.store*}] matches nothing under u_lane0" -- \
	    $(call flat_pair,flat_pair_unmatched,$(FLAT_TESTS)/flat_pair_unmatched/constraints)
	@$(call flat_pair_broken,flat_pair_unbound,'/u_fifo.write_gray/d')
	$(PYTHON) checks/expect.py test_flat_unbound --says "SS.func.setup: FAILED" --says "worst from u_lane" -- \
	    $(call flat_pair,flat_pair_unbound,$(FLAT_TESTS)/flat_pair_unbound/constraints)
	@$(call flat_pair_broken,flat_pair_clocks,'$$a set_false_path -from [get_clocks srx_clk] -to [get_clocks core_clk]')
	$(PYTHON) checks/expect.py test_flat_clocks --says "can't be confined to one lane" -- \
	    $(call flat_pair,flat_pair_clocks,$(FLAT_TESTS)/flat_pair_clocks/constraints)

# The layout figures on broken copies of the latest facts
test-layout-figures: place-lane place-top
	$(PYTHON) checks/layout_figures_test.py $(BUILD)/checks/tests/layout_figures

# The proof of the lane with one gate of its netlist changed must find the difference
test-equiv: equiv-$(LANE)
	@rm -rf $(EQUIV_DIR)/broken && mkdir -p $(EQUIV_DIR)/broken/net
	@cp -r $(EQUIV_DIR)/$(LANE)/ref $(EQUIV_DIR)/$(LANE)/st $(EQUIV_DIR)/broken/
	$(PYTHON) checks/break_gate.py $(EQUIV_DIR)/$(LANE)/net/$(LANE).v $(EQUIV_DIR)/broken/net/$(LANE).v
	@( $(call equiv_prove,$(LANE),$(EQUIV_DIR)/broken) )
	$(PYTHON) checks/proof.py test_equiv $(EQUIV_DIR)/broken/exit_code $(EQUIV_DIR)/broken/run.log 1

# The drop with each lane's current five times over, fed at its pins' middles
test-ir-drop:
	$(PYTHON) checks/expect.py test_ir_drop --says "VDD: FAILED" --says "VSS: FAILED" --says "at lane pin" -- \
	    $(PYTHON) checks/ir_drop.py ir_drop_lumped --lumped --lane-factor 5 --out $(BUILD)/checks/tests/ir_drop

# The lane view check with the SS view's setup arcs at step_valid, and then at
# srx_data[0], lowered by 20 ps: that port's group must fail with no open item
# to cover it, and every other group keep its verdict
test-lane-view: check-export
	$(PYTHON) checks/lane_view_test.py $(BUILD)/checks/tests/lane_view

# The shift through the lane's own netlist with one scan connection cut
test-checks-layout: check-export test-ir-drop test-lane-view
	$(PYTHON) checks/scan_shift_test.py scan_shift_cut_$(LANE) @$(LANE) \
	    --chains $(BUILD)/$(LANE)/scan/chains.json --top $(LANE) --clock core_clk
