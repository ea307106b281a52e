TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_WORK = $(TOP_ROOT)/build/flowtop
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/baeza_bpa/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/baeza_bpa/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_THREADS ?= 8
TOP_PARTITION_VIEWS ?= $(TOP_ROOT)/build/flow/bpa_partition/results/ihp-sg13g2/bpa_partition/base

# The partition's views are made first. Set this empty to take the views
# that TOP_PARTITION_VIEWS already holds without rebuilding the partition.
TOP_PARTITION_TARGET ?= $(STAMPS)/partition-abstract.done

# the platform appends to DONT_USE_CELLS, so the list without the RTL's clock gate goes on the command line
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) \
  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2"

# Each stage hashes its own inputs and the hash of the stage before it. A stage
# counts the flow settings up to the heading of the stage after it, so a later
# stage's setting reruns nothing ahead of it.
top_settings = $(shell sed -n '1,/^\# $(1)$$/p' $(TOP_FLOW_DIR)/config.mk | sha256sum | cut -c1-64)
TOP_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_ROOT)/designs/baeza_bpa.json'))['files']))")
TOP_VIEWS = $(addprefix $(TOP_PARTITION_VIEWS)/bpa_partition,.lef _slow.lib _typ.lib _fast.lib)

# the design description counts by its file list only, so bench changes rerun no stage
TOP_SYNTH_INPUTS = $(addprefix $(TOP_ROOT)/,$(TOP_RTL_FILES)) \
  $(TOP_ROOT)/constraints/baeza_bpa_func.sdc $(TOP_PARTITION_VIEWS)/bpa_partition_slow.lib
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.hash $(TOP_VIEWS) $(TOP_ROOT)/flow/common/tracks.tcl \
  $(addprefix $(TOP_FLOW_DIR)/,scan_replace.tcl test_free.tcl outline.tcl pins.tcl macro_place.tcl pdn.tcl taps.tcl strap_ends.tcl)
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.hash $(TOP_ROOT)/flow/common/fastroute.tcl \
  $(addprefix $(TOP_FLOW_DIR)/,keepout.tcl scan_stitch.tcl place_repair.tcl)
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.hash $(addprefix $(TOP_FLOW_DIR)/,clock_trunk.tcl clock_balance.tcl)
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts.hash $(TOP_FLOW_DIR)/antennas.tcl \
  $(TOP_ROOT)/flow/common/late_diodes.tcl
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt.hash
TOP_ECO_INPUTS = $(TOP_STAMPS)/route.hash $(addprefix $(TOP_FLOW_DIR)/,eco.tcl outline.tcl)
TOP_FINAL_INPUTS = $(TOP_STAMPS)/eco.hash $(TOP_PARTITION_VIEWS)/6_final.gds $(TOP_FLOW_DIR)/clock_report.tcl
TOP_VIEWS_INPUTS = $(TOP_STAMPS)/final.hash $(TOP_FLOW_DIR)/views.tcl $(TOP_ROOT)/constraints/baeza_bpa_func.sdc

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top gds-top views-top check-top clean-top report-top

$(TOP_STAMPS)/synth.hash: FORCE $(TOP_PARTITION_TARGET)
	$(call input_hash,$@,$(TOP_SYNTH_INPUTS),$(call top_settings,floorplan) $(TOP_RTL_FILES))

$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/synth.hash FORCE
	$(call input_hash,$@,$(TOP_FLOORPLAN_INPUTS),$(call top_settings,placement))

$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/floorplan.hash FORCE
	$(call input_hash,$@,$(TOP_PLACE_INPUTS),$(call top_settings,clock tree))

$(TOP_STAMPS)/cts.hash: $(TOP_STAMPS)/place.hash FORCE
	$(call input_hash,$@,$(TOP_CTS_INPUTS),$(call top_settings,global routing))

$(TOP_STAMPS)/grt.hash: $(TOP_STAMPS)/cts.hash FORCE
	$(call input_hash,$@,$(TOP_GRT_INPUTS),$(call top_settings,detailed routing))

$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/grt.hash FORCE
	$(call input_hash,$@,$(TOP_ROUTE_INPUTS),$(call top_settings,finishing))

