Integration notes
=================

``baeza_bpa`` is delivered as a hard macro with its GDS, LEF, Liberty for the
slow, typical and fast corners, netlist, SPEF and SDC. This chapter lists what
the SoC must provide around it.

Hand-off views
--------------

``make handoff`` collects the views of both levels under ``build/handoff/``,
one folder a level, from the flow's results and sign-off's folders of the
same run. It first runs every flow stage whose inputs changed, and then a
level's ``signoff run`` again unless that level's ``report.json`` lists the
present GDS with the same SHA-256 (``scripts/signoff_current.py``), so the
netlists, SPEF and SDC always come from a sign-off of the GDS beside them.
``MANIFEST.txt`` lists each file with its source and SHA-256, and gives each
level's sign-off verdict. The target fails, and writes nothing, when any
input is missing.

The views come from run 12 of ``make signoff`` (commit 1699c5e). Its
partition is run 11's, with the figures of runs 9 to 11, and its top was laid
out again with the south margin's TopMetal2 straps 6 um apart
(``runs/signoff_make.rst``, ``runs/tm2_wide_space.rst``). The
figures below name the run they come from.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Source
   * - GDS
     - ``LEVEL.gds``, the top with its four partitions merged
     - the flow's ``6_final.gds``
   * - LEF abstract
     - ``LEVEL.lef``
     - the flow, from the routed database
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the flow, one OpenROAD session a corner
   * - Netlist
     - ``LEVEL.v``, and ``LEVEL.pg.v`` with supply pins
     - sign-off's export of the routed database
   * - SPEF
     - ``LEVEL_CORNER.spef`` at each of the three extraction corners
     - sign-off's extraction
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - sign-off's effective constraints at the slow corner

The top's Liberty views time the paths through a partition with the
partition's own Liberty view, so their figures are estimates. The top's
netlists and SPEF hold the partitions as ``bpa_partition`` instances, whose
netlists and SPEF are handed off beside them.

The partition's abstract (``bpa_partition.lef``) is written from its routed
database with ``write_abstract_lef -bloat_occupied_layers``, so every routing
layer that the partition uses (Metal1 to Metal5 and TopMetal1) is blocked over
its whole area, and the top reaches it only at its pins and its TopMetal1
supply pins. Each input pin then gets ``ANTENNAMODEL OXIDE1`` and an
``ANTENNAGATEAREA`` on Metal2, the sum of the kit's gate areas of the inputs
on the pin's net inside the partition, so that the top's router, its antenna
repair and sign-off's antenna check count the gates behind the pin; the metal
inside the partition at a pin is not stated. Its Liberty views are written by ``write_timing_model`` from the
routed database and the flow's SPEF, one OpenROAD session a corner, with the
clock propagated and without a driving cell on the clock port. The test
controls are left free in them, so one view serves the top in every mode.

Sign-off refers each port budget to the register whose clock arrival lies
nearest the mean arrival (``-reference_pin``), and picks that register at
each corner afresh. The SDC files are taken at the slow corner, and their
first line says so.

Pins
----

Every signal pin lies on the die's edge, as the SoC's neighbours need it.
Positions are pin centres from the southwest corner of the 4,573.92 by 3,046.68 um
die, read from the routed top of run 12 of ``make signoff`` (commit 1699c5e),
the same as in runs 7, 9 and 11.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Pitch
     - Position
   * - ``clk``, ``rst_n``
     - south, southwest corner
     - Metal2
     - 14.4 um
     - x 30.24 and 44.64 um
   * - ``s_axis_*`` (68 pins)
     - west
     - Metal3
     - 3.36 um
     - y 1,415.40 to 1,640.52 um
   * - ``m_axis_*`` (35 pins)
     - east
     - Metal3
     - 3.36 um
     - y 1,470.84 to 1,585.08 um
   * - ``reg_*`` (78 pins)
     - south, east corner
     - Metal2
     - 9.6 um
     - x 3,765.12 to 4,504.32 um
   * - test pins (25 pins)
     - south, in the channel between the southern partitions
     - Metal2
     - 0.96 um
     - x 2,275.20 to 2,298.24 um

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
measures it in ``func`` mode in run 12 of ``make signoff`` (commit 1699c5e),
is given below.
Sign-off counts the budgets from the register whose arrival lies nearest that
mean.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``reg_clk``
   * - slow, 1.08 V, 125 C
     - 2.883 ns
     - 3.051 ns
   * - typical, 1.20 V, 25 C
     - 1.844 ns
     - 1.924 ns
   * - fast, 1.32 V, -40 C
     - 1.274 ns
     - 1.321 ns

Antennas
--------

