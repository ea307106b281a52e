Integration notes
=================

``baeza_bpa`` is delivered as a hard macro with its GDS, LEF, Liberty for the
slow, typical and fast corners, netlist, SPEF and SDC. This chapter lists what
the SoC must provide around it.

Clocks and resets
-----------------

``clk`` enters at the southwest corner of the macro and must come from the
SoC's clock generator there. ``reg_clk`` is asynchronous to ``clk``. Both
resets are asserted asynchronously and must meet the minimum lengths of
:doc:`interface`. ``test_mode`` and ``bist_mode`` change only while ``rst_n``
is asserted.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port
registers, not from the ``clk`` pin. The neighbours' interface registers must
therefore be clocked with a latency equal to that mean arrival at each corner,
which the SoC's clock tree balances against the macro's clock pin latency.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Neighbour
   * - ``s_axis_*``
     - 3.4 ns
     - range FFT, adjacent on the west edge
   * - ``m_axis_*``
     - 4.2 ns
     - fabric, far on the east edge
   * - ``reg_*``
     - 45% of the ``reg_clk`` period
     - register master on the south edge
   * - test pins
     - 40% of the period
     - test controller on the south edge

The mean clock arrival at the port registers of the routed top, as sign-off
measures it in ``func`` mode, is given below. Sign-off counts the budgets from
the register whose arrival lies nearest that mean.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``reg_clk``
   * - slow, 1.08 V, 125 C
     - 2.932 ns
     - 3.025 ns
   * - typical, 1.20 V, 25 C
     - 1.871 ns
     - 1.915 ns
   * - fast, 1.32 V, -40 C
     - 1.291 ns
     - 1.316 ns

Antennas
--------

The abstract (``baeza_bpa.lef``) states no antenna areas, so the SoC's router
cannot see the gates behind the macro's pins. Each gate that an input port
drives therefore has an antenna diode beside it, and the SoC's wiring to an
input port needs no diode for the macro's sake. The output ports are driven
by the macro's own cells, whose diffusion the SoC's wiring meets as at any
driver.

Power
-----

The supply is taken through five taps per rail on TopMetal2 at the points that
the SoC fixes: on the north edge at 1/6, 1/2 and 5/6 of the width, and on the
south edge at 1/3 and 2/3, each a 30 um square with the VSS tap 100 um east of
its VDD tap. The macro's static drop is held to 1.6% at the peak workload's
power, leaving the SoC its own share of the 2% limit at 1.25 times that power.

Test
----

Scan uses ten chains (``scan_in[9:0]`` to ``scan_out[9:0]``), shifted at 20
MHz in ``shift`` mode. Chains 0 to 7 pass through the partitions, two through
each in the order of their ``u_part`` index, and chains 8 and 9 cover the top's
own flops, with a lockup latch wherever chain 9 passes between ``clk`` and
``reg_clk``. The flow writes the order of every chain to ``scan_chains.txt``
beside the top's results. Each chain ends in an AND gate with ``scan_en``, so
``scan_out`` is low in functional mode. Memory BIST runs in ``mbist`` mode from reset and
reports on ``bist_done`` and ``bist_fail``.
