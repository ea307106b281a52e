# partition
PARTITION_RTL_DIR ?= rtl
PARTITION_THREADS ?= 8
PARTITION_WORK = $(abspath $(BUILD)/bpa_partition)
PARTITION_RESULTS = $(PARTITION_WORK)/results/ihp-sg13g2/bpa_partition/base
FLOW_DONT_USE := $(shell sed -n 's/^FLOW_DONT_USE = //p' flow/common/common.mk)
ORFS_PARTITION = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/bpa_partition/config.mk \
  WORK_HOME=$(PARTITION_WORK) \
  RTL_DIR=$(abspath $(PARTITION_RTL_DIR)) \
  NUM_CORES=$(PARTITION_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

include flow/bpa_partition/rtl.mk
PARTITION_SOURCES = $(addprefix $(PARTITION_RTL_DIR)/,$(PARTITION_RTL))
PARTITION_SDC = $(wildcard constraints/bpa_partition*.sdc)
# the design description counts by its file list only, so bench changes rerun no stage
PARTITION_SETTINGS = flow/common/common.mk flow/bpa_partition/config.mk flow/bpa_partition/rtl.mk
PARTITION_PLACE_SCRIPTS = flow/common/tracks.tcl flow/common/fastroute.tcl \
  $(addprefix flow/bpa_partition/,scan_replace.tcl macros.tcl pins.tcl pdn.tcl scan_stitch.tcl place_repair.tcl)
PARTITION_CTS_INPUTS = flow/bpa_partition/cts.mk flow/bpa_partition/post_cts.tcl flow/bpa_partition/clock_balance.tcl
PARTITION_ROUTE_INPUTS = flow/bpa_partition/route.mk flow/bpa_partition/global_route.tcl flow/common/late_diodes.tcl

.PHONY: synth-partition place-partition check-partition early-partition abstract-partition place-views-partition report-partition

$(STAMPS)/partition-synth.hash: FORCE
	$(call input_hash,$@,$(PARTITION_SOURCES) $(PARTITION_SDC) $(PARTITION_SETTINGS),$(abspath $(PARTITION_RTL_DIR)) $(PARTITION_RTL))

$(STAMPS)/partition-place.hash: FORCE
	$(call input_hash,$@,$(PARTITION_SDC) $(PARTITION_SETTINGS) $(PARTITION_PLACE_SCRIPTS),$(PARTITION_THREADS))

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

# runs/ record of the placed partition
report-partition: $(STAMPS)/partition-place.done
	RESULTS=$(PARTITION_RESULTS) PROJECT_ROOT=$(CURDIR) openroad -no_init -exit -threads $(PARTITION_THREADS) \
	  flow/bpa_partition/report_place.tcl > $(BUILD)/bpa_partition_place_report.txt 2>&1
	$(PYTHON_EXE) flow/bpa_partition/snapshot.py $(PARTITION_RESULTS)/3_place.def runs/bpa_partition_place.png \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# clock tree, balancing of the gated branches and repair after the tree
.PHONY: cts-partition grt-partition route-partition gds-partition clock-report-partition check-partition-clock report-partition-route

$(STAMPS)/partition-cts.hash: FORCE
	$(call input_hash,$@,$(PARTITION_CTS_INPUTS),$(PARTITION_THREADS))

$(STAMPS)/partition-cts.done: $(STAMPS)/partition-place.done $(STAMPS)/partition-cts.hash
	$(ORFS_PARTITION) clean_cts
	$(ORFS_PARTITION) do-cts
	$(MAKE) --no-print-directory clock-report-partition PARTITION_CLOCK_STAGE=4_cts
	touch $@

cts-partition: $(STAMPS)/partition-cts.done

# global route with antenna repair
$(STAMPS)/partition-route.hash: FORCE
	$(call input_hash,$@,$(PARTITION_ROUTE_INPUTS),$(PARTITION_THREADS))

$(STAMPS)/partition-grt.done: $(STAMPS)/partition-cts.done $(STAMPS)/partition-route.hash
	$(ORFS_PARTITION) clean_route
	$(ORFS_PARTITION) do-5_1_grt
	touch $@

grt-partition: $(STAMPS)/partition-grt.done

# detailed route, fill, final report with extraction, GDS
$(STAMPS)/partition-final.done: $(STAMPS)/partition-grt.done
	$(ORFS_PARTITION) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS_PARTITION) do-finish
	$(ORFS_PARTITION) do-gds
	$(MAKE) --no-print-directory clock-report-partition PARTITION_CLOCK_STAGE=6_final
	touch $@

