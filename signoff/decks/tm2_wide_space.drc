# TopMetal2 space beside a wide line, the kit's rule TM2.bR: where at least one
# of two TopMetal2 lines is wider than 5.0 um and they run side by side for
# more than 50.0 um, their space is at least 5.0 um. The rule is one of the
# kit's recommended rules, which the kit's main run does not take, so sign-off
# runs it as an own deck on the same GDS. As in the kit, inductor regions
# (IND, 27/0) are left out, and only drawn TopMetal2 (134/0) counts.
#
# Sign-off calls it with $input, $top_cell and $report; scripts/selftest_own_decks.py
# runs it on drawn cases, where it must find the close pair and pass the others.

source($input, $top_cell)
report("TopMetal2 space beside a wide line (TM2.bR)", $report)
deep

space = 5.0
half_width = 5.0 / 2
run = 50.0

topmetal2 = polygons(134, 0).not(polygons(27, 0))
# the parts of each line wider than 5.0 um: shrunk and grown again by half that
wide = topmetal2.sized(-half_width.um).sized(half_width.um)
limits = projection_limits((run + 0.001).um, nil)
# A two-layer check takes a wide line's own edge, which lies on both layers, as
# a shield, and so finds a narrow line beside a wide one but not two wide
# lines; the space among the wide parts finds those.
beside_narrow = topmetal2.sep(wide, space.um, limits)
between_wide = wide.space(space.um, limits)
beside_narrow.join(between_wide).output("TM2.bR",
  "TopMetal2 space beside a line wider than #{2 * half_width} um, over a run of more than #{run} um: at least #{space} um")
