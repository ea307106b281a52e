FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
SHELL = /bin/bash

BUILD = build/flow
STAMPS = $(BUILD)/stamps

# partition
PARTITION_RTL_DIR ?= rtl
PARTITION_THREADS ?= 6
PARTITION_WORK = $(abspath $(BUILD)/bpa_partition)
PARTITION_RESULTS = $(PARTITION_WORK)/results/ihp-sg13g2/bpa_partition/base
FLOW_DONT_USE := $(shell sed -n 's/^FLOW_DONT_USE = //p' flow/common/common.mk)
ORFS_PARTITION = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/bpa_partition/config.mk \
  WORK_HOME=$(PARTITION_WORK) \
  RTL_DIR=$(abspath $(PARTITION_RTL_DIR)) \
  NUM_CORES=$(PARTITION_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

include flow/bpa_partition/rtl.mk
PARTITION_SOURCES = $(addprefix $(PARTITION_RTL_DIR)/,$(PARTITION_RTL))
PARTITION_SDC = $(wildcard constraints/bpa_partition*.sdc)
PARTITION_SETTINGS = flow/common/common.mk flow/bpa_partition/config.mk flow/bpa_partition/rtl.mk designs/bpa_partition.json
PARTITION_SCRIPTS = $(wildcard flow/common/*.tcl flow/bpa_partition/*.tcl)

.PHONY: all synth-partition place-partition check-partition early-partition abstract-partition report-partition clean FORCE

all: place-partition

# A stage runs again when the hash of its inputs changes, never for a date
# alone. Each hash file is rewritten only when its content differs.
define input_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

$(STAMPS)/partition-synth.hash: FORCE
	$(call input_hash,$@,$(PARTITION_SOURCES) $(PARTITION_SDC) $(PARTITION_SETTINGS),$(abspath $(PARTITION_RTL_DIR)))

$(STAMPS)/partition-place.hash: FORCE
	$(call input_hash,$@,$(PARTITION_SDC) $(PARTITION_SETTINGS) $(PARTITION_SCRIPTS),$(PARTITION_THREADS))

# synthesis
$(STAMPS)/partition-synth.done: $(STAMPS)/partition-synth.hash
	$(ORFS_PARTITION) clean_synth
	$(ORFS_PARTITION) synth
	touch $@

synth-partition: $(STAMPS)/partition-synth.done

# floorplan, scan, pins, power grid, global and detailed placement with repair
$(STAMPS)/partition-place.done: $(STAMPS)/partition-synth.done $(STAMPS)/partition-place.hash
	$(ORFS_PARTITION) clean_floorplan clean_place
	$(ORFS_PARTITION) do-floorplan
	$(ORFS_PARTITION) do-place
	$(PYTHON_EXE) scripts/check_floorplan.py $(PARTITION_RESULTS)/3_place.odb
	touch $@

place-partition: $(STAMPS)/partition-place.done

check-partition: $(STAMPS)/partition-place.done
	$(PYTHON_EXE) scripts/check_floorplan.py $(PARTITION_RESULTS)/3_place.odb

early-partition: $(STAMPS)/partition-place.done
	signoff run signoff/bpa_partition.toml --early $(PARTITION_RESULTS)/3_place.odb --out $(BUILD)/signoff-early

# Abstract of the placed partition, so that the top can be placed before the
# partition is routed. Its delays rest on placement parasitics.
$(STAMPS)/partition-abstract.done: $(STAMPS)/partition-place.done flow/bpa_partition/abstract.tcl flow/bpa_partition/ideal_clock_view.py
	for corner in slow typ fast; do \
	  RESULTS=$(PARTITION_RESULTS) CORNER=$$corner PROJECT_ROOT=$(CURDIR) \
	    openroad -no_init -exit -threads $(PARTITION_THREADS) flow/bpa_partition/abstract.tcl \
	    > $(PARTITION_WORK)/abstract_$$corner.log 2>&1 || exit 1; \
	  $(PYTHON_EXE) flow/bpa_partition/ideal_clock_view.py $(PARTITION_RESULTS)/bpa_partition_$${corner}_placed.lib \
	    $(PARTITION_RESULTS)/bpa_partition_$$corner.lib || exit 1; \
	done
	touch $@

abstract-partition: $(STAMPS)/partition-abstract.done

# runs/ record of the placed partition
report-partition: $(STAMPS)/partition-place.done
	RESULTS=$(PARTITION_RESULTS) PROJECT_ROOT=$(CURDIR) openroad -no_init -exit -threads $(PARTITION_THREADS) \
	  flow/bpa_partition/report_place.tcl > $(BUILD)/bpa_partition_place_report.txt 2>&1
	$(PYTHON_EXE) flow/bpa_partition/snapshot.py $(PARTITION_RESULTS)/3_place.def runs/bpa_partition_place.png \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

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
