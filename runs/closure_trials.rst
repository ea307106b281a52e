Closure trials after run 3
==========================

Run 3 of ``make signoff`` (commit 8ed300f) left the top's mutants, the flat
IR check and the strict antenna deck open. The runs below tried each fix on
run 3's databases or on a rebuilt level before it went into the flow. Their
build folders were lost when the machine was replaced, so the figures are
those written down at the time, and no log excerpt is kept.

Top outline and TopMetal1 strap ends
------------------------------------

The top was 1.530:1. With the width set by the partitions, the channel and
the margins (4,573.92 um), the largest whole number of rows within two thirds
of the width gives 3,046.68 um, a ratio of 1.501 (``doc/implementation.rst``).
The top's floorplan check now allows the ratio to lie one row (0.002) from
3:2. Run on run 3's floorplan it failed on the ratio, as it must.

pdngen ended several TopMetal1 straps of the top short of any TopMetal2
strap of their own net, so that a Metal1 rail of the margin carried current
between straps (95.2% of the DC limit in run 3). ``strap_ends.tcl``, sourced
at the end of the grid script, extends each loose TopMetal1 end to the nearest
TopMetal2 strap of its net within one strap pitch and drops a TopVia2 there,
and removes a TopMetal1 piece that reaches no TopVia2 at all. Its first
version removed only the TopMetal1 piece and left the via stack beneath, which
the flow's final report flagged (PSM-0069, an unconnected via). It now
removes every non-Metal1 shape inside a removed piece.

A trial of the 3:2 top on run 3's partition views, with the strap ends and
the late diodes below, was routed to GDS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Trial
   * - Tree stage slack, setup and hold
     - not kept
     - +0.269 ns and +0.101 ns
   * - Global route overflow
     - 0
     - 0
   * - Global route slack, setup and hold
     - not kept
     - +0.217 ns and +0.098 ns
   * - TopMetal1 ends drawn and pieces removed
     - none
     - 6 and 8
   * - Sign-off power and IR (``--only power,ir``), at the peak window
     - 322.5 mW, 0.776% VDD (workload window)
     - 378.9 mW, 0.791% VDD, 0.495% VSS
   * - Flat IR check, merged grids
     - fail, Metal1 rail at 95.2%
     - pass, 1.271% VDD, 1.060% VSS
   * - Worst Metal1 current density, flat
     - 95.2% (top margin rail)
     - 57.0% VSS, inside ``u_part3`` under a tap stub

The flat check passed, but the worst Metal1 segment at 57.0% lies under the
VDD tap stub at the south edge of ``u_part3``, so the margin to 60% is small.

Peak power window
-----------------

The bench's ``test=workload`` run now prints the 127-cycle window in which
partition 0 retires a column while every lane scatters and the next chirp
loads. Both configurations take power over that window. On run 3's layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload window
     - Peak window
   * - Partition power
     - 71.92 mW
     - 83.95 mW
   * - Top power
     - 322.8 mW
     - 380.5 mW
   * - Top VDD drop
     - 0.776%
     - 0.985%

The sustained-rate figure still comes from the whole ``test=workload`` run
(704 cycles a chirp, 96.97%).

Partition mutants without the extra bench
-----------------------------------------

The top bench's partition runs were extended (a reset during a column of
partition 0, a BIST run reset mid-march, a change of pitch). With the
partition's ``[[extra_bench]]`` left out, ``signoff run --only
mutants,coverage`` on the partition caught 26 of 30 and 15 of 20, with 99.30%
of lines and 98.44% of branches.

Shift-mode resets
-----------------

``rst_n`` and ``reg_rst_n`` are now timed as shift-mode inputs against
``clk`` and ``reg_clk`` (20 ns maximum and 0.5 ns minimum input delay). On run
3's layout, a ``--only`` run of the shift mode gave +0.926 ns of removal and
+22.7 ns of recovery slack.

Partition hold margin
---------------------

