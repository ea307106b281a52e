Top placement
=============

The top was placed with the partition's placement-stage abstract (``make
place-top``, four threads, about seven minutes). The excerpt below is from the
run before scan replacement; the last row of the table is the final run, with
every flop of the top a scan flop (2,429 ``sdfrbpq_1`` and 233 ``sdfrbpq_2``),
which ``make place-top report-top`` repeats and draws as
``baeza_bpa_place.png``.

.. code-block:: text

   Group                                   Slack
   asynchronous                            2.611
   path delay                              0.422
   clk                                     0.242
   reg_clk                                19.511
   outline 4570.56 x 2989.98 um (core equal to the die)
   partitions 2210.37 x 1107.59 um, channels 29.79 um, margins 60.00 west, 60.03 east, 41.58 south, 33.93 north, spine 699.30 um

.. list-table::
   :header-rows: 1

   * - Run
     - Slow setup slack (ns)
   * - Real RTL, stand-in partition
     - +0.50
   * - Partition abstract as written from the placed database
     - -13.34
   * - Same, clock-tree arcs of the abstract set to zero
     - +0.21
   * - ``test_mode`` left free in the flow with no false path
     - -1.78
   * - Plus a false path from ``test_mode`` in the flow's hook
     - +0.18
   * - ``bist_mode`` also freed, ``repair_timing`` after detailed placement
     - +0.242
   * - The top's own 2,662 flops scan-replaced before the floorplan
     - +0.389

The abstract of the placed partition carried 14.2 to 17.6 ns of clock-tree
delay, because its clock net has no tree yet. The placement-stage views now set
those arcs to zero (``flow/bpa_partition/ideal_clock_view.py``), and the views
written after the partition's clock tree will keep them. The figures above rest
on that abstract and are estimates.

The placer buffers no port net held by case analysis, so ``test_mode`` and
``bist_mode`` had slews of 7.3 ns. The flow frees both controls and cuts paths
from them in its hook, because they change only during reset. The sign-off
constraints are unchanged.

The worst path is the register read, from ``u_reg_port.access_addr[7]``
through the read multiplexer to ``u_reg_port.read_hold[29]`` (7.75 ns, two
long-wire buffers of about 1.6 ns each). Not run yet: clock tree and trunk,
scan chains 8 and 9, routing, IR drop and current density.
