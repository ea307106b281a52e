Top routing
===========

The top was taken from synthesis to GDS by ``make route-top``, which also
writes the chain listing ``scan_chains.txt``, the clock report ``6_clock.rpt``
and the LEF and Liberty views. The partition's routed views did not exist yet,
so every run here used its placement-stage views with two changes. The clock
pin's load was set to 30 fF in place of the 13 pF of the unbuffered clock net,
and the clock-tree arcs were set to 1.29 to 1.79 ns, the partition's first tree
trial, with the interface arcs shifted by the middle of that range. All figures
below rest on that abstract and are estimates. The last run took 26 minutes on
six threads from the clock tree to the views, of which detailed routing took
nine.

.. code-block:: text

   clock clk insertion 3.537 ns at u_part3/clk
   clock clk skew 0.903 ns (common path pessimism 0.107 ns removed)
   clock clk partition pins 1.737 to 1.747 ns, spread 0.010 ns, partition tree 1.290 to 1.790 ns
   clock clk own sinks 2.793 to 3.218 ns, mean 3.140 ns
   clock reg_clk skew 0.614 ns (common path pessimism 0.000 ns removed)
   trunk 64 nets, 15448 um at twice the minimum width or more, 249 um narrower in pieces of at most 3.56 um
   Total          2827686        346137           12.24%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

Clock structure
---------------

The trunk runs from the ``clk`` pin in the southwest corner north in the west
margin and east along the spine's centre line, with ``sg13g2_buf_16`` every
800 um. At the centre, one buffer starts the H to the four partition clock
pins and another starts the spine's own H, which reaches eight taps, one for
each eighth of the die's width, through the same wire length and buffer count.
The tree builder makes a tree of clusters of at most eight under each tap and
under ``reg_clk``. After the tree, every column, every SRAM clock gate and the
partitions' registers are delayed with ``sg13g2_buf_4`` chains up to the latest
of them, where the partitions' registers count as their pin's arrival plus the
middle of the view's clock-tree arcs.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion (ns)
     - Own sinks (ns)
     - Partition pins (ns)
     - Skew (ns)
     - Setup slow (ns)
     - Hold slow / fast (ns)
   * - One tree under a single root at the centre
     - 6.7 estimated
     - 3.6 to 6.7 estimated
     - not routed
     - not routed
     - not routed
     - not routed
   * - Eight columns, 400 um trunk step, logic in the margins
     - 5.05
     - 3.56 to 5.05
     - 2.77 to 2.78
     - 1.63
     - +0.15
     - -0.39 / not read
   * - Logic kept in the spine, 800 um step, clock wire estimate fitted
     - 3.55
     - 2.80 to 3.23
     - 1.74 to 1.76
     - 0.90
     - +0.16
     - -0.35 / -0.06
   * - Extra hold uncertainty at the SRAM clock pins in the flow
     - 3.54
     - 2.79 to 3.22
     - 1.74 to 1.75
     - 0.90
     - +0.15
     - +0.07 / +0.01

The single tree was 21 to 22 buffers deep, because the tree builder buffered
every 100 um over the 2,200 um from the centre to the ends of the spine, and
its registers spread over 1.7 ns before routing. The columns fixed the depth
but not the spread of the east columns, whose registers had been placed in
the south margin next to the register pins, up to 1,100 um below the spine.
Soft placement blockages now keep logic out of the margins and channels.

The platform's clock wire estimate of 2.5 ohm/um made the trunk look 70%
slower than it extracted. A fit to the extracted layout (0.6 ohm/um, 0.16
fF/um) is used for the balance, and the column means then lay within 0.1 ns
of each other once extracted. The own sinks still came out 0.15 ns earlier
than the partitions' registers.

Nets that share a name with an instance (the trunk buffers and their output
nets) were read wrongly from the SPEF (``STA-1652 pin clk_own_0_0_1:19 not
found``), which dropped the parasitics of the whole trunk. The nets now carry
an ``_X`` suffix.

Timing and hold
---------------

Global routing had no overflow at 12% use, and the router converged to no
violations. Antenna repair at global route took the violations from 166 to 0,
with 1,036 diodes placed beforehand beside the partitions' inputs and the
gates that they drive. With one corner loaded and the extracted parasitics,
setup slack is +0.15 ns at the slow corner, and hold slack is +0.07 ns at the
slow corner and +0.01 ns at the fast one. The flow's own final report, which
loads both corners, reads -0.33 ns of hold.

Before the last run the SRAMs' data inputs missed hold by 0.35 ns at the slow
corner once extracted, although global route had read them as met. Their
required hold time is up to 1.07 ns, and the register feeding each input is
clocked by the column tree, whose arrival moved between the estimate and the
extraction. The flow now repairs them against 0.4 ns of extra hold
uncertainty at the four SRAMs' clock pins, which only the flow's constraints
carry.

Not met or not checked
----------------------

The skew of 0.90 ns misses the 0.7 ns limit. Half of it is the 0.5 ns spread
assumed inside the partition, so it must be read again on the partition's
routed views. The top's insertion to the partition pins (1.75 ns) is within
its 2.4 ns share. The ``reg_clk`` tree spreads over 0.61 ns, inside the limit
but without margin. The fast-corner hold slack of +0.01 ns leaves nothing for
sign-off's own extraction. Flat timing with the partitions' netlists, the
scan shift simulation on this netlist, the strict antenna deck, IR drop and
current density were not run here.
