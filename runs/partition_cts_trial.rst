Partition clock tree and routing, first trial
=============================================

The placed partition was taken through the flow's stock clock-tree step with
the project's configuration, outside ``make`` (``make -C $FLOW_HOME ... cts``
on the placed database, six threads, about three minutes), to see where the
tree stands against its budgets before the clock-tree scripts are written.
Figures are at the slow corner with placement parasitics and the
``func`` constraints.

.. code-block:: text

   rise -> rise      min     max
   latency          1.29    1.79
   skew                     0.50
   worst slack max 0.36
   worst slack min 0.18
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Trial
   * - Insertion inside the partition
     - 2.4 ns
     - 1.79 ns
   * - Spread of the partition's sinks
     - 0.25 ns
     - 0.50 ns
   * - Setup slack
     - 0 ns
     - +0.36 ns
   * - Hold slack after repair
     - 0 ns
     - +0.18 ns

Insertion fits, but the spread is twice its share of the skew limit. The
earliest sinks are the lane queues' storage flops behind their 24 entry clock
gates, and the latest are the row table's flops, so the gated branches are not
balanced against the free ones, as the flow's tree builder is known to do. The
clock-tree script must balance the gated branches (the queue-entry gates and
the eight macro-port gates) against the free tree. Routing, the SRAM clock pins'
own arrivals and the derated figures were not looked at in this trial.

The same trial was carried on through the flow's global route (``do-5_1_grt``,
six threads, 2 min 50 s).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          270794         98638           36.43%             0 /  0 /  0
   Metal3          391532        118327           30.22%             0 /  0 /  0
   Metal4          270248         20275            7.50%             0 /  0 /  0
   Metal5          388325         13328            3.43%             0 /  0 /  0
   Total          1320899        250568           18.97%             0 /  0 /  0
   [INFO FLW-0009] Clock clk slack 0.058

Global routing has no overflow and uses under a fifth of the resources, and
antenna repair took the violations from 113 to 0 in four rounds. Setup slack
falls to +0.058 ns with the tree and global-route parasitics, close to the
0.6 ns loss that the kit's notes give between placement and global route.
Utilization is 54% after the tree and repairs. Detailed routing was not run.

Detailed routing, fill and the final report followed (``finish``, eight
threads, 15 minutes of routing). The router converged from 7,132 violations
to none in its fifth iteration, and the flow's final report gives
``worst slack max 0.17`` and ``tns max 0.00`` at 54% utilization, with the
flow's own extraction. This database and GDS were made outside ``make`` and
with the stock tree, so they stand for no deliverable. The project's own
sign-off was started on them to list the misses for the next stage.
