# Bench builds and runs

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
BENCH_DIR := $(BUILD)/tb
BENCH_TOP := rorqual_swi_tb
BENCH_PERIOD_NS := 0.7407
# Runs as the design description lists them for sign-off (+test=NAME)
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("designs/rorqual_swi.json"))["bench"]["plusargs"]))')

# RTL with the package first, the SRAM models, then the bench
BENCH_FILES := rtl/swi_pkg.sv $(filter-out rtl/swi_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard tb/models/*.sv)) tb/rorqual_swi_tb.sv

# Kit cells instantiated in the RTL (clock gates and clock muxes)
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS := $(addprefix -v $(KIT_CELLS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)

VERILATOR := verilator
POPPY := poppy
BENCH_BIN := $(BENCH_DIR)/verilator/$(BENCH_TOP)

# A run passes when its last line of its own is BENCH PASS and no line says BENCH FAIL
bench_verdict = if grep -q "BENCH FAIL" $(1) || [ "$$(grep -v '^- ' $(1) | tail -n 1)" != "BENCH PASS" ]; \
	then echo "FAIL $(2)"; fail=1; else echo "pass $(2)"; fi

.PHONY: bench bench-build bench-run bench-poppy

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --top-module $(BENCH_TOP) --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 \
		-Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) $(BENCH_CELLS) $(BENCH_FILES) \
		> $(BENCH_DIR)/verilator.log 2>&1

bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@fail=0; for run in $(BENCH_RUNS); do \
		$(BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$$run.log 2>&1; \
		$(call bench_verdict,$(BENCH_DIR)/logs/$$run.log,$$run); \
	done; exit $$fail

# One run: make -f tools/sim.mk bench-run RUN=stall
bench-run: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(RUN) +period_ns=$(BENCH_PERIOD_NS)

# Every run in Poppy, four-state from an unknown start
bench-poppy:
	@mkdir -p $(BENCH_DIR)/poppy
	@fail=0; for run in $(BENCH_RUNS); do \
		$(POPPY) sim --timescale 1ns/1ps --cache $(BENCH_DIR)/poppy/cache $(BENCH_CELLS) $(BENCH_FILES) \
			--top $(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
			> $(BENCH_DIR)/poppy/$$run.log 2> $(BENCH_DIR)/poppy/$$run.warnings; \
		$(call bench_verdict,$(BENCH_DIR)/poppy/$$run.log,$$run); \
	done; exit $$fail
