TopMetal2 space beside a wide line (TM2.bR)
===========================================

The kit's rule TM2.bR asks at least 5.0 um of space between two TopMetal2
lines where at least one is wider than 5.0 um and they run side by side for
more than 50.0 um. It is one of the kit's recommended rules. The kit's main
run, which sign-off's ``drc`` check takes, leaves them out, so sign-off's
``drc`` had passed on run 11's top with five such places in it.

Cause
-----

The south margin, below the south partition row, carries a VSS and a VDD
TopMetal2 strap of its own along the die's width (``flow/baeza_bpa/pdn.tcl``),
each 8.0 um wide. They were 4.0 um apart (``TOP_MARGIN_TM2_SPACING``). The
taps' stubs cut each strap around the other rail's taps, so the pair ran side
by side in five pieces, each over 50 um long. They are now 6.0 um apart:
VSS at y 11.68 to 19.68 um and VDD at y 25.68 to 33.68 um.

The north margin holds the grid's last VSS strap, 10 um wide (y 3018.78 to
3028.78 um), and a VDD strap 5.0 um wide (y 3035.5 to 3040.5 um), 6.72 um
apart. Both floorplans below give the same north margin.

The own deck
------------

``signoff/decks/tm2_wide_space.drc`` runs the rule as an own deck of
sign-off's ``drc`` check at both levels (``[decks] own``); its markers are the
item ``own/tm2_wide_space/TM2.bR``. Only drawn TopMetal2 (134/0) counts, and
inductor regions are left out, as in the kit.

The kit states the rule as a two-layer check of TopMetal2 against its parts
wider than 5.0 um. A first form of the deck that held only that check gave
no marker on two 8 um lines 4 um apart, since each wide line's own edge,
which lies on both layers, shields the other from it; it did mark a narrow
line beside a wide one. The deck adds the space among the wide parts, which
marks two wide lines.

``make selftest-own-decks`` (part of ``make ci``) draws six cases in
``build/physchecks/own_decks/`` and runs the deck on each, as sign-off calls
it. Each case is two TopMetal2 lines 100 um long unless given:

.. list-table::
   :header-rows: 1

   * - Case
     - Lines
     - Markers wanted
     - First form (two-layer check alone)
     - Deck
   * - ``tm2_wide_close``
     - 8 um wide, 4 um apart
     - at least 1
     - 0, fail
     - 1
   * - ``tm2_wide_clear``
     - 8 um wide, 5 um apart
     - 0
     - 0
     - 0
   * - ``tm2_wide_short_run``
     - 8 um wide, 4 um apart, 45 um long
     - 0
     - 0
     - 0
   * - ``tm2_narrow_close``
     - 5 um wide, 3 um apart
     - 0
     - 0
     - 0
   * - ``tm2_wide_beside_narrow``
     - 8 um and 3 um wide, 3 um apart
     - at least 1
     - 1
     - 1
   * - ``tm2_wide_close_in_ind``
     - 8 um wide, 4 um apart, inside an IND region
     - 0
     - 0
     - 0

The self-test fails on a case whose count differs, on a deck that exits
without a report, and on a report without the rule's category.

Floorplans
----------

Routing stops at TopMetal1, so the top's TopMetal2 is complete after its
floorplan stage. Two floorplans of commit 65c0f57's flow were built on the
partition's placement-stage views (as ``make ci`` builds it), each in a work
folder of its own outside ``build/flowtop``, one with
``TOP_MARGIN_TM2_SPACING=4.0`` on the command line. The TopMetal2 special
wires of each ``2_floorplan.odb`` were written to a GDS of that layer alone
and the deck run on it:

.. code-block:: text

   spacing 4.0 um: 5 markers
     TM2.bR (0,20.68;1504.64,20.68)|(1507.64,24.68;0,24.68)
     TM2.bR (1544.64,20.68;1607.64,20.68)|(1604.64,24.68;1541.64,24.68)
     TM2.bR (1641.64,20.68;3029.28,20.68)|(3032.28,24.68;1644.64,24.68)
     TM2.bR (3069.28,20.68;3132.28,20.68)|(3129.28,24.68;3066.28,24.68)
     TM2.bR (3166.28,20.68;4573.92,20.68)|(4573.92,24.68;3169.28,24.68)
   spacing 6.0 um: 0 markers

The five pairs centre on x 752.32, 1574.64, 2336.96, 3099.28 and 3871.60 um
at y 22.68 um. The layout of commit 686ad9b, run 11's, had five markers of
TM2.bR, the first three at these places.

Sign-off
--------

Run 12 of ``make signoff`` (``signoff_make.rst``, commit 1699c5e) ran the
deck within sign-off's ``drc`` check on each level's final GDS (``drc/own0``
in each run's folder), with no marker at either level:

.. code-block:: text

   bpa_partition  drc  PASS  4 of 4 items passed, 544 s
                  own/tm2_wide_space  pass  1 rules ran
   baeza_bpa      drc  PASS  4 of 4 items passed, 2100 s
                  own/tm2_wide_space  pass  1 rules ran

The partition draws no TopMetal2. The top's final database holds the same
TopMetal2 special wires as the floorplan with 6.0 um above, box for box, and
the flow routes no signal on TopMetal2.

To see sign-off report the rule, two TopMetal2 lines 8 um wide and 4 um
apart, 100 um long, were added to the top cell of a copy of run 12's
partition GDS, which draws no TopMetal2 of its own, and a copy of the
partition's configuration that names that GDS ran ``signoff run --only drc``
(``build/scratch_tm2``, not committed):

.. code-block:: text

   FAIL  drc          4 of 5 items passed, 399 s
           fail own/tm2_wide_space/TM2.bR: 1 of 'TopMetal2 space beside a line wider than 5.0 um, over a run of more than 50.0 um: at least 5.0 um' at (150.00, 110.00) in bpa_partition

The kit's other recommended rules were not run on either level.
