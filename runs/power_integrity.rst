Power integrity, run 9
======================

Figures of run 9 of ``make signoff`` (commit 4030718, the closing clean
run). Every per-layer current density figure below equals run 7's (commit
3ab44cd) to the printed digit; the top's power and drops moved in the last
digit with run 9's long-net diodes. Power is taken over the peak window of the ``test=workload`` run,
86,311 to 87,380 ns (``[power]`` ``from_ns`` and ``to_ns`` in each level's
configuration, which the bench's ``peak_start_ns`` and ``peak_end_ns``
figures confirm), in which partition 0 retires a column while every lane
scatters and the next chirp loads. Sign-off's ``ir`` check solves each
level at that power, with the supply at the five taps of each rail at the
top and at the TopMetal1 pins of the partition. Current density is judged
at 1.25 times that power against 60% of the technology LEF's DC limit.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - VDD drop
     - VSS drop
     - Share of the 2% limit
   * - ``bpa_partition``, supply on its TopMetal1 pins
     - 84.12 mW
     - 0.0274%
     - 0.0293%
     - 0.6%
   * - ``baeza_bpa``, partitions joined at one node, five taps a rail
     - 380.6 mW
     - 0.801%
     - 0.496%
     - 1.0%
   * - flat, merged grids, five taps a rail (``check-flat-ir``)
     - 380.60 mW in all (44.12 mW of the top)
     - 1.295%
     - 1.032%
     - 1.6% (the flow's own limit within the 2%)

.. code-block:: text

   drop/VDD pass 0.80142 % (at most 1), 9.62 mV at hold9738 (325.156, 1405.84)
   drop/VSS pass 0.49592 % (at most 1), 5.95 mV at clkbuf_leaf_35_clk_own_2_0_0_X_regs (349.2, 1424.67)
   workload power: top 44.12 mW, partition 84.12 mW a copy, 380.60 mW in all
   VDD worst drop 15.54 mV, 1.295% of 1.2 V, at (155.28, 1421.28) on Metal1 in top, clkbuf_3_0__f_clk_own_2_0_0_X_regs
   VSS worst drop 12.39 mV, 1.032% of 1.2 V, at (2100.72, 1364.58) on Metal1 in top, clkbuf_leaf_62_clk_own_2_3_0_X

Worst current density of each layer in the flat solve, against the DC
limit of the technology LEF (given in brackets, as the check prints it:
``Metal1 1, Via1 0.4, Metal2 2, Via2 0.4, Metal3 2, Via3 0.4, Metal4 2,
Via4 0.4, Metal5 2, TopVia1 1.4, TopMetal1 15, TopVia2 10, TopMetal2 16``,
mA/um for wires and mA a cut for vias):

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - Metal1 (1 mA/um)
     - 51.9% at (831.00, 2987.07), ``u_part0``
     - 57.3% at (3047.40, 57.56), ``u_part3``
   * - Metal5 (2 mA/um)
     - 23.1% at (2344.76, 2987.97), ``u_part1``
     - 15.8% at (3878.55, 2944.18), ``u_part1``
   * - TopMetal1 (15 mA/um)
     - 14.0% at (1511.40, 105.24), ``u_part2``
     - 11.9% at (3123.00, 64.45), ``u_part3``
   * - TopMetal2 (16 mA/um)
     - 23.2% at the south VDD tap (3049.28, 66.89)
     - 23.8% at (3161.34, 63.78), the south VSS tap
   * - Via1 to Via4 (0.4 mA a cut)
     - 4.9% at (2281.46, 37.80), top
     - 5.9% at (2288.00, 3020.22), top
   * - TopVia1 (1.4 mA a cut)
     - 7.0% at (2281.46, 37.80), top
     - 4.7% at (1637.40, 61.40), ``u_part2``
   * - TopVia2 (10 mA a cut)
     - 10.2% at (2281.46, 28.68), top
     - 7.3% at (3123.00, 63.78), top

The flat check prints no strap line for Metal2 to Metal4. The level checks
read them: Metal2 1.6%, Metal3 0.3% and Metal4 0.7% in the partition, and
Metal4 3.0% and Metal5 3.4% in the top. The own check of each level on
sign-off's currents (``check-current-density``) read 14.7% on Metal1 and
4.3% on Via1 in the partition, and 29.7% on Metal1 and 29.5% on TopVia2 in
the top. The worst segment of the flat solve, 57.3% of the limit on a
Metal1 rail of ``u_part3`` under the south VSS tap, is the closest to the
60% bar, with 2.7 points to spare; run 4 read 57.5% there.

``runs/flat_ir_drop.png`` (``scripts/ir_map.py --flat-ir
build/physchecks/flat_ir``) shows the flat drop of run 9, VDD left and VSS
right, dark blue at none and red at 1.6%.