$(TOP_STAMPS)/eco.hash: $(TOP_STAMPS)/route.hash FORCE
	$(call input_hash,$@,$(TOP_ECO_INPUTS),$(call top_settings,end))

$(TOP_STAMPS)/final.hash: $(TOP_STAMPS)/eco.hash FORCE
	$(call input_hash,$@,$(TOP_FINAL_INPUTS),$(call top_settings,end))

$(TOP_STAMPS)/views.hash: $(TOP_STAMPS)/final.hash FORCE
	$(call input_hash,$@,$(TOP_VIEWS_INPUTS),$(TOP_THREADS))

# synthesis, with the partition as a black box
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

# floorplan, scan replacement, macros, pins and the power grid
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/synth.done $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan
	touch $@

# placement with chains 8 and 9
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	$(PYTHON_EXE) $(TOP_ROOT)/scripts/check_top_floorplan.py $(TOP_RESULTS)/3_place.odb
	touch $@

# clock trunk, H and the own trees, then repair
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	touch $@

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/cts.done $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done $(TOP_STAMPS)/route.hash
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_noeco.odb
	touch $@

# ECO on the routed top: registers out of the margins, slew and capacitance
# repair on the extracted wires, and hold margin on the shift-mode read data
# paths. It reads the route stage's database and writes 5_route.odb anew.
# With TOP_ECO = 0 the routed database passes through unchanged.
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/eco.hash
ifeq ($(TOP_ECO),1)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -q "FLW-0962" $(TOP_WORK)/logs/ihp-sg13g2/baeza_bpa/base/5_4_eco.log
else
	cp $(TOP_RESULTS)/5_route_noeco.odb $(TOP_RESULTS)/5_route.odb
endif
	touch $@

# fill, extraction, the final netlist and the GDS with the partitions' merged in
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/eco.done $(TOP_STAMPS)/final.hash
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	RESULTS=$(TOP_RESULTS) PROJECT_ROOT=$(TOP_ROOT) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) \
	  openroad -no_init -exit -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/clock_report.tcl \
	  > $(TOP_REPORTS)/6_clock.rpt 2>&1 || { tail $(TOP_REPORTS)/6_clock.rpt; exit 1; }
	touch $@

# LEF and a Liberty view per corner, each corner in a session of its own
$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/final.done $(TOP_STAMPS)/views.hash
	for corner in slow typ fast; do \
	  RESULTS=$(TOP_RESULTS) CORNER=$$corner PROJECT_ROOT=$(TOP_ROOT) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) \
	    openroad -no_init -exit -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/views.tcl \
	    > $(TOP_WORK)/views_$$corner.log 2>&1 || { tail $(TOP_WORK)/views_$$corner.log; exit 1; }; \
	done
	touch $@

synth-top: $(TOP_STAMPS)/synth.done
floorplan-top: $(TOP_STAMPS)/floorplan.done
place-top: $(TOP_STAMPS)/place.done
cts-top: $(TOP_STAMPS)/cts.done
grt-top: $(TOP_STAMPS)/grt.done
route-top: $(TOP_STAMPS)/final.done $(TOP_STAMPS)/views.done
gds-top: route-top
views-top: $(TOP_STAMPS)/views.done

check-top:
	$(PYTHON_EXE) $(TOP_ROOT)/scripts/check_top_floorplan.py $(TOP_RESULTS)/3_place.odb

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports $(TOP_STAMPS)

# runs/ pictures of the placed and the routed top
TOP_SNAPSHOT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(TOP_PARTITION_VIEWS)/bpa_partition.lef

report-top:
	echo "read_db $(TOP_RESULTS)/3_place.odb; write_def $(TOP_WORK)/3_place.def" | openroad -no_init -exit > $(TOP_WORK)/write_def.log 2>&1
	$(PYTHON_EXE) $(TOP_ROOT)/flow/bpa_partition/snapshot.py $(TOP_WORK)/3_place.def $(TOP_ROOT)/runs/baeza_bpa_place.png $(TOP_SNAPSHOT_LEFS)
	test ! -f $(TOP_RESULTS)/6_final.def || $(PYTHON_EXE) $(TOP_FLOW_DIR)/picture.py \
	  $(TOP_RESULTS)/6_final.def $(TOP_ROOT)/runs/baeza_bpa_route.png $(TOP_SNAPSHOT_LEFS)
