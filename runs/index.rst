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

A first trial of the partition's clock tree and routing, made outside
``make`` with the stock tree, is recorded in :doc:`partition_cts_trial`
(spread 0.50 ns against its 0.25 ns share, no global-route overflow, no
router violations, +0.17 ns after routing), and the sign-off run on that trial
layout in :doc:`partition_signoff_trial` (structure, electrical and hold misses).

The layout pictures are ``bpa_partition_place.png`` and
``baeza_bpa_place.png``, and the report excerpts are the ``.txt`` files beside
them.