The top's abstract (``baeza_bpa.lef``) states no antenna areas, so the SoC's
router cannot see the gates behind the macro's pins. Each gate that an input port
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

.. list-table::
   :header-rows: 1

   * - Edge
     - VDD tap centres (x, y)
     - VSS tap centres (x, y)
   * - north
     - (762.32, 3,031.68), (2,286.96, 3,031.68), (3,811.60, 3,031.68)
     - (862.32, 3,031.68), (2,386.96, 3,031.68), (3,911.60, 3,031.68)
   * - south
     - (1,524.64, 15.00), (3,049.28, 15.00)
     - (1,624.64, 15.00), (3,149.28, 15.00)

Test
----

Scan uses ten chains (``scan_in[9:0]`` to ``scan_out[9:0]``), shifted at 20
MHz in ``shift`` mode. Chains 0 to 7 pass through the partitions, two through
each in the order of their ``u_part`` index, and chains 8 and 9 cover the top's
own flops, with a lockup latch wherever chain 9 passes between ``clk`` and
``reg_clk``. The flow writes the order of every chain to ``scan_chains.txt``
beside the top's results. Each chain ends in an AND gate with ``scan_en``, so
``scan_out`` is low in functional mode.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Clock
     - Path
   * - 0
     - 2,981
     - ``clk``
     - ``u_part0``, its chain 0
   * - 1
     - 2,980
     - ``clk``
     - ``u_part0``, its chain 1
   * - 2
     - 2,981
     - ``clk``
     - ``u_part1``, its chain 0
   * - 3
     - 2,980
     - ``clk``
     - ``u_part1``, its chain 1
   * - 4
     - 2,981
     - ``clk``
     - ``u_part2``, its chain 0
   * - 5
     - 2,980
     - ``clk``
     - ``u_part2``, its chain 1
   * - 6
     - 2,981
     - ``clk``
     - ``u_part3``, its chain 0
   * - 7
     - 2,980
     - ``clk``
     - ``u_part3``, its chain 1
   * - 8
     - 1,315
     - ``clk``
     - the top's own flops
   * - 9
     - 1,315
     - ``clk`` and ``reg_clk``, two lockup latches
     - the top's own flops, ending on the core reset synchronizer's second stage

The lengths are those of the final netlists of run 12 (the same as in runs 7, 9 and 11), as ``make check-scan``
read them. A pattern therefore
takes 2,981 shift cycles, the length of the longest chain.

The tester runs scan as follows.

#. Assert ``rst_n`` and ``reg_rst_n``, and set ``test_mode`` and ``scan_en``
   high with ``bist_mode`` low.
#. Release both resets. With ``test_mode`` high the reset synchronizers are
   bypassed, and ``rst_n`` and ``reg_rst_n`` reach every flop directly.
#. Clock ``clk`` and ``reg_clk`` together at 20 MHz, driving ``scan_in`` and
   sampling ``scan_out`` within 40% of the period from each edge.
#. For a capture cycle, drop ``scan_en`` for one clock. Capture is not one of
   the timed modes. Its paths are the functional ones at the shift clock's
   period, with the resets taken directly.
#. Return to ``func`` by asserting ``rst_n`` and ``reg_rst_n`` and setting
   ``test_mode`` and ``scan_en`` low while ``rst_n`` is asserted.

In ``shift`` mode the tester drives both resets in step with the shift
clocks, with the same 40% budget as the scan inputs: ``rst_n`` against
``clk`` and ``reg_rst_n`` against ``reg_clk``. Recovery and removal are
checked against that budget, so a reset may change in any shift cycle.

Memory BIST runs March C- on all 20 SRAMs at once, on ``clk``: the four
range-profile and output macros of the top, and the four banks of each
partition through both of their ports.

#. Assert ``rst_n``, and set ``bist_mode`` high with ``test_mode`` and
   ``scan_en`` low.
#. Release ``rst_n`` and run ``clk`` at up to 118 MHz. ``reg_clk`` and
   ``reg_rst_n`` are not used.
#. ``bist_done`` is high from the 10,250th rising ``clk`` edge after the
   ``rst_n`` release, and is first sampled high at the 10,251st. ``bist_fail``
   is high with it if any read of any macro differed, and both hold until the
   next reset.
#. Return to ``func`` by asserting ``rst_n`` and setting ``bist_mode`` low.

``make check-scan`` shifts every chain of both final netlists at the shift
period, and ``make check-bist`` runs the memory BIST on both final netlists,
once with the kit's SRAM models and once with a copy of one SRAM model in
which one bit of one word is stuck at one, where ``bist_fail`` must rise.
:doc:`interface` gives what each reset alone clears, in every mode.
