# Scan flops go in before the floorplan, so that the core is sized from the
# scan netlist. scan_replace also fails once the power grid exists.
set_dft_config -max_chains 2 -clock_mixing no_mix
scan_replace

# Registers without reset are flops with RESET_B tied high, one tie cell
# each after the floorplan's tie repair. Split the ties here, so that the
# core is sized with them.
foreach {cell port} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}
