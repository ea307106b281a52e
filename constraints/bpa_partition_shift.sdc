set mode shift
if {[info exists ::env(PROJECT_ROOT)]} {
  set constraints $::env(PROJECT_ROOT)/constraints
} else {
  set constraints constraints
}
source $constraints/bpa_partition_clock.sdc
source $constraints/bpa_partition.sdc
