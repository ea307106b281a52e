Power integrity, run 4
======================

Figures of run 4 of ``make signoff`` (commit 76de313). Power is taken over
the peak window of the ``test=workload`` run, 86,311 to 87,380 ns, in which
partition 0 retires a column while every lane scatters and the next chirp
loads. Current density is judged at 1.25 times that power against 60% of the
technology LEF's DC limit.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - VDD drop
     - VSS drop
     - Share of the 2% limit
   * - ``bpa_partition``, supply on its TopMetal1 pins
     - 84.1 mW
     - 0.0273%
     - 0.0293%
     - 0.6%
   * - ``baeza_bpa``, partitions joined at one node, five taps a rail
     - 382.4 mW
     - 0.817%
     - 0.517%
     - 1.0%
   * - flat, merged grids, five taps a rail (``check-flat-ir``)
     - 382.4 mW in all (46.0 mW of the top)
     - 1.311%
     - 1.071%
     - 1.6%

Worst current density of each layer in the flat solve (DC limit of the
technology LEF in brackets):

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - Metal1 (1 mA/um)
     - 52.1% at (831.00, 2987.07), ``u_part0``
     - 57.5% at (3047.40, 57.56), ``u_part3``
   * - Metal5 (2 mA/um)
     - 23.2%
     - 15.8%
   * - TopMetal1 (15 mA/um)
     - 14.0%
     - 12.0%
   * - TopMetal2 (16 mA/um)
     - 23.3% at the south VDD tap (3049.28, 66.89)
     - 23.9%
   * - Via1 to Via4 (0.4 mA a cut)
     - 4.9%
     - 6.0%
   * - TopVia1 (1.4 mA a cut)
     - 7.0%
     - in report.txt, not copied here
   * - TopVia2 (10 mA a cut)
     - 10.3%
     - in report.txt, not copied here

The own check of each level on sign-off's currents (``check-current-density``)
read 14.6% on Metal1 and 4.3% on Via1 in the partition, and 31.6% on Metal1
and 29.7% on TopVia2 in the top. The worst Metal1 segment of the flat solve,
57.5% under the south VSS tap stub of ``u_part3``, is the closest to the
limit. ``runs/flat_ir_drop.png`` (``scripts/ir_map.py``) shows the flat drop,
VDD left and VSS right, dark blue at none and red at 1.6%.
