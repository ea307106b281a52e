# global route
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# fill
# Decap cells are left out, since they add Metal1 shapes next to routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
