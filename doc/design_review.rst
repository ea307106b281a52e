Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below gives the failing case, its
severity, the fix in the plan or the reason for none, and the test or run that
covers it. A cover marked *open* has not been run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Lane queues with plain round-robin grants lose the lanes' lockstep. One
       lost grant leaves a lane a slot behind, after which it collides with its
       neighbours on every slot. A cycle model gave 659 cycles a chirp at queue
       depth 8, above the 640 limit.
     - blocks sign-off
     - Each bank grants the oldest step first and round-robin only among lanes
       of one step.
     - bench run ``test=workload`` (704 cycles a chirp at three lanes, limit
       853); ``model/cycle_estimate.py`` at three geometries (716 at
       ``R0 = Y0 = 700``, P = 1)
   * - DR2
     - At P = 2 and 4, arbiters that see only queue heads can apply two
       updates to one pixel out of sample order. With a pixel at 32,700 and
       updates of +200 then -200 the order gives 32,567 or 32,700.
     - breaks function
     - The walker tags a request with the earlier request to the same pixel,
       and the bank holds a tagged request until that one has been granted.
     - bench run ``test=pitch`` (P = 2 and 4, saturating sums, bit-exact);
       RTL assertion on same-pixel grant order
   * - DR3
     - A new column and register writes took effect partway through a chirp, at
       a time set by arbitration and back-pressure, which no untimed model can
       match. A scroll had no rule while the previous one was unfinished.
     - breaks function
     - Geometry, slot state and phase are taken once per chirp. A scroll at
       chirp n retires during chirp n and the entering column joins at chirp
       n + 1, whose start waits for the last clear. One retire per chirp,
       further scrolls wait in a counter.
     - bench runs ``test=scroll`` and ``test=registers``, bit-exact
   * - DR4
     - With the output stalled, every second write of the even/odd output buffer
       meets the read on the same single-port macro.
     - breaks function
     - The write wins and the read waits behind a skid register.
     - bench run ``test=stall`` (random ``m_axis_tready``)
   * - DR5
     - ``rst_n`` did not clear the accumulator macros, so the first 64 retired
       columns after a reset carried old or unknown sums.
     - breaks function
     - All banks are cleared in 512 cycles after ``rst_n`` release, and chirps
       and scrolls wait for it.
     - bench run ``test=reset`` (a full window of retires after a reset);
       four-state reset simulation ``make check-xprop`` on the final netlists
       of both levels
   * - DR6
     - Early SRAM clocks, unshared derate and the spread inside a partition gave
       about 0.78 ns of skew against the 0.7 ns limit.
     - blocks sign-off
     - No early SRAM clocks. Skew budget of 0.1 ns between partition pins,
       0.25 ns inside a partition and 0.35 ns of derate. SRAM input hold is met
       with delay cells.
     - flat clock script ``make check-clock-tree`` on the routed top (skew
       0.618 ns over every sink); hold repair at both corners
   * - DR7
     - The 103 register and test nets cannot all pass the 30 um channel between
       the southern partitions (about 74 usable tracks).
     - blocks routing
     - Only the 25 test nets use the channel. The 78 register nets run along
       the south and east margins.
     - the top's global route, with no overflow and the channel's Metal2
       and Metal4 kept at 15%
   * - DR8
     - An insertion split of 2.5 + 2.5 ns becomes 5.25 ns with the 5% late
       derate, above 5.1 ns.
     - costs margin
     - 2.4 ns in the top and 2.4 ns in a partition, both derated.
     - flat clock script (3.31 ns insertion, 1.69 ns of it to the partition
       pins and at most 1.62 ns inside)
   * - DR9
     - There are 72 SRAM clock pins, not 20. Left off the tree, March C- cannot
       run, and left out of the checks, 52 pins escape the clock limits.
     - breaks function
     - Each port's ``BIST_CLK`` shares the gated clock of its ``CLK``, the
       gates open in ``mbist``, and all 72 pins are sinks.
     - bench run ``test=bist``; flat clock script (72 SRAM clock pins among
       the sinks)
   * - DR10
     - A partition of 1,980 by 990 um holds only about 4,300 flops at 52%.
     - costs margin
     - The outline is sized from the first scan netlist's area at 52%.
     - floorplan check in CI (52.14% on a 2,210 by 1,108 um outline)
   * - DR11
     - Insertion at the top's output flops was said to break the 4.2 ns output
       budget.
     - none
     - Not accepted. Port budgets count from the mean clock arrival at the
       registers, so a uniform insertion cancels.
     - sign-off port budgets and clock checks of the routed top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``m_axis_tready`` held low until the output buffer fills, the
       collector drops ``ret_ready`` while a column retires. Registered both
       ways, the partition sees it two cycles late, and three or four pixels
       arrive that the collector ignores but the partition has cleared. The
       same undefined delay existed on ``bc_valid`` and ``bc_ready``.
     - breaks function
     - A retire starts only with 64 output words reserved, and ``ret_ready``
       stays high for the whole column. ``bc_ready`` means room for two
       groups, counting every group sent four or more cycles earlier, and the
       top leaves four cycles between groups.
     - bench run ``test=scroll`` (output stalled until the buffer is full,
       then a retire waits for room), bit-exact
   * - R2
     - Port budgets had no clock reference. Measured from the ``clk`` port, the
       planned insertion leaves the output budget 0.08 ns short, and inputs
       that change 0.1 ns after a neighbour's edge miss hold.
     - blocks sign-off
     - Budgets count from the mean clock arrival at the port registers, and
       the integration notes require the neighbours' interface registers to be
       clocked at that arrival, with the figure for each corner.
     - sign-off port budgets of the routed top; mean arrivals for each corner
       in :doc:`integration`
   * - R3
     - Units took the registers at their own first group, so the partitions of
       one chirp could use two geometries, and a chirp starting between the
       writes of ``R0`` and ``Y0`` used a mixed pair.
     - breaks function
     - Writes go to a staged set, which a ``COMMIT`` write copies to the active
       set. The top takes one snapshot per chirp and holds it on ``cfg_*``
       until all four partitions have copied it with the first group.
     - bench run ``test=registers`` (writes and ``COMMIT`` in mid-chirp)
   * - R4
     - A ``reg_rst_n`` alone during a write let the ``clk`` side sample address
       and data that the reset was changing, so a wrong register could be
       written.
     - breaks function
     - Address, write enable and data are held in ``reg_clk`` registers without
       reset, loaded only while the port is idle. The minimum ``reg_rst_n``
       length, the longer of 4 ``reg_clk`` cycles and 4 ``clk`` cycles, lets
       the ``clk`` side see the request fall and drop its acknowledge before
       the port leaves reset.
     - bench run ``test=reset_sweep`` (each reset swept over a transfer, at
       the rated clocks, where the 4 ``reg_clk`` cycles are the longer; no run
       here holds ``clk`` slower than ``reg_clk``). The sweep also showed
       ``reg_ack`` rising in the first cycles of a core reset, which was
       fixed by taking ``rst_n`` into the port through its own ``reg_clk``
       synchronizer
   * - R5
     - North-south supply current passes through the partitions' TopMetal1
       straps, which neither the partition run nor the top run sees in full.
     - blocks sign-off
     - A flat static IR and current-density run on the merged grids, with all
       instance currents and the supply only at the five taps per rail, held
       to 1.6% and 60% of the DC limit.
     - ``make check-flat-ir`` (run 12 of ``runs/signoff_make.rst``: 1.267% VDD
       and 1.022% VSS; worst current 57.2% of the DC limit, on a Metal1 rail
       of ``u_part3`` under the south VSS tap. Run 3 had read one top-level
       Metal1 rail at 95.2%, which the power grid's joins of every TopMetal1
       segment to TopMetal2 removed in run 4)
