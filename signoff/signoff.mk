# Sign-off of both levels and the project's own checks

comma := ,

include tools/checks.mk
include tools/equiv.mk
include tests/checks.mk

# make ci takes the short sign-off (ci-signoff); make signoff rebuilds every
# level and signs it off whole, which takes far longer than CI allows.

SIGNOFF := signoff
# One thread a core, but no more than one for each 3 GB of available memory:
# the top's release run used all 15 cores of a 47 GB machine, and no tool run
# of a thread took over 1.8 GB (the C++ build of the top's gate-level bench).
SIGNOFF_GB_PER_THREAD := 3
SIGNOFF_THREADS := $(shell awk -v cores=$$(nproc) '/^MemAvailable:/ { n = int($$2 / ($(SIGNOFF_GB_PER_THREAD) * 1048576)); print (n < 1 ? 1 : n < cores ? n : cores) }' /proc/meminfo)
SIGNOFF_OUT := $(BUILD)/signoff
LEVELS := $(LANE) $(TOP)
CONFIGS := $(LEVELS)

# Run a step and print its time: $(call timed,NAME,COMMAND)
timed = start=$$(date +%s); $(2); code=$$?; echo "time: $(1): $$(( $$(date +%s) - start )) s"; exit $$code

.PHONY: ci-signoff ci-rtl ci-layout ci-checks signoff signoff-lock signoff-bench signoff-mutants signoff-early signoff-whole \
	check-export check-reset check-reset-netlist check-scan check-clock-tree check-flat-timing check-lane-view \
	check-layout-figures check-ir check-equiv check-spares test-spares checks
.PHONY: $(foreach config,$(CONFIGS),signoff-bench-$(config) signoff-mutants-$(config) signoff-early-$(config) signoff-whole-$(config))

ci-signoff: ci-rtl ci-layout
	@echo "ci-signoff: done"

# The sign-off command's checks of the RTL, which need no layout
ci-rtl: signoff-lock signoff-bench signoff-mutants

# The early sign-off of each placed level and the project's checks in CI, some
# of which read the latest layout of each level, and the counter's proof
ci-layout: signoff-early ci-checks
ci-checks: check-reset check-equiv test-checks stall-proof test-stall-proof check-spares test-spares

# The lock of the specification's files
signoff-lock:
	@$(call timed,signoff-lock,$(SIGNOFF) lock)

# Design, bench and coverage of each level, then the error injection once
# the bench passes
signoff-bench: $(foreach config,$(CONFIGS),signoff-bench-$(config))
signoff-mutants: $(foreach config,$(CONFIGS),signoff-mutants-$(config))

$(foreach config,$(CONFIGS),signoff-bench-$(config)): signoff-bench-%:
	@$(call timed,$@,$(SIGNOFF) run signoff/$*.toml --only lock$(comma)design$(comma)bench$(comma)coverage -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/ci/$*.bench)

$(foreach config,$(CONFIGS),signoff-mutants-$(config)): signoff-mutants-%: signoff-bench-%
	@$(call timed,$@,$(SIGNOFF) run signoff/$*.toml --only mutants -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/ci/$*.mutants)

# Constraints and taps of each placed level
signoff-early: $(foreach level,$(LEVELS),signoff-early-$(level))

signoff-early-$(LANE): place-lane
signoff-early-$(TOP): place-top
$(foreach level,$(LEVELS),signoff-early-$(level)): signoff-early-%:
	@$(call timed,$@,$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/pnr/6_place.def -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/ci/$*.early)

# Netlists and estimated parasitics of the latest layout of each level
check-export: place-lane place-top
	@$(call timed,$@,$(PYTHON) checks/layout.py export $(LEVELS))

# Four-state reset of the top from an unknown start
check-reset:
	@$(call timed,$@,$(PYTHON) checks/reset_x.py reset_x_rtl rtl)

