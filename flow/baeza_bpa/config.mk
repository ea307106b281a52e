export DESIGN_NAME = baeza_bpa
export DESIGN_NICKNAME = baeza_bpa
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT
export FLOW_DIR := $(PROJECT_ROOT)/flow/baeza_bpa

# synthesis
# sources: the RTL list of the design description, partition as a black box by its Liberty
TOP_DESIGN_JSON ?= $(PROJECT_ROOT)/designs/baeza_bpa.json
TOP_RTL ?= $(shell python3 -c "import json,sys; print(' '.join('$(PROJECT_ROOT)/' + f for f in json.load(open(sys.argv[1]))['files']))" $(TOP_DESIGN_JSON))
# the partition's own RTL is left out, since slang gives a black box with its RTL
# beside it parameters that the Liberty cell lacks
export VERILOG_FILES := $(filter-out %/bpa_partition.sv,$(TOP_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/baeza_bpa_func.sdc
export ABC_AREA = 1

# the sine table and small register arrays stay flops
export SYNTH_MEMORY_MAX_BITS = 16384

# partition abstract: LEF, GDS and one Liberty per corner, each written in its own session
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/flow/bpa_partition/results/ihp-sg13g2/bpa_partition/base
PARTITION_LEF := $(PARTITION_VIEWS)/bpa_partition.lef
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_LEF)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/bpa_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/bpa_partition_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/bpa_partition_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
# synthesis also reads the partition's bank macro, which the partition's RTL names
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS) \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export CORNERS = slow fast

# floorplan
# margins and channel around the partitions set the width, and the height is
# the most whole rows within two thirds of it (3:2); the spine takes what the
# partition rows and the margins leave, in whole rows
export TOP_MARGIN_WEST = 60.0
export TOP_MARGIN_SOUTH = 41.58
export TOP_MARGIN_NORTH = 30.24
export TOP_CHANNEL = 29.5
export TOP_SRAM_GAP = 10.0
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PARTITION_LEF))
TOP_WIDTH := $(shell echo $(PARTITION_SIZE) | awk '{printf "%.2f", 0.48 * int((2 * $(TOP_MARGIN_WEST) + 2 * $$1 + $(TOP_CHANNEL)) / 0.48 + 0.999)}')
TOP_HEIGHT := $(shell awk 'BEGIN {printf "%.2f", 3.78 * int($(TOP_WIDTH) / 1.5 / 3.78)}')
export TOP_SPINE := $(shell echo $(PARTITION_SIZE) | awk '{printf "%.2f", 3.78 * int(($(TOP_HEIGHT) - $(TOP_MARGIN_SOUTH) - $(TOP_MARGIN_NORTH) - 2 * $$2) / 3.78)}')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
# The rows stop one row short of the south and north edges, so that the rails'
# via stacks to the TopMetal1 straps stay inside the die.
TOP_CORE_TOP := $(shell echo $(TOP_HEIGHT) | awk '{printf "%.2f", $$1 - 3.78}')
export CORE_AREA = 0 3.78 $(TOP_WIDTH) $(TOP_CORE_TOP)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# power grid and supply taps
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/taps.tcl
export TOP_TM1_WIDTH = 4.0
export TOP_TM1_PITCH = 75.6
export TOP_TM1_OFFSET = 20.0
export TOP_TM2_WIDTH = 10.0
export TOP_TM2_PITCH = 80.0
export TOP_TM2_OFFSET = 60.0
# The margins' straps are wider than 5.0 um and run the die's width, so the
# kit's TM2.bR asks at least 5.0 um between them; 6.0 um leaves 1.0 um over that.
export TOP_MARGIN_TM2_WIDTH = 8.0
export TOP_MARGIN_TM2_SPACING = 6.0
export TOP_TAP_SIZE = 30.0
export TOP_TAP_STEP = 100.0
export TOP_TAP_DEPTH = 100.0

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/keepout.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
# routed loads came out up to 35% over the placement estimate
export CAP_MARGIN = 35
export SLEW_MARGIN = 20

# clock tree
# The trunk and the H are built by script, and the tree builder serves only the
# spine's own sinks behind their root and reg_clk. The SDC is read again after
# the tree, under a name of its own, since the flow unsets SDC_FILE by then.
export TOP_SDC = $(SDC_FILE)
export TOP_TRUNK_BUFFER = sg13g2_buf_16
export TOP_TRUNK_STEP = 800
export TOP_OWN_TAPS = 8
export TOP_DELAY_BUFFER = sg13g2_buf_4
# clock wire per um in kohm and pF, fitted to the extracted routed top
export TOP_CLOCK_WIRE_R = 0.6e-3
export TOP_CLOCK_WIRE_C = 1.6e-4
export TOP_PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/bpa_partition_slow.lib
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_16

# repair from the tree on, both corners loaded
export HOLD_SLACK_MARGIN = 0.1
# sign-off's extraction read 0.25 ns less setup slack than the flow's
export SETUP_SLACK_MARGIN = 0.25
export TOP_SRAM_HOLD_MARGIN = 0.4
# delay cell ahead of each read data register, for shift-mode hold
export TOP_READ_DELAY_CELL = sg13g2_dlygate4sd1_1
export TNS_END_PERCENT = 100

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# diodes after the last repair, beside input gates and far-fed SRAM pins
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/late_diodes.tcl
export LATE_DIODE_REACH = 5
export LATE_DIODE_MACRO_NET = 40
# and beside standard-cell inputs on nets over 600 um: the strict deck read
# 200.1 on Metal2 at a spine buffer at the end of a bc_sample net with no diode
export LATE_DIODE_LONG_NET = 600
# a design repair after the diodes and global route's hold buffers
export LATE_REPAIR_DESIGN = 1
export LATE_REPAIR_MARGIN = 20
export LATE_REPAIR_MAX_WIRE = 1000

# detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# finishing
# The ECO on the routed top, before fill and extraction, is off: in run 5 its
# register move and its new routes of every net cost more than its repairs
# gained (runs/signoff_make.rst), and a form without the move met 165,000
# router markers on the wires that it kept (runs/closure_trials.rst). Its
# repairs now run ahead of detailed routing.
export TOP_ECO = 0

export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PARTITION_VIEWS)/6_final.gds
