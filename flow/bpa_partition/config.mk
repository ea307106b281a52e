MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk
PARTITION_DIR = $(PROJECT_ROOT)/flow/bpa_partition

export DESIGN_NAME = bpa_partition
export DESIGN_NICKNAME = bpa_partition

# sources
RTL_DIR ?= $(PROJECT_ROOT)/rtl
include $(PARTITION_DIR)/rtl.mk
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,$(PARTITION_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/bpa_partition_func.sdc
export SCAN_EN_FREE = 1

# floorplan
# The core is sized from the scan netlist (cells after scan replacement plus
# the four macros) at the starting utilization, as a 2:1 rectangle.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 2.4
export PRE_FLOORPLAN_TCL = $(PARTITION_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export PRE_IO_PLACEMENT_TCL = $(PARTITION_DIR)/pins.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3
export PDN_TCL = $(PARTITION_DIR)/pdn.tcl

# routing layers of the partition
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(PARTITION_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PARTITION_DIR)/place_repair.tcl

# Sign-off's extraction read one SRAM output at 85 fF where placement had
# estimated 60 fF, so every repair_design keeps well below the Liberty limits.
export CAP_MARGIN = 35
export SLEW_MARGIN = 30

# clock tree, routing and final report
include $(PARTITION_DIR)/cts.mk
include $(PARTITION_DIR)/route.mk