check-reset-netlist: synth-lane synth-top check-export
	@$(call timed,reset_x_synth,$(PYTHON) checks/reset_x.py reset_x_synth netlist \
	    $(BUILD)/$(TOP)/synth/$(TOP).v $(BUILD)/$(LANE)/synth/$(LANE).v)
	@$(call timed,reset_x_layout,$(PYTHON) checks/reset_x.py reset_x_layout netlist @$(TOP) @$(LANE))

# Shift through every scan chain of each level's latest netlist
check-scan: check-export
	@$(call timed,scan_shift_$(LANE),$(PYTHON) checks/scan_shift.py scan_shift_$(LANE) @$(LANE) \
	    --chains $(BUILD)/$(LANE)/scan/chains.json --top $(LANE) --clock core_clk)
	@$(call timed,scan_shift_$(TOP),$(PYTHON) checks/scan_shift.py scan_shift_$(TOP) @$(TOP) @$(LANE) \
	    --chains $(BUILD)/$(TOP)/scan/chains.json --top $(TOP) --clock scan_clk)

# Clock trees and timing flat across the levels, at SS, TT and FF in both modes
check-flat-timing: check-export
	@$(call timed,$@,$(PYTHON) checks/flat_timing.py flat_timing)

# The lane's timing views against the flat timing, port by port, at SS and FF
# in the functional mode; it runs the flat sessions of those two if they are
# not current
check-lane-view: check-export
	@$(call timed,$@,$(PYTHON) checks/lane_view.py lane_view)

check-clock-tree: check-export
	@$(call timed,$@,$(PYTHON) checks/clock_tree.py clock_tree --table $(BUILD)/checks/trunk_table.rst)

# SLVT share, utilization and lane channels of the latest layouts
check-layout-figures: check-export
	@$(call timed,$@,$(PYTHON) checks/layout_figures.py layout_figures)

# Spare cells of both routed levels against the plan's count and spacing, and
# the check seen to fail with one region's spares removed
SPARE_TABLES := $(BUILD)/$(LANE)/final/spares.tsv $(BUILD)/$(TOP)/final/spares.tsv
check-spares: $(SPARE_TABLES)
	@$(call timed,$@,$(PYTHON) checks/spares.py spares)

test-spares: $(SPARE_TABLES)
	@$(call timed,$@,$(PYTHON) checks/spares_test.py)

# Static drop of the top at the specification's SRAM powers and the cell power
# of both sign-off runs: each lane's current spread over its pins' crossings
# with the top's straps, then fed at its pins' middles as the sign-off's
# analysis feeds it
check-ir:
	@$(call timed,$@,$(PYTHON) checks/ir_drop.py ir_drop)
	@$(call timed,$@-lumped,$(PYTHON) checks/ir_drop.py ir_drop_lumped --lumped)

check-equiv: $(foreach level,$(LEVELS),equiv-$(level))

checks: check-reset check-reset-netlist check-scan check-flat-timing check-lane-view check-clock-tree check-layout-figures \
	check-ir check-equiv check-spares test-spares test-checks-layout stall-proof test-stall-proof
	@echo "checks: done"

# Every level rebuilt and signed off whole, one at a time, then the project's own checks
signoff-whole: $(foreach config,$(CONFIGS),signoff-whole-$(config))

signoff-whole-$(LANE): $(BUILD)/$(LANE)/final/$(LANE).gds
signoff-whole-$(TOP): $(BUILD)/$(TOP)/final/$(TOP).gds signoff-whole-$(LANE)
# After a change that moves the main figures, give SIGNOFF_RECORD=--record so
# that the runs write them to runs/signoff.csv, which is then committed
SIGNOFF_RECORD :=
$(foreach config,$(CONFIGS),signoff-whole-$(config)): signoff-whole-%:
	@$(call timed,$@,$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$*)

# The checks read the sign-off runs' power, so they follow the whole runs,
# one at a time, also when the runs themselves go side by side (make -j)
signoff: signoff-lock signoff-whole
	@$(MAKE) --no-print-directory -j 1 checks
	@echo "signoff: done"
