First synthesis and the choice of LANES
=======================================

The complete RTL was synthesized at both lane counts with Yosys 0.69
(``synth``, ``dfflibmap`` and ``abc`` against the IHP SG13G2 slow library,
no ABC buffering, clock gates kept as instantiated). Cell counts are logic
cells and flip-flops, without buffers and without the SRAMs. The script is
``build/integ/synth.ys`` of the run, with ``LANES`` changed in ``bpa_pkg``
for the second pair.

.. list-table::
   :header-rows: 1

   * - LANES
     - Partition cells
     - Partition flops
     - Partition area (um2)
     - Top own cells
     - Total (4 partitions and top)
   * - 4
     - 24,731
     - 6,668
     - 524,099
     - 9,566
     - 108,490
   * - 3
     - 21,503
     - 5,816
     - 454,972
     - 9,874
     - 95,886

Three lanes bring the total nearest the planned 81,000 cells, so ``LANES`` is
set to 3. The throughput limit then becomes ``8192 / (0.8 * 4 * 3) = 853``
cycles per chirp, against 716 from ``model/cycle_estimate.py --lanes 3`` at the
nominal geometry.

Both counts lie above the plan (17,000 cells a partition). At four lanes the
scatter front end (the lanes with their square-root pipelines and the walker)
holds about 15,300 of the partition's cells, from a synthesis of the back end
with the front end as a black box. Both counts stay within the specification's
ceilings of 34,000 cells for the partition and 26,000 for the top.

At three lanes the partition's standard cells, with scan flops at about 64 um2,
come to about 540,000 um2. With the four macros (602,600 um2) at 52% the core
is about 2,200,000 um2, or 2,100 by 1,050 um at 2:1.
