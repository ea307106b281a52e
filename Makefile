FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
SHELL = /bin/bash

BUILD = build/flow
STAMPS = $(BUILD)/stamps

.PHONY: all clean FORCE

all: place-partition

# A stage runs again when the hash of its inputs changes, never for a date
# alone. Each hash file is rewritten only when its content differs.
define input_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

include flow/bpa_partition/rules.mk

# top level
ifneq ($(wildcard flow/baeza_bpa/rules.mk),)
include flow/baeza_bpa/rules.mk
else
place-top:
	@echo "flow/baeza_bpa/rules.mk is missing"
	@exit 1
endif

clean:
	rm -rf $(BUILD)

# continuous integration: models, bench, mutants, the partition through
# placement and the early sign-off of every level
LANES := $(shell sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' rtl/bpa_pkg.sv)
CI = build/ci

.PHONY: ci ci-verify ci-flow
ci: ci-verify ci-flow

ci-verify:
	python3 model/test_bpa_model.py
	python3 model/cycle_estimate.py --lanes $(LANES) --sqrt-depth 13
	signoff run signoff/baeza_bpa.toml --only lock,design,bench,mutants --out $(CI)/baeza_bpa
	signoff run signoff/bpa_partition.toml --only lock,design,bench,mutants --out $(CI)/bpa_partition

ci-flow: place-partition place-top
	signoff run signoff/bpa_partition.toml --early $(PARTITION_RESULTS)/3_place.odb --out $(CI)/bpa_partition.early
	signoff run signoff/baeza_bpa.toml --early $(TOP_RESULTS)/3_place.odb --out $(CI)/baeza_bpa.early