Run 3 held +0.007 ns of hold at the partition's sign-off. A partition rebuilt
with ``HOLD_SLACK_MARGIN`` raised from 0.12 to 0.25 ns took 6,468 hold buffers
(666 before) and rose to 59.45% utilization, with +0.198 ns setup and
+0.1375 ns hold at the flow's end. The worst hold paths end on the SRAMs'
clock pins and inputs, whose arrival the flow's estimate and sign-off's
extraction place furthest apart. The margin is back at 0.12 ns, and
``post_cts.tcl`` adds 0.15 ns of hold uncertainty on the 16 SRAM clock pins
alone (``PARTITION_SRAM_HOLD_MARGIN``). That rebuild was in detailed routing
when the machine was replaced, so its first figures are those of run 4 in
:doc:`signoff_make`.

Late diodes
-----------

``late_diodes.tcl`` runs after the last repair at global route on both
levels. It places a diode beside each gate on an input port's net that has
none within 5 um, and beside each SRAM input whose net is longer than 150 um
(partition) or 40 um (top) by half perimeter. The 0.25 ns partition placed
204 port diodes and 169 SRAM-input diodes, and the trial top 2 and 324.

Proof limit of the top's mutants
--------------------------------

At patience 3 (the configuration's) and at patience 15 (a scratch
configuration, ``--only mutants``), signoff 1.6d wrote the same limits into
every proof's command: ``prlimit --cpu=20`` for the proofs, and
``prlimit --cpu=30`` for the analyses that set a mutant aside. The same seven
mutants survived undecided, in 508 s at patience 3 and 475 s at patience 15.
Counts of the limits in ``mutants/proofs/*.cmd`` of each run:

.. code-block:: text

   patience 3:   51 prlimit --cpu=20   15 prlimit --cpu=30
   patience 15:  51 prlimit --cpu=20   15 prlimit --cpu=30
   FAIL  mutants      1 of 2 items passed, 475 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

``tb/pending`` keeps the row, as a fault of the command, with each survivor's
cause.

A second run at patience 15 on signoff 1.6d gave the same counts and the same
seven survivors in 446 s. A third (495 s), a fourth (413 s,
``build/mut_p15d``), a fifth (372 s, ``build/mut_p15e``, a later session), a
sixth (323 s, ``build/mut_p15f``, commit 7023fe1) and a seventh (401 s,
``build/mut_p15g``, commit c18a44e), each on signoff 1.6d, gave the same
counts (51 at ``--cpu=20``, 15 at ``--cpu=30``) and the same seven survivors
(5, 7, 10, 18, 23, 24 and 28 of all; 93, 94, 98, 101, 103 and 109 of
control). At the configuration's patience of 3 on commit c18a44e
(``build/mut_top30``, 465 s, OPEN on the ``tool:`` row) the counts and the
survivors were the same.

Assertions in the mutants' runs
-------------------------------

The mutants' runs of ``build/mut_p15e`` build the bench with the dut taken
from ``mutants/mutated.v``, one flat module that Yosys writes from the RTL
with the mutant switches (``+signoff_mutant=N``). The RTL has 14 ``assert``
statements in 7 files; ``mutated.v`` has none, nor have ``nets.v`` and the
bench's ``models.sv`` (``grep -c assert``: 0, 0, 0). The RTL's own files are
compiled beside it only under a renamed top that the bench does not
instantiate. So an assertion added to the RTL, such as the immediate clear
of ``square_valid`` (survivor 5) or ``bist_fail`` (survivor 23) by ``rst_n``,
is not in the design that a mutant changes and cannot fail a mutant's run,
as ``signoff help function`` describes the mutants (the RTL as Yosys reads
it, without delays or assertions). No such assertion was added.

Antenna ratio margin
--------------------

Both flows had wrapped ``repair_antennas`` with ``-ratio_margin 15``, to repair
to 85% of each ratio. Run 5's partition, the first with the wrapper in its own
flow, found the same antenna violations at global route as run 4's without it
(56, 31, 4, 1, then 0) and inserted the same 40 and 1 diodes. A direct trial
on run 5's ``4_cts.odb`` of the partition, routed globally with the flow's
layer adjustments at two threads, gave:

.. code-block:: text

   margin 0
   [INFO GRT-0012] Found 57 antenna violations.
   [INFO GRT-0302] Inserted 27 jumpers for 23 nets.
   [INFO GRT-0012] Found 34 antenna violations.
   [INFO GRT-0015] Inserted 45 diodes.
   margin 15
   [INFO GRT-0012] Found 57 antenna violations.
   [INFO GRT-0302] Inserted 27 jumpers for 23 nets.
   [INFO GRT-0012] Found 34 antenna violations.
   [INFO GRT-0015] Inserted 45 diodes.

The margin changes neither the nets found nor the diodes placed, so the
wrapper was taken out of both flows. The top's improvement from run 3 to
run 4 came from the late diodes alone. The partition gate that the strict
deck reads at 201.9 needs a diode that the router's checker does not ask for.

ECO without the register move
-----------------------------

Run 5's ECO moved four registers and routed every net anew, which cost more
than it gained (:doc:`signoff_make`). A second form of ``flow/baeza_bpa/eco.tcl``
moved nothing: a design repair with 20% margins, the delay cells ahead of the
read data registers and a hold repair, with every unchanged cell locked while
the legalizer placed the new ones, and new wires only for the nets at new,
resized or moved cells. It ran in a scratch build on run 5's
``5_route_noeco.odb`` at four threads:

.. code-block:: text

   [INFO RSZ-0034] Found 37 slew violations.
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0038] Inserted 89 buffers in 61 nets.
   [INFO FLW-0961] 32 delay cells ahead of the read data registers
   [INFO RSZ-0032] Inserted 55 hold buffers.
   [INFO FLW-0963] 148 nets at new, resized or moved cells routed anew
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(108.8, 1351.195) end=(108.96, 1351.98), layer Metal2 on net net10226
   ... 14 nets, at SRAM pins (x 108 to 400 um) and the south partitions' north pins (y 1149.96 um)

The router stops when it reads back some of its own wires at off-grid pins.
Each of the 14 nets had a path that starts with an extended point at such a
pin, so the second attempt also took the wires off every net with such a
point:

.. code-block:: text

   [INFO FLW-0965] 1515 nets with extended points at pins
   [INFO FLW-0963] 1606 nets routed anew, 10 of them clock nets
   [INFO DRT-0199]   Number of violations = 164812.
   Min Area             0  48538   4633    628      2      0      (Metal1 to TopMetal1)
   Metal Spacing       87   6824    758    348     11      7
   [INFO DRT-0199]   Number of violations = 158652.
   [INFO DRT-0199]   Number of violations = 157987.

Most markers are minimum-area ones on Metal2, which points to the kept wires
being read back without their patches; that was not traced further. Three
iterations took the count down by 4% only, so the run was stopped. Both
attempts show that this router version cannot patch a routed top in place.
The ECO stage stays off (``TOP_ECO = 0``), and its repairs moved into the flow
ahead of detailed routing: the read data delay cells into the tree step
(``clock_balance.tcl``) and the design repair after the late diodes into
``flow/common/late_diodes.tcl`` (``LATE_REPAIR_DESIGN``).

Diodes beside gates on long partition nets
------------------------------------------

The strict deck's last gate over its ratio in runs 4 and 5 was the scan input
of ``g_bank[3].u_accumulator/result_zero`` in the partition, at 201.9 against
200 on net ``return_data[96]`` (696 um by half perimeter), which the router's
checker read at 199.48 and so never repaired. ``late_diodes.tcl`` now puts a
diode beside every standard-cell input on a net over ``LATE_DIODE_LONG_NET``
um; the partition sets 600. A scratch build took run 5's partition
``4_cts.odb`` through global route, detailed route and GDS at three threads
with it:

.. code-block:: text

   [INFO FLW-0970] late antenna diodes beside 163 gates behind input ports
   [INFO FLW-0971] late antenna diodes beside 167 SRAM inputs on nets over 150 um
   [INFO FLW-0972] late antenna diodes beside 548 gates on 230 nets over 600 um
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 0.35            (6_finish.rpt; run 5: 0.36)

and the strict deck on that partition GDS alone
(``scripts/check_antenna_strict.py --top bpa_partition``):

.. code-block:: text

   CHECK antenna_strict PASS: no marker

The trial ran at three threads, so its layout is not the one that the flow's
eight threads give; the closing run shows the flow's own.

Outer clock chains and the late design repair at global route
-------------------------------------------------------------

The top's own clock sinks outside the spine now get chains and taps of their
own (``clock_trunk.tcl``). A scratch build from run 5's ``3_place.odb`` at
eight threads, with run 5's partition views, grouped the four registers as
run 4 had placed them:

.. code-block:: text

   [INFO FLW-0924] own sinks outside the spine: 1 at (4524.2, 349.6) um on a chain of 3435 um
   [INFO FLW-0924] own sinks outside the spine: 1 at (4265.3, 35.9) um on a chain of 3451 um
   [INFO FLW-0924] own sinks outside the spine: 2 at (1598.4, 35.9) um on a chain of 2161 um
   [INFO FLW-0941] clock target 3.254 ns, partition registers 3.254 ns
   [INFO FLW-0943] clk_outer_1_5/A: 1 sinks at 3.230 ns
   [INFO FLW-0943] clk_outer_2_4/A: 1 sinks at 3.277 ns
   [INFO FLW-0943] clk_outer_3_2/A: 2 sinks at 3.280 ns
   [INFO FLW-0947] 32 delay cells ahead of the read data registers

so the four registers sit within 26 ps of the tree's target, where run 4 read
them at 3.814 ns, 0.356 ns after the latest partition register, at the slow
corner (flat, extracted). Four global
routes of that build decided two fixes:

- With the chains at the trunk's double width and spacing, the incremental
  global route after the flow's design repair stopped with
  ``[ERROR GRT-0232] Routing congestion too high`` at the central channel's
  south end (x 2275 to 2347 um, y 160 to 280 um), where two of the chains
  pass the register port's pins (capacity 19, usage 20). The chains now keep
  the default rule; the next global route passed that point with no net
  losing its rule (no GRT-0273, where the first had 16).
- The design repair after the late diodes stopped with
  ``[ERROR EST-0104] inconsistent parasitics state``, both when it estimated
  parasitics inside the diodes' incremental session and when it did so after
  that session had ended. It now runs ahead of the diodes, on the parasitics
  that global route has just estimated, and legalizes in an incremental
  session of its own, as the flow's own repair does. The fourth global route
  passed:

  .. code-block:: text

     [INFO RSZ-0034] Found 1 slew violations.
     [INFO RSZ-0035] Found 1 fanout violations.
     [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
     [INFO FLW-0973] design repair ahead of the late diodes, margins 20%
     [INFO FLW-0971] late antenna diodes beside 336 SRAM inputs on nets over 40 um

  At global route's estimate the repair finds almost nothing, so whether it
  clears the misses that run 4's extraction showed is for sign-off to tell.

Sign-off of the scratch top
---------------------------

The scratch build above went on to GDS with the flow of commit 7f2a863 (the
outer chains, the read data delay cells, the late design repair) and run 5's
partition views, which lack the long-net diodes. Detailed route ended with no
violation. ``signoff run --only routing,antenna,slack,clocks,electrical`` on
it, with the pending rows of commit b251d05, read:

.. code-block:: text

   routing     pass   router_violations 0
   antenna     pass
   slack       fail   pending/* nothing fails under the pending row baeza_bpa:slack: remove the row
                      setup +0.727 ns (func, slow); hold +0.0948 ns (shift and func, fast)
   clocks      fail   pending/* nothing fails under the pending row baeza_bpa:clocks: remove the row
                      slew/func/typ_1p20V_25C 59.565 ps (at most 150), scan_lockup_9_clk/GATE_N; 0 of 2632 pins over
   electrical  open   capacitance/func/slow_1p08V_125C 2 pins over; worst hold10249/X 376.9 fF (at most 300),
                      fanout10268/X 372.9 fF (at most 300)

So the clock slew, the shift-mode hold and every SRAM input slew are met; the
two checks fail only on their stale rows. The flat checks on that sign-off's
exports and run 5's partition sign-off
(``make check-flat-timing check-clock-tree TOP_SO=... PART_SO=...``):

.. code-block:: text

   slow_1p08V_125C setup: WNS 0.174 ns, TNS 0.000 ns, 0 failing endpoints
   fast_1p32V_m40C hold: WNS 0.095 ns, TNS 0.000 ns, 0 failing endpoints
   CHECK flat_timing PASS
   clk: insertion 3.287 ns at u_part2/u_crossbar/g_lane[2].u_queue/g_entry[2].stored[38]$_DFF_P_/CLK (limit 5.1 ns)
   clk: skew 0.552 ns between u_part2/.../stored[38]$_DFF_P_/CLK and u_broadcast.position_q[6]$_DFF_P_/CLK (limit 0.7 ns)
   clk: top's own 2561 sinks at 2.918 to 3.221 ns, skew 0.468 ns
   CHECK clock_tree PASS

The two capacitance misses are both drivers of 1.5 mm nets:
``hold10249`` (``sg13g2_dlygate4sd3_1``, a hold cell of global route's repair,
1,483 um by half perimeter, two sinks) and ``fanout10268`` (``sg13g2_buf_1``,
1,680 um, 15 sinks of which 10 are antenna diodes). Global route's estimate
put both under the repair's 20% margin.

The strict antenna deck on this scratch top, with run 5's partition merged,
read only the partition gate that run 6's partition no longer has:

.. code-block:: text

   201.9  at (1275.69, 754.78)  Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   201.9  at (1274.8, 753.18)  Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   CHECK antenna_strict FAIL: 2 gate shapes break the antenna rules, worst cumulative metal ratio 201.9

so the top's own wiring adds no gate over the ratio.

Long wires in the late repair
-----------------------------

The late repair now also splits every net over ``LATE_REPAIR_MAX_WIRE`` um
(1,000 in the top), whatever its estimate. The same scratch build, again from
its ``4_cts.odb`` at eight threads:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0035] Found 1 fanout violations.
   [INFO RSZ-0037] Found 679 long wires.
   [INFO RSZ-0038] Inserted 816 buffers in 680 nets.
   [INFO FLW-0973] design repair ahead of the late diodes, margins 20%
   [INFO DRT-0199]   Number of violations = 0.

and ``signoff run --only routing,antenna,slack,clocks,electrical``, still with
the pending rows of commit b251d05:

.. code-block:: text

   routing     pass   router_violations 0
   antenna     pass
   slack       fail   nothing fails under the pending row baeza_bpa:slack: remove the row
                      setup +0.715 ns (func, slow); hold +0.0923 ns (shift, fast)
   clocks      fail   nothing fails under the pending row baeza_bpa:clocks: remove the row
                      clock slew 65.9 ps
   electrical  fail   nothing fails under the pending row baeza_bpa:electrical: remove the row

Every slew and capacitance limit is met, and the three checks fail only on
their stale rows, so the electrical row comes out of ``tb/pending`` too. The
800 buffers cost 13 ps of setup and 2.5 ps of hold against the build before.
The flat checks on that sign-off's exports, with run 5's partition sign-off:

.. code-block:: text

   slow_1p08V_125C setup: WNS 0.174 ns, TNS 0.000 ns, 0 failing endpoints
   fast_1p32V_m40C hold: WNS 0.099 ns, TNS 0.000 ns, 0 failing endpoints
   clk: insertion 3.297 ns at u_part2/u_crossbar/g_lane[2].u_queue/g_entry[2].stored[38]$_DFF_P_/CLK (limit 5.1 ns)
   clk: skew 0.557 ns between u_part2/.../stored[38]$_DFF_P_/CLK and u_rotator.low_i[15]$_DFF_P_/CLK (limit 0.7 ns)
   CHECK flat_timing PASS
   CHECK clock_tree PASS

DRC and the other checks of sign-off were not run on this build.


Two more runs on the scratch tops gave no result on the design:

- ``signoff run --only drc`` on the first scratch top stopped when klayout was
  killed at 15.6 GB (``klayout exited with -9 ... Executing rule GFil.d``),
  while three other runs shared the machine.
- ``signoff run --only placement,macros,grid,power,ir,lvs,corners,parasitics,sdc,constrained,exceptions``
  on the second passed ten checks and stopped in LVS with
  ``inside/bpa_partition nothing shows that this macro is clean``, since the
  scratch build held no sign-off of its partition. Its power and IR figures
  were taken without the bench check, which names the peak window, and are
  not compared with the runs'.

DRC and LVS of the new flow's top are therefore for the closing run.

Kit's extra DRC rules on the second scratch top
-----------------------------------------------

A run of ``signoff run --only drc -j 4`` with ``extra_rules = true`` (a copy
of the configuration in the scratch clone, not committed) on the second
scratch top's GDS started beside the closing runs of ``make signoff``. A
watchdog stopped it after 29 minutes, with the machine's available memory at
6 GB, so that the closing runs kept theirs:

.. code-block:: text

   MemAvailable 6G, killing xdrc
   rc=143

It gave no marker count, and the ``drc-extra-rules`` row stands as it was.

Partition gate areas for the router's antenna checker
-----------------------------------------------------

Run 7's strict antenna deck read two gates over 200 at the top (see
``signoff_make.rst``): one behind a partition pin, which the router's
checker cannot see since the partition's LEF states no gate area, and one on
a long top net without a diode. A scratch build on run 8's clone (the same
layout as run 7) restarted the top at global route with two changes, neither
committed:

- before global route, each of the partition's 219 input pins that drives a
  gate got that gate area (the sum of the kit's ``ANTENNAGATEAREA`` of the
  standard-cell inputs on the pin's net, read from the routed partition) in
  the database's copy of the partition, so that ``repair_antennas`` and the
  router's checker count the partition's gates;
- the top's flow set ``LATE_DIODE_LONG_NET = 600``.

.. code-block:: text

   [INFO FLW-0949] gate areas on 219 partition inputs
   [INFO FLW-0972] late antenna diodes beside 1623 gates on 1420 nets over 600 um
   [INFO GRT-0012] Found 48 antenna violations.
   [INFO GRT-0015] Inserted 48 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Detailed route ended with no violation and no antenna error of the
router's checker, and the flow's estimate of setup slack fell from 0.94 to
0.87 ns. The strict deck on this GDS was stopped with the session that
started it, 47 minutes in, at the TopVia1 ratio (its log's last line), and
no sign-off was run on it, so the trial gives no figure of the deck. The
committed way to do this is to write the gate areas into the partition's
LEF when its abstract is written, so that sign-off's antenna check sees the
partition's inputs as well.

The abstract step now does that (commit 4030718): after
``write_abstract_lef`` it sums, for each input pin, the ``ANTENNAGATEAREA``
of the kit's standard-cell and SRAM LEFs over the input pins on the pin's
net, and writes ``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA`` into the
pin; the step stops if no input reaches a gate or if the number of pins
written differs from the number found. On run 7's routed partition, in a
scratch folder, it gave the same 219 pins and the same areas as the trial
(``bc_sample[17]``: 0.1092 um2), and OpenROAD read the LEF back with an
antenna model on the pin:

.. code-block:: text

   [INFO FLW-0960] gate areas written on 219 partition inputs

     PIN bc_sample[17]
       DIRECTION INPUT ;
       ANTENNAMODEL OXIDE1 ;
         ANTENNAGATEAREA 0.1092 LAYER Metal2 ;

The metal inside the partition at each pin (``ANTENNAPARTIALMETALAREA``) is
not written: at ``bc_sample[17]`` it was a 10 um Metal2 piece against the
top's 128 um, and the top's repair keeps a ratio margin. The same commit sets
``LATE_DIODE_LONG_NET = 600`` in the top's flow. Run 9 of ``make signoff``
(``signoff_make.rst``) is the clean run of that commit.

Diodes beside the hold repair's delay cells
-------------------------------------------

Run 9's strict deck read 203.0 at the input of ``hold10203``, a delay cell
that global route's hold repair adds after the router's antenna model has
judged the net, on a net of about 165 um with no diode. Of the top's 554
delay cells, 132 sit on nets whose pins span over 100 um. A scratch build on
a copy of run 9's build (not committed) added a class to
``flow/common/late_diodes.tcl``: a diode beside each ``sg13g2_dlygate*`` cell
whose input net spans over ``LATE_DIODE_HOLD_NET`` um, set to 100 at the top.
Only the top's global route and the stages after it ran again (16:32 to
17:07):

.. code-block:: text

   [INFO FLW-0972] late antenna diodes beside 1623 gates on 1420 nets over 600 um
   [INFO FLW-0974] late antenna diodes beside 121 of 554 delay cells on nets over 100 um
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The flow's final estimate of setup slack fell from 0.87 to 0.76 ns. The strict
deck on that GDS (17:07 to 18:16) no longer read ``hold10203``. It read one
other gate, in two shapes:

.. code-block:: text

   200.9  at (3546.03, 1422.37)  Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   CHECK antenna_strict FAIL: 2 gate shapes break the antenna rules, worst cumulative metal ratio 200.9

It is an input of the top's ``_20096_`` (``sg13g2_nand4_1``), whose input
nets have two or three pins each. No class of nets covers it. The build was
not signed off, so its figures are estimates. The change was not committed,
because the release's second clean run must rebuild run 9's layout.
