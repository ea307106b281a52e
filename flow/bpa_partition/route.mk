# global route
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# diodes after the last repair, beside input gates and far-fed SRAM pins
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/late_diodes.tcl
export LATE_DIODE_REACH = 5
export LATE_DIODE_MACRO_NET = 150
# and beside every standard-cell input on nets over 600 um by half perimeter
export LATE_DIODE_LONG_NET = 600

# fill
# Decap cells are left out, since they add Metal1 shapes next to routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
