Partition clock tree, first trial
=================================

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
