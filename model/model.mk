# Protocol and pipeline model checks

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model/rumur
MODEL_CHECKS := $(sort $(wildcard $(MODEL_DIR)/checks/*.sed))
MODEL_RESULTS := $(patsubst $(MODEL_DIR)/checks/%.sed,$(MODEL_BUILD)/%.pass,$(MODEL_CHECKS))

RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_TIMEOUT ?= 600
MODEL_MEMORY_KB ?= 16000000
export RUMUR MODEL_THREADS MODEL_CC MODEL_CFLAGS MODEL_TIMEOUT MODEL_MEMORY_KB

.PHONY: model model-reference
.NOTPARALLEL: model

model: $(MODEL_RESULTS)
	@echo "model: $(words $(MODEL_RESULTS)) rumur checks passed"

$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/checks/%.sed $(MODEL_CHECKS) $(MODEL_DIR)/rmw_pipeline.m $(MODEL_DIR)/step_protocol.m $(MODEL_DIR)/rumur_check.sh
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	@sh $(MODEL_DIR)/rumur_check.sh $< $(MODEL_BUILD) | tee $@.tmp
	@grep -q '^PASS' $@.tmp && mv $@.tmp $@

# Reference model tests and the mutation check of those tests
MODEL_PYTHON ?= build/model/venv/bin/python

model-reference:
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_DIR)/tests
	$(MODEL_PYTHON) $(MODEL_DIR)/mutation_check.py --work build/model/mutants --jobs 4
