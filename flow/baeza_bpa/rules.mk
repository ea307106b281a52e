TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_WORK = $(TOP_ROOT)/build/flowtop
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/baeza_bpa/base
TOP_THREADS ?= 4
TOP_PARTITION_VIEWS ?= $(TOP_ROOT)/build/flow/bpa_partition/results/ihp-sg13g2/bpa_partition/base

# the platform appends to DONT_USE_CELLS, so the list without the RTL's clock gate goes on the command line
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) \
  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2"

TOP_INPUTS = $(TOP_FLOW_DIR)/*.mk $(TOP_FLOW_DIR)/*.tcl $(TOP_ROOT)/constraints/baeza_bpa_*.sdc \
  $(TOP_ROOT)/designs/baeza_bpa.json $(TOP_ROOT)/rtl/*.sv \
  $(TOP_PARTITION_VIEWS)/bpa_partition.lef $(TOP_PARTITION_VIEWS)/bpa_partition_*.lib

.PHONY: place-top check-top clean-top

# the stages rerun when the content of an input changes, not its date
place-top: $(STAMPS)/partition-abstract.done
	@mkdir -p $(TOP_WORK)
	@test -f $(TOP_PARTITION_VIEWS)/bpa_partition.lef || { echo "no partition abstract in $(TOP_PARTITION_VIEWS)"; exit 1; }
	@cat $(sort $(wildcard $(TOP_INPUTS))) | sha256sum | cut -d' ' -f1 > $(TOP_WORK)/inputs.new
	@cmp -s $(TOP_WORK)/inputs.new $(TOP_WORK)/inputs.sha || rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports
	$(TOP_ORFS) place
	mv $(TOP_WORK)/inputs.new $(TOP_WORK)/inputs.sha
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	$(PYTHON_EXE) $(TOP_ROOT)/scripts/check_top_floorplan.py $(TOP_RESULTS)/3_place.odb

check-top:
	$(PYTHON_EXE) $(TOP_ROOT)/scripts/check_top_floorplan.py $(TOP_RESULTS)/3_place.odb

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports $(TOP_WORK)/inputs.sha

# runs/ picture of the placed top
.PHONY: report-top
report-top:
	echo "read_db $(TOP_RESULTS)/3_place.odb; write_def $(TOP_WORK)/3_place.def" | openroad -no_init -exit > $(TOP_WORK)/write_def.log 2>&1
	$(PYTHON_EXE) $(TOP_ROOT)/flow/bpa_partition/snapshot.py $(TOP_WORK)/3_place.def $(TOP_ROOT)/runs/baeza_bpa_place.png \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(TOP_PARTITION_VIEWS)/bpa_partition.lef
