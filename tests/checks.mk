# Tests of the project's own checks: each must fail on a bad input

.PHONY: test-checks test-checks-layout test-reset-x test-scan-shift test-timing-checks test-layout-figures test-equiv

test-checks: test-reset-x test-scan-shift test-timing-checks test-layout-figures test-equiv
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

# The shift through the lane's own netlist with one scan connection cut
test-checks-layout: check-export
	$(PYTHON) checks/scan_shift_test.py scan_shift_cut_$(LANE) @$(LANE) \
	    --chains $(BUILD)/$(LANE)/scan/chains.json --top $(LANE) --clock core_clk
