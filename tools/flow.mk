# Tool commands of the flow

SYNTH := gatesyn
SYNTH_THREADS := 4
PNR := laypnr
PNR_THREADS := 8
VIEWER := openroad

# Synthesis: tools/synth.tcl takes its inputs from SYNTH_* in the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# One layout stage: $(call pnr_run,SCRIPT,LOG); the hooks add the router's own options
PNR_HOOKS := tools/laypnr.tcl
pnr_run = FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null

# The functional ECO's stage, with the router's netlist update and routed repair
PNR_ECO_HOOKS := tools/laypnr_eco.tcl
pnr_eco_run = FLOW_HOOKS=$(PNR_ECO_HOOKS) $(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null

# A picture of a layout from its DEF: $(call picture_run,SCRIPT,LOG)
picture_run = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

# Tools and versions, for the run records
tool_versions = $(SYNTH) --version; $(PNR) -version; $(VIEWER) -version
