Runs
====

Each row is one run that decided something. Slack is setup slack at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.25 ns uncertainty, and hold is at the
fast corner, both with ideal clocks until the clock tree is built. Area is the
standard cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (utilization)
   * - :doc:`first_synthesis`
     - both
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 2,003,224 um2 of cells at three lanes
   * - :doc:`partition_place`
     - ``bpa_partition``
     - detailed placement
     - +0.488
     - 0.000
     - -0.246
     - not routed
     - not run
     - 1,269,387 um2 (52.33%)
   * - :doc:`top_place`
     - ``baeza_bpa``
     - detailed placement
     - +0.389
     - 0.000
     - -0.23
     - not routed
     - not run
     - 76.1% with the partitions as macros
   * - :doc:`partition_route`, run 4
     - ``bpa_partition``
     - GDS and timing views
     - +0.218 (sign-off)
     - 0.000
     - +0.009 (sign-off)
     - 0
     - 0 from the router, deck below
     - 55.46%
   * - :doc:`top_route`, last run on placement-stage views
     - ``baeza_bpa``
     - GDS and timing views
     - +0.15 (estimate)
     - 0.000
     - +0.01 (estimate)
     - 0
     - 0 from the router, deck not run
     - 77% with the partitions as macros
   * - :doc:`signoff_second_pass`
     - ``baeza_bpa``
     - GDS and timing views
     - +0.900 (sign-off)
     - 0.000
     - +0.083 (sign-off)
     - 0
     - 0 from the router, deck run not ended
     - 76.99% with the partitions as macros
   * - :doc:`signoff_make`, run 2
     - both
     - GDS, ``make signoff``
     - +0.218 and +0.822 (sign-off)
     - 0.000
     - +0.009 and +0.080 (sign-off)
     - 0
     - 0, main rules of the kit's deck
     - 55.46% and 77.03% with the partitions as macros
   * - :doc:`signoff_make`, run 3
     - both
     - GDS, ``make signoff``
     - +0.296 and +0.825 (sign-off)
     - 0.000
     - +0.007 and +0.071 (sign-off)
     - 0
     - 0, main rules of the kit's deck
     - 55.44% and 77.00% with the partitions as macros
   * - :doc:`signoff_make`, run 4
     - both
     - GDS, ``make signoff``
     - +0.174 and +0.305 (sign-off)
     - 0.000
     - +0.104 and -0.0076 in shift (sign-off)
     - 0
     - 0, main rules of the kit's deck
     - 55.68% and 75.67% with the partitions as macros
   * - :doc:`signoff_make`, run 5, with the ECO stage
     - both
     - GDS, ``make signoff``
     - +0.174 and -0.010 (sign-off)
     - 0.000 and -0.010
     - +0.104 and +0.081 (sign-off)
     - 0
     - 0 and 9 (main rules); 9,965 router markers at the top
     - 55.68% and 75.69% with the partitions as macros
   * - :doc:`signoff_make`, run 6
     - both; the top stopped at global route
     - partition GDS and sign-off
     - +0.193 (sign-off)
     - 0.000
     - +0.103 (sign-off)
     - 0
     - 0, main rules of the kit's deck
     - 55.80%
   * - :doc:`closure_trials`, scratch top with the wire limit
     - ``baeza_bpa`` on run 5's partition views
     - GDS, sign-off's routing, slack, clocks and electrical checks
     - +0.715 (sign-off)
     - 0.000
     - +0.0923 (sign-off)
     - 0
     - 0 from the router, deck not run on this build
     - not read
   * - :doc:`signoff_make`, run 7
     - both
     - GDS and sign-off at both levels; own checks
     - +0.193 and +0.468 (sign-off)
     - 0.000
     - +0.103 and +0.065 (sign-off, shift)
     - 0
     - 0 and 0, main rules of the kit's deck
     - 55.80% and 75.75% with the partitions as macros
   * - :doc:`signoff_make`, run 8
     - both; the top's sign-off killed for memory
     - partition sign-off, top GDS equal to run 7's
     - +0.193 (sign-off)
     - 0.000
     - +0.103 (sign-off)
     - 0
     - 0, main rules of the kit's deck
     - 55.80%
   * - :doc:`signoff_make`, run 9 (closing)
     - both
     - GDS and sign-off at both levels; own checks
     - +0.193 and +0.426 (sign-off)
     - 0.000
     - +0.103 and +0.063 (sign-off, shift)
     - 0
     - 0 and 0, main rules of the kit's deck
     - 55.80% and 75.81% with the partitions as macros
   * - :doc:`signoff_make`, run 10 (release 1.0)
     - both
     - GDS and sign-off at both levels; own checks
     - +0.193 and +0.426 (sign-off)
     - 0.000
     - +0.103 and +0.063 (sign-off, shift)
     - 0
     - 0 and 0, main rules of the kit's deck
     - 55.80% and 75.81% with the partitions as macros
   * - :doc:`extra_drc`, the kit's extra DRC rules on run 10's GDS and run 11's top
     - both
     - ``signoff run --only drc`` with ``extra_rules = true``
     - not timed
     - not timed
     - not timed
     - not routed again
     - partition 0 (pass); top: one M3.d marker of the checked layout in each run, two deck runs not ended
     - not read
   * - :doc:`reg_port_reset`, run 11 of :doc:`signoff_make` (register port repair)
     - both
     - GDS and sign-off at both levels; own checks
     - +0.193 and +0.115 (sign-off)
     - 0.000
     - +0.103 and +0.041 (sign-off, shift)
     - 0
     - 0 and 0, main rules of the kit's deck
     - 55.80% and 75.78% with the partitions as macros
   * - :doc:`tm2_wide_space`, two floorplans of the top
     - ``baeza_bpa``
     - floorplan, TopMetal2 only
     - not timed
     - not timed
     - not timed
     - not routed
     - TM2.bR: 5 markers with the margin's straps 4 um apart, 0 with 6 um
     - not read
   * - :doc:`signoff_make`, run 12 (margin's straps 6 um apart)
     - both
     - GDS and sign-off at both levels; own checks
     - +0.193 and +0.115 (sign-off)
     - 0.000
     - +0.103 and +0.041 (sign-off, shift)
     - 0
     - 0 and 0, main rules of the kit's deck and TM2.bR
     - 55.80% and 75.78% with the partitions as macros

Slack in the later rows is read with the built tree and extracted
parasitics. The partition's figures are sign-off's (``signoff run``, every
mode and corner). The top's figures in :doc:`top_route` rest on the
partition's placement-stage views and are estimates. The top's run on the
routed partition views and its sign-off are recorded in :doc:`signoff_first_pass`,
the rebuilt top and both levels' second sign-off pass in :doc:`signoff_second_pass`,
and the whole ``make signoff`` runs in :doc:`signoff_make`.

A first trial of the partition's clock tree and routing, made outside
``make`` with the stock tree, is recorded in :doc:`partition_cts_trial`
(spread 0.50 ns against its 0.25 ns share, no global-route overflow, no
router violations, +0.17 ns after routing), and the sign-off run on that trial
layout in :doc:`partition_signoff_trial` (structure, electrical and hold misses).

The layout pictures are ``bpa_partition_place.png``,
``baeza_bpa_place.png``, ``bpa_partition_route.png`` and ``baeza_bpa_route.png``, and the report excerpts are the ``.txt`` files beside
them.