route-partition gds-partition: $(STAMPS)/partition-final.done

# LEF and one Liberty view per corner of the routed partition, each corner
# in a session of its own
$(STAMPS)/partition-abstract.hash: FORCE
	$(call input_hash,$@,flow/bpa_partition/abstract.tcl $(PARTITION_SDC),$(PARTITION_THREADS))

$(STAMPS)/partition-abstract.done: $(STAMPS)/partition-final.done $(STAMPS)/partition-abstract.hash
	for corner in slow typ fast; do \
	  RESULTS=$(PARTITION_RESULTS) CORNER=$$corner PROJECT_ROOT=$(CURDIR) \
	    openroad -no_init -exit -threads $(PARTITION_THREADS) flow/bpa_partition/abstract.tcl \
	    > $(PARTITION_WORK)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

abstract-partition: $(STAMPS)/partition-abstract.done

# LEF and Liberty views of the placed partition, for the top's CI run
PARTITION_PLACE_VIEWS = $(abspath $(BUILD))/bpa_partition_place_views

$(STAMPS)/partition-place-views.done: $(STAMPS)/partition-place.done $(STAMPS)/partition-abstract.hash
	mkdir -p $(PARTITION_PLACE_VIEWS)
	for corner in slow typ fast; do \
	  RESULTS=$(PARTITION_RESULTS) VIEWS=$(PARTITION_PLACE_VIEWS) STAGE=3_place CORNER=$$corner PROJECT_ROOT=$(CURDIR) \
	    openroad -no_init -exit -threads $(PARTITION_THREADS) flow/bpa_partition/abstract.tcl \
	    > $(PARTITION_PLACE_VIEWS)/abstract_$$corner.log 2>&1 || { tail $(PARTITION_PLACE_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	touch $@

place-views-partition: $(STAMPS)/partition-place-views.done

# insertion and spread, one corner a session
PARTITION_CLOCK_STAGE ?= 6_final
clock-report-partition:
	for corner in slow typ fast; do \
	  RESULTS=$(PARTITION_RESULTS) DESIGN=$(PARTITION_CLOCK_STAGE) CORNER=$$corner PROJECT_ROOT=$(CURDIR) \
	    openroad -no_init -exit -threads $(PARTITION_THREADS) flow/bpa_partition/clock_report.tcl \
	    > $(PARTITION_WORK)/clock_$(PARTITION_CLOCK_STAGE)_$$corner.txt 2>&1 || exit 1; \
	  sed -n '/^clock report/,/^$$/p' $(PARTITION_WORK)/clock_$(PARTITION_CLOCK_STAGE)_$$corner.txt; \
	done

# the insertion and spread limits on the routed partition
check-partition-clock: $(STAMPS)/partition-final.done
	for corner in slow typ fast; do \
	  RESULTS=$(PARTITION_RESULTS) DESIGN=6_final CORNER=$$corner PROJECT_ROOT=$(CURDIR) CLOCK_CHECK=1 \
	    openroad -no_init -exit -threads $(PARTITION_THREADS) flow/bpa_partition/clock_report.tcl \
	    > $(PARTITION_WORK)/clock_check_$$corner.txt 2>&1 || { grep FAIL $(PARTITION_WORK)/clock_check_$$corner.txt; exit 1; }; \
	  grep PASS $(PARTITION_WORK)/clock_check_$$corner.txt; \
	done

# runs/ picture of the routed partition
report-partition-route: $(STAMPS)/partition-final.done
	$(PYTHON_EXE) flow/bpa_partition/snapshot.py $(PARTITION_RESULTS)/6_final.def runs/bpa_partition_route.png \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
