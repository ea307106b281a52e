# The kit's antenna deck, counting a diode only where the net reaches it at or
# below each layer, read up to 217 against the limit of 200 on nets that the
# router's checker had passed: pins of a range-profile macro and two gates of
# the top. Every repair_antennas of the top's flow therefore works to a margin
# below each ratio. Sourced by the global and the detailed routing stages.
if {[info commands flow_repair_antennas] eq ""} {
  rename repair_antennas flow_repair_antennas
  proc repair_antennas {args} {
    flow_repair_antennas {*}$args -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  }
}
