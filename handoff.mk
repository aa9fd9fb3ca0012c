# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_SIGNOFF := $(SIGNOFF_OUT)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
handoff_copy = @mkdir -p $(@D) && cp $(1) $@

.PHONY: handoff handoff-test

# The clock tree check reads build/ whatever BUILD names, so from any other
# folder the trunk table would describe another layout
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(realpath $(BUILD)),$(realpath build))
$(error handoff: checks/clock_tree.py reads build/, not $(BUILD); run it from a checkout whose build/ is $(BUILD))
endif
endif

# Views, checks and manifest of one level: $(1) level, $(2) its hardened
# blocks, $(3) files beyond the views, $(4) the build folder of its layout,
# $(5) the hand-off folder, $(6) its sign-off configuration
define handoff_level
handoff_views_$(5)_$(1) := $(addprefix $(5)/$(1)/$(1),.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc))) \
	$(5)/$(1)/spares.tsv

$(5)/$(1)/$(1).gds: $(4)/$(1)/final/$(1).gds
	$$(call handoff_copy,$$<)
$(5)/$(1)/$(1).lef: $(4)/$(1)/views/$(1).lef
	$$(call handoff_copy,$$<)
$(5)/$(1)/$(1)_%.lib: $(4)/$(1)/views/$(1).lef
	$$(call handoff_copy,$(4)/$(1)/views/$(1)_$$*.lib)
$(5)/$(1)/spares.tsv: $(4)/$(1)/final/spares.tsv
	$$(call handoff_copy,$$<)
$(5)/$(1)/$(1).v: $(4)/$(1)/pnr/10_final.odb
	$$(call handoff_copy,$(4)/$(1)/final/$(1).v)
$(5)/$(1)/$(1)_%.spef: $(4)/$(1)/pnr/10_final.odb
	$$(call handoff_copy,$(4)/$(1)/final/$(1)_$$*.spef)
$(5)/$(1)/$(1)_%.sdc: $(4)/$(1)/final/timing_ss.json
	$$(call handoff_copy,$(4)/$(1)/final/$(1)_$$*.sdc)

# Each mode's constraints read back at each corner in a fresh session
$(5)/checks/readback/$(1)/%/setup.rpt: $$(handoff_views_$(5)_$(1)) $(foreach block,$(2),$$(handoff_views_$(5)_$(block))) \
		flow/handoff.tcl flow/kit.tcl
	@mkdir -p $$(@D)
	@echo "== $(1): readback of $$*"
	FLOW_BUILD=$(4) FLOW_LEVEL=$(1) FLOW_CORNER=$$(lastword $$(subst _, ,$$*)) HANDOFF_STEP=readback HANDOFF_VIEWS=$(5) \
	HANDOFF_SDC=$(5)/$(1)/$(1)_$$*.sdc HANDOFF_BLOCKS="$(2)" HANDOFF_OUT=$$(@D) \
	$$(call pnr_run,flow/handoff.tcl,$$(@D)/session.log)
	@grep -h "^handoff:" $$(@D)/session.log

$(5)/checks/readback_$(1).txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(5)/checks/readback/$(1)/$(mode)_$(corner)/setup.rpt)) $(4)/$(1)/final/timing_ss.json flow/handoff.py
	$(PYTHON) flow/handoff.py readback $(1) --build $(4) --handoff $(5) --signoff $(HANDOFF_SIGNOFF) --signoff-config $(6) --out $$@

# Port timing of the routed level at each corner, for the timing views. The
# view gives the slowest clock edge that its minimum period holds for.
$(5)/checks/ports/$(1)_%.txt: $(4)/$(1)/pnr/10_final.odb $(5)/$(1)/$(1)_%.spef $(5)/$(1)/$(1)_%.lib \
		flow/handoff.tcl
	@mkdir -p $$(@D)
	@echo "== $(1): port timing at $$*"
	FLOW_BUILD=$(4) FLOW_LEVEL=$(1) FLOW_IN=$(4)/$(1)/pnr/10_final.odb FLOW_CORNER=$$* FLOW_STAGE=handoff TIMING_VIEWS=1 \
	HANDOFF_STEP=ports HANDOFF_SPEF=$(5)/$(1)/$(1)_$$*.spef HANDOFF_LIB=$(5)/$(1)/$(1)_$$*.lib HANDOFF_OUT=$$@ \
	$$(call pnr_run,flow/handoff.tcl,$(5)/checks/ports/$(1)_$$*.log)

$(5)/checks/liberty_$(1).txt: $(foreach corner,$(HANDOFF_CORNERS),$(5)/checks/ports/$(1)_$(corner).txt) \
		$$(handoff_views_$(5)_$(1)) flow/handoff.py
	$(PYTHON) flow/handoff.py liberty $(1) --handoff $(5) --blocks $(2) --out $$@

$(5)/$(1)/manifest.json: $$(handoff_views_$(5)_$(1)) $(3) $(5)/checks/readback_$(1).txt \
		$(5)/checks/liberty_$(1).txt FORCE
	$(PYTHON) flow/handoff.py manifest $(1) --handoff $(5) --run $(or $(RUN),unrecorded)
endef

# The trunk table of the flat clock tree goes with the top
$(HANDOFF)/$(TOP)/trunk_table.rst: check-clock-tree
	$(call handoff_copy,$(BUILD)/checks/trunk_table.rst)

$(eval $(call handoff_level,$(LANE),,,$(BUILD),$(HANDOFF),$(LANE)))
$(eval $(call handoff_level,$(TOP),$(LANE),$(HANDOFF)/$(TOP)/trunk_table.rst,$(BUILD),$(HANDOFF),$(TOP)))

handoff: $(HANDOFF)/$(LANE)/manifest.json $(HANDOFF)/$(TOP)/manifest.json
	@echo "handoff: $(HANDOFF)/$(LANE) and $(HANDOFF)/$(TOP)"


# The readback must fail on the lane's functional constraints without srx_clk
HANDOFF_TEST := $(HANDOFF_CHECKS)/test
handoff-test: $(handoff_views_$(HANDOFF)_$(LANE)) $(HANDOFF_CHECKS)/readback/$(LANE)/func_ss/setup.rpt flow/handoff.py
	@mkdir -p $(HANDOFF_TEST)/readback/$(LANE)/func_ss
	$(PYTHON) flow/handoff.py drop-clock srx_clk $(HANDOFF)/$(LANE)/$(LANE)_func_ss.sdc $(HANDOFF_TEST)/$(LANE)_func_ss.sdc
	FLOW_LEVEL=$(LANE) FLOW_CORNER=ss HANDOFF_STEP=readback HANDOFF_VIEWS=$(HANDOFF) HANDOFF_SDC=$(HANDOFF_TEST)/$(LANE)_func_ss.sdc \
	HANDOFF_BLOCKS= HANDOFF_OUT=$(HANDOFF_TEST)/readback/$(LANE)/func_ss \
	$(call pnr_run,flow/handoff.tcl,$(HANDOFF_TEST)/readback/$(LANE)/func_ss/session.log)
	@if $(PYTHON) flow/handoff.py readback $(LANE) --build $(BUILD) --handoff $(HANDOFF) \
	    --readback $(HANDOFF_TEST)/readback --sdc $(HANDOFF_TEST)/$(LANE)_func_ss.sdc --sessions func_ss; then \
	    echo "handoff-test: the readback passed constraints without srx_clk"; exit 1; \
	fi
	@echo "handoff-test: the readback fails without srx_clk, as it must"
