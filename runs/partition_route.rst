Partition routed through the flow
=================================

``make route-partition`` took the placed partition through the clock tree,
the balancing of its gated branches, repair after the tree, global route with
antenna repair, detailed route, fill, extraction and the GDS, at eight
threads. ``make abstract-partition`` then wrote the LEF and the three Liberty
views from the routed database and its parasitics. Four runs were made, each
from the tree onwards. The last one is the deliverable, and sign-off was run
on it whole.

Clock tree
----------

With clusters of 8 and a buffer every 100 um, the tree came out at 2.24 ns of
derated insertion after routing, close to the 2.4 ns share, and the queue
entry gates' branches were now the latest sinks. A buffer every 200 um cut the
insertion to 1.85 ns at the tree. The spread was then balanced by adding a
buffer or delay cell ahead of each early subtree, highest first (35 cells).

The first balanced run met the window with the platform's clock wire
estimate, but after extraction the SRAM clock pins were 0.13 ns earlier than
the flops, because the long trunks to the bank gates are routed on Metal4 and
Metal5 and are faster than that estimate. Balancing with the Metal4 wire
values gave the same order as the extracted tree (0.196 ns estimated, 0.197 ns
extracted). A cell that came out slower than planned then raised the latest
sink and blocked later rounds, so the choice of cell now counts its load, and
the ceiling follows the latest sink.

.. code-block:: text

   [INFO FLW-0921] clock sinks 5977, arrival 1.380 to 1.764 ns, spread 0.384 ns
   [INFO FLW-0922] 25 delay cells added
   [INFO FLW-0921] clock sinks 5977, arrival 1.560 to 1.758 ns, spread 0.198 ns
   [INFO FLW-0922] 10 delay cells added
   [INFO FLW-0921] clock sinks 5977, arrival 1.605 to 1.758 ns, spread 0.153 ns

   clock report: 6_final, corner slow, extracted
   group     sinks  earliest    latest insertion    spread   derated
   free       4625     1.549     1.618     1.699     0.069     0.227
   gated      1336     1.536     1.707     1.792     0.171     0.333
   sram         16     1.599     1.652     1.734     0.053     0.216
   all        5977     1.536     1.707     1.792     0.171     0.333

Spread is taken between the mean arrivals of the earliest and latest sinks,
since the derate on unshared paths has a budget of its own. The ``derated``
column gives the late latest against the early earliest for comparison.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Insertion, slow (ns)
     - Spread slow / typ / fast (ns)
     - Sign-off setup / hold (ns)
   * - Stock tree trial
     - stock clusters
     - 1.79
     - 0.34 / not run / not run
     - +0.17 flow / -0.071
   * - 1
     - 8 sinks, 100 um
     - 2.24
     - 0.38 / not run / not run
     - +0.317 / +0.025
   * - 2
     - 200 um, balanced on the platform estimate
     - 1.75
     - 0.29 / 0.18 / 0.12
     - +0.238 / +0.049
   * - 3
     - balanced on Metal4 values
     - 1.82
     - 0.20 / 0.13 / 0.09
     - +0.234 / -0.038
   * - 4
     - load-aware cells, hold margin 0.12 ns
     - 1.79
     - 0.17 / 0.12 / 0.10
     - +0.218 / +0.009

Hold and electrical limits
--------------------------

The trial's hold misses into the SRAMs' ``B_DIN`` are repaired at both
corners with ``sg13g2_dlygate4sd3_1`` cells (668 after the tree and 169 at
global route in run 4). Run 3 still missed hold into ``A_ADDR[3]`` of bank 3
by 0.038 ns at the fast corner and 0.029 ns at the typical one: the flow had
0.030 ns after global route and lost the rest to routing. The repair margin
went from 0.05 to 0.12 ns, and run 4 passes at every corner, with the least
slack (+0.009 ns at the fast corner, on ``B_DIN[30]`` of bank 1) still thin.
A repair margin of 35% on capacitance kept every routed load inside the
Liberty limits, the SRAM outputs included.

Stages of run 4
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other
   * - Floorplan and placement
     - 4 min
     - +0.036
     - not timed
     - 52.29% utilization
   * - Tree and repair
     - 6 min
     - +0.036
     - +0.118
     - 668 hold cells, 55.0%
   * - Global route
     - 3 min
     - +0.072
     - +0.112
     - no overflow, 169 hold cells, 42 diodes
   * - Detailed route
     - 16 min
     - not timed
     - not timed
     - no violations after two antenna rounds
   * - Final, flow extraction
     - 3 min
     - +0.267
     - +0.017
     - 55.46% utilization
   * - Sign-off
     - 2 h, drc 111 min
     - +0.218
     - +0.009
     - 28 checks pass, record missing

.. code-block:: text

   Metal2          133451         60566           45.38%             0 /  0 /  0
   Metal3          286807        100380           35.00%             0 /  0 /  0
   Metal4          320486         57301           17.88%             0 /  0 /  0
   Metal5          487969         36837            7.55%             0 /  0 /  0
   Total          1228713        255084           20.76%             0 /  0 /  0
   Took 711 seconds: detailed_route ...
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

Sign-off was run whole on run 4 (``signoff run signoff/bpa_partition.toml``).
Every check passed except ``record``, because ``runs/signoff.csv`` has no row
for the partition yet. The DRC took 111 minutes, most of it in the latch-up
deck, and density was not checked.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 179 s
   PASS  slack        63 of 63 items passed, 181 s
   PASS  clocks       15 of 15 items passed, 269 s
   PASS  routing      6 of 6 items passed, 283 s
   PASS  drc          3 of 3 items passed, 6675 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.21765 hold_slack_ns=0.009344 ...
   SIGNOFF FAIL bpa_partition (not signed off): 28 passed; failed: record

Not checked here
----------------

The Liberty views rest on the flow's single extraction, read at each corner,
not on sign-off's per-corner RC. Flat timing with the top, and the top's view
of the partition's clock latency, are left to the top's flow.
