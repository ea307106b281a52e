Partition sign-off on the trial route
=====================================

The project's sign-off was run whole on the trial database and GDS of
:doc:`partition_cts_trial` (``signoff run signoff/bpa_partition.toml``), to
find the misses of the next stage before its scripts are written. The stock
tree and the flow's default repair made that layout, so none of these figures
is a result of the project's flow.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Miss
   * - lock, design, size, equiv, placement, crossings, antenna, bench,
       parasitics, corners, grid, coverage, macros, exceptions, constrained,
       clocks, sdc, power, gatesim, rtl, lvs, ir, routing, drc
     - pass
     - drc took 27 minutes; the SRAMs are black boxes to it and density was
       not checked
   * - mutants
     - open
     - 25 of 30 in the all draw (``tb/pending``)
   * - structure
     - fail
     - 17 unread inputs, ``bc_tag`` (16 bits) among them, which the partition
       does not use
   * - electrical
     - fail
     - 254 clock buffers drive 25 sinks against the kit's fanout limit of 8,
       and one SRAM output (``A_DOUT[18]`` of bank 1) drives 85 fF against
       64 fF, because the BIST compare register loads it beside the
       accumulator's register
   * - slack
     - fail
     - hold into the SRAMs' ``B_DIN`` at every corner, worst -0.071 ns at the
       fast corner (11 of 12,512 endpoints); setup passes
   * - record
     - fail
     - ``runs/signoff.csv`` does not exist yet, since no run of the project's
       flow has been recorded

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 24 s
   FAIL  electrical   10 of 28 items passed, 175 s
   FAIL  slack        54 of 63 items passed, 200 s
   PASS  lvs          10 of 10 items passed, 489 s
   PASS  ir           2 of 2 items passed, 660 s
   PASS  drc          3 of 3 items passed, 1609 s
   SIGNOFF FAIL bpa_partition (not signed off): 24 passed; failed: structure, slack, electrical, record; open: mutants

The fixes follow from the causes: a clock-tree cluster size of at most 8,
delay cells on the SRAM data inputs sized from their Liberty, one register of
each SRAM output shared by the accumulator and the BIST compare, and either a
use for ``bc_tag`` in the partition or its removal from the partition's ports.
The static IR check passed with the supply taken over every TopMetal1 pin
shape; the drop along the straps from the top's taps is not in it.
