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

.PHONY: synth-partition place-partition check-partition early-partition abstract-partition report-partition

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

