Full sign-off by make signoff
=============================

``make -j2 signoff`` builds both levels to GDS, runs ``signoff run`` on the
partition and then on the top, each in ``func``, ``shift`` and ``mbist`` at
every corner, and then runs the own checks. Under ``-j2`` the partition's run
goes beside the top's flow. Both configurations run the kit's main DRC rules,
as a release of over 10,000 cells does (``extra_rules = false``).

Run 1, clean clone
------------------

A fresh clone at commit 9435cdc, with an empty ``build/``, ran
``make -j2 signoff`` at eight flow threads. Commits b3cf806 and 255190f were
pulled into it during the run. They changed only ``runs/``, ``doc/``,
``tb/pending``, the own-check scripts and the own-check list, none of which
the flow or the level runs had yet read, except as noted below.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - partition flow, synthesis to GDS
     - done
     - 31 min
   * - ``signoff run`` of ``bpa_partition``
     - SIGNOFF PASS, 29 checks
     - 11 min (DRC 629 s), beside the top's flow
   * - partition views, top flow, synthesis to GDS and views
     - done
     - 51 min
   * - ``signoff run`` of ``baeza_bpa``
     - SIGNOFF FAIL, only on a stale pending row
     - 39 min (DRC 2,338 s)
   * - own checks
     - not run, make stopped
     - 0
   * - whole run
     - exit 2
     - 7,258 s

The top's run failed ``drc`` on one item, the pending row for the top's DRC,
which said that the deck had not run to its end. A run of the same deck on
the same layout (``--only drc``) had just found no marker, and the row was
dropped in commit 255190f, but the top's run had read ``tb/pending`` a minute
before that commit reached the clone. Every other check passed, and
``mutants`` stayed open as listed. The own-check step then stopped on a
Makefile error (a ``foreach`` split over two recipe lines). It was never
reached before, because ``make signoff`` had not been run as one command. The
step is now a shell loop (commit 8d0af2a).

The clean build reproduced the layout that ``make gds-top`` had built in the
working tree exactly. Sign-off's figures were equal to the last digit.

.. code-block:: text

   SIGNOFF PASS bpa_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   bpa_partition: setup 0.217652 ns, hold 0.009344 ns, IR 0.02625% VSS, DRC 0 (main rules)
   FAIL  drc   3 of 4 items passed, 2338 s
           fail pending/*: nothing fails under the pending row baeza_bpa:drc: remove the row
   PASS  record   20 of 20 items passed
   baeza_bpa: setup 0.821891 ns, hold 0.080143 ns, power 322.54 mW, IR 0.48917% VDD
   Makefile:71: *** unterminated call to function 'foreach': missing ')'.  Stop.
   make signoff exit 2 after 7258 s

Run 2, outer stubs over the partition row
-----------------------------------------

The flat IR check, run by hand on run 1's layout, read 1.913% VSS drop and
145.5% of the DC limit on a partition's Metal1 rail. Each tap's stub cut the
other rail's TopMetal2 straps across its partition row, so that the straps
west of the western VDD stubs and east of the eastern VSS stubs reached their
taps only through the partitions' Metal1 rails. The four outer stubs now stop
on their rail's first strap over the partition row (commit fed50af). A trial
grid drawn on run 1's routed cells gave the figures of the table before the
flow was changed, and the rebuilt layout gave the same.

``make gds-top`` rebuilt the top from the floorplan in the working tree, and
``make -j2 signoff RECORD=1`` at commit 8d0af2a then found every flow stage
up to date and ran both levels' sign-off and every own check. The cells and
the routing came out as in run 1, since only TopMetal2 changed, so timing,
power and area are equal to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 layout
     - Run 2 layout
     - Limit
   * - Sign-off IR, VDD and VSS
     - 0.489%, 0.416%
     - 0.780%, 0.447%
     - 1.0%
   * - Flat IR, VDD and VSS
     - 1.501%, 1.913%
     - 1.226%, 0.955%
     - 1.6%
   * - Flat Metal1, worst in a partition
     - 145.5%
     - 47.8%
     - 60%
   * - Flat Metal1, worst in the top
     - 70.2%
     - 96.5%
     - 60%
   * - Own current density, worst strap (top's model)
     - 40.5%
     - 43.6%
     - 60%

The remaining Metal1 miss is one rail segment in the south-west corner. It
joins the west margin's VDD TopMetal1 strap, which starts at y 37.17, to the
short VDD strap at x 57.8 that feeds the south margin's cells and the clock
entry buffer. It read 70.2% before the change too.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run`` of ``bpa_partition``
     - SIGNOFF PASS (28 checks, ``record`` written)
   * - ``signoff run`` of ``baeza_bpa``
     - SIGNOFF OPEN: 29 passed, ``mutants`` open (23 of 30)
   * - check-scan
     - PASS, ten chains
   * - check-xprop
     - PASS at both levels
   * - check-flat-timing
     - PASS: slow setup 0.218 ns, slow hold 0.164 ns, fast setup 2.842 ns, fast hold 0.013 ns
   * - check-clock-tree
     - PASS: ``clk`` 3.320 ns insertion, 0.625 ns skew; ``reg_clk`` 0.435 ns skew
   * - check-final-floorplan
     - PASS
   * - check-trunk
     - PASS
   * - check-current-density
     - PASS: worst strap 43.6%, worst via 25.0%
   * - check-flat-ir
     - FAIL: top Metal1 rail 96.5% (limit 60%)
   * - check-antenna-strict
     - FAIL: 10 gates over the ratio of 200, worst 415.6
   * - whole run
     - exit 2 after 5,562 s, since two own checks failed

.. code-block:: text

   SIGNOFF PASS bpa_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN baeza_bpa (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   PASS  ir   drop/VDD 0.77958 % (at most 1), 9.36 mV at clkbuf_leaf_41_clk_own_2_0_0_X_regs (268.08, 1421.79)
   PASS  ir   drop/VSS 0.44733 % (at most 1), 5.37 mV at clkload113 (3841.55, 1364.83)
   PASS  drc  deck ran 590 KLayout rules (main rules; density not checked)
   figures: setup_slack_ns=0.821891 hold_slack_ns=0.080143 power_mw=322.54 cell_area_um2=382319
   VDD worst drop 14.72 mV, 1.226% of 1.2 V, at (267.60, 1421.28) on Metal1 in top
   VSS worst drop 11.46 mV, 0.955% of 1.2 V, at (2092.08, 1364.58) on Metal1 in top
   FAIL VDD strap current density on Metal1 is 96.5% of the DC limit, not under 60%, at (31.91, 37.80)

Run 3, partition diodes, margin straps and antenna margin
---------------------------------------------------------

Three changes after run 2, each aimed at an open own check:

- The partition puts a diode beside each gate that an input pin drives
  (commit e20ecb5), for the strict antenna deck's gates behind partition pins.
- TopMetal2 straps run along the south and north margins (commit 0c02169),
  for the flat IR check's Metal1 rail in the south-west corner.
- The top puts a diode beside each gate that an input port drives, and every
  ``repair_antennas`` of the top works to 85% of each ratio (commit 8ed300f),
  for the deck's gates behind macro pins and in the top.

A new machine had an empty ``build/``. ``make gds-partition
abstract-partition`` and ``make gds-top views-top``, at eight flow threads,
rebuilt both levels from a working tree whose flow files each stage read were
those of commit 8ed300f (the changes were committed as they were written).
``make -j2 signoff RECORD=1`` at 8ed300f then found every stage up to date by
its input hashes and ran every sign-off step. Global routing found no overflow, and detailed routing ended
with no violation at either level.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition flow
     - 44 min
   * - top flow, placement to views
     - 65 min, with one restart of the tree stage
   * - ``signoff run`` of ``bpa_partition``
     - SIGNOFF PASS (28 checks, ``record`` written): setup +0.296 ns, hold
       +0.007 ns, IR 0.0255% VDD and 0.026% VSS, DRC 0 (main rules)
   * - ``signoff run`` of ``baeza_bpa``
     - SIGNOFF OPEN: 29 passed, ``mutants`` open (23 of 30): setup +0.825 ns,
       hold +0.071 ns, IR 0.776% VDD and 0.453% VSS, power 322.78 mW, DRC 0
       (main rules), LVS clean
   * - check-scan, check-xprop
     - PASS
   * - check-flat-timing
     - PASS: slow setup 0.296 ns, slow hold 0.161 ns, fast setup 2.771 ns,
       fast hold 0.011 ns
   * - check-clock-tree
     - PASS: ``clk`` 3.320 ns insertion, 0.625 ns skew; ``reg_clk`` 3.241 ns,
       0.438 ns skew; partition 1.614 ns from the pin, spread 0.187 ns
   * - check-final-floorplan, check-trunk
     - PASS
   * - check-current-density
     - PASS: worst strap 44.2%, worst via 25.5%
   * - check-flat-ir
     - FAIL: 1.221% VDD and 0.922% VSS, but the top Metal1 rail at (31.91,
       37.80) carries 95.2% of the DC limit (60%)
   * - check-antenna-strict
     - FAIL: 12 gate shapes (6 gates) over the ratio of 200, worst 424.3
   * - ``make -j2 signoff RECORD=1``, whole
     - exit 2 after 5,538 s, since two own checks failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
     - Limit
   * - Flat IR, VDD and VSS
     - 1.226%, 0.955%
     - 1.221%, 0.922%
     - 1.6%
   * - Flat Metal1, worst in the top
     - 96.5%
     - 95.2%
     - 60%
   * - Strict antenna, gates over 200
     - 10
     - 6
     - 0
   * - Partition setup slack
     - +0.218 ns
     - +0.296 ns
     - 0
   * - Top setup and hold slack
     - +0.822 ns, +0.080 ns
     - +0.825 ns, +0.071 ns
     - 0

The margin straps did not relieve the rail, so the reading that the margin's
cells draw their current through it was wrong. The rail is the only link below
the partition row of the west margin's VDD TopMetal1 strap, which starts at y
37.17, and no cell stands within 10 um of the segment. A solve of run 3's VDD
network, in a scratch script that calls ``scripts/flat_ir.py``'s functions,
puts the strap's foot at 11.6 mV of drop and the stub at x 57.8 on the margin's
TopMetal2 strap at 1.0 mV: the rail feeds the west strap from the margin's
grid. In a trial on run 3's routed database, the west strap was drawn down onto
the margin's VDD TopMetal2 strap with one TopVia2 in a scratch session, and
``scripts/flat_ir.py`` on that DEF passed: 1.218% VDD, worst Metal1 59.7% at
(31.91, 1844.64), the like link at the foot of the strap's north segment. The
flow does not draw that yet. The partition's diodes
cleared three of the four spine-edge gates. The fourth, in ``u_part0``, is a
delay cell that hold repair put on the pin after the diode was placed 21 um
away. Five of the six are gates inside SRAMs (``tb/pending``).

.. code-block:: text

   SIGNOFF PASS bpa_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN baeza_bpa (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   PASS  ir   drop/VDD 0.77642 % (at most 1), 9.32 mV at clkbuf_4_7_0_clk_own_2_1_0_X (857.04, 1565.43)
   PASS  ir   drop/VSS 0.45258 % (at most 1), 5.43 mV at clkload228 (3832.91, 1364.83)
   figures: setup_slack_ns=0.82502 hold_slack_ns=0.071486 power_mw=322.78 cell_area_um2=383916
   VDD worst drop 14.65 mV, 1.221% of 1.2 V, at (151.92, 1391.04) on Metal1 in top, hold9499
   FAIL VDD strap current density on Metal1 is 95.2% of the DC limit, not under 60%, at (31.91, 37.80), 0.44 um wide, in top
   CHECK antenna_strict FAIL: 12 gate shapes break the antenna rules, worst cumulative metal ratio 424.3

Not checked or not ended
------------------------

- The kit's extra DRC rules on the top. One run, on run 1's routing, ended
  seven of its nine deck runs with one marker (``M3.d`` at (3424.0, 1850.1),
  inside ``u_part1``). Two deck runs had not ended after three hours. None has
  run on run 3's top. On run 3's partition GDS, ``signoff run --only drc``
  with the extra rules turned on, from a copy of the configuration outside
  the repository, passed with no marker in 6,926 s.
- The kit's density rules, which the configuration does not turn on. The
  flow draws no metal fill.
- The strict antenna deck's six gates and the flat IR check's Metal1 rail
  (``tb/pending``).
- The top's mutants, at 23 of 30 (``tb/pending``).

Run 4, clean clone after the closure fixes
------------------------------------------

A clone of commit 76de313 with an empty ``build/`` ran ``make -j2 signoff
RECORD=1`` at eight flow threads from 06:36. Commits 0b7b891 and cd2da2d,
which changed only ``tb/pending``, the BIST and scan scripts and their
benches, were pulled in before either level's run read them.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - End
   * - partition flow to GDS and views
     - done, flow setup +0.36 ns
     - 07:48
   * - ``signoff run`` of ``bpa_partition``
     - SIGNOFF PASS, 29 checks; setup +0.174 ns, hold +0.104 ns (was +0.007)
     - 08:07
   * - ``signoff run --release`` of ``bpa_partition``
     - SIGNOFF PASS, 30 checks; mutants 26 of 30 and 15 of 20 on the main bench alone
     - 08:40
   * - top flow to GDS and views
     - done; the tree stage took 40 min, 354 delay buffers in the balance
     - 09:34
   * - ``signoff run`` of ``baeza_bpa``
     - SIGNOFF FAIL on electrical, slack and clocks; mutants open
     - 10:47
   * - own checks
     - all pass but check-clock-tree and check-antenna-strict
     - about 12:00

.. code-block:: text

   SIGNOFF PASS bpa_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL baeza_bpa (not signed off): 26 passed; failed: slack, clocks, electrical; open: mutants
   fail slew/func/slow_1p08V_125C: 7 pins over; worst .../A_BIST_DIN[16] 0.631 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold10359/X 378 fF (at most 300)
   fail hold/shift/fast_1p32V_m40C: -0.007629 ns, u_reg_port.read_hold[26] to u_reg_port.reg_rdata[26]
   fail slew/func/typ_1p20V_25C: 967.21 ps (at most 150), u_reg_port.access_addr[4]$_DFFE_PP_/CLK; 4 of 2632 pins over
   PASS  ir   drop/VDD 0.81692 % (at most 1); drop/VSS 0.51667 %
   CHECK flat_ir PASS (VDD 1.311%, VSS 1.071%, worst Metal1 57.5%)
   CHECK flat_timing PASS (slow setup +0.174 ns, fast hold +0.075 ns)
   FAIL clk skew is 1.106 ns, above 0.7 ns, between u_reg_port.access_addr[4]$_DFFE_PP_/CLK and ...
   CHECK antenna_strict FAIL: 2 gate shapes break the antenna rules, worst cumulative metal ratio 201.9

The top's new misses have three causes, none of them seen on run 3's layout.
Global route's hold repair put delay cells after the last design repair, on
long nets that they then drive alone, and the late diodes load the SRAM
inputs. The functional constraints keep ``clk`` and ``reg_clk`` apart, so no
repair sees the read data paths that shift mode times in phase. And the placer
left four ``clk`` registers of the register port in the margins, up to 1.3 mm
from their own tree's leaf, which also gives the flat clock skew of 1.106 ns.

``flow/baeza_bpa/eco.tcl`` is the fix, as a stage between routing and
finishing: it moves those registers beside their leaf buffers, repairs slew
and capacitance, puts a delay cell ahead of each read data register, repairs
hold, and routes every signal net anew from its guide, since the router
cannot read back its wires at off-grid macro and port pins (DRT-1010). One run
of it on run 4's routed database, in a scratch folder, moved 4 registers,
inserted 93 repair buffers, 32 delay cells and 53 hold buffers, and routed
with no violation and no antenna error. It has not been through finishing
or sign-off: that run is the next one.

Run 5, clean clone with the ECO stage
-------------------------------------

A clone of commit 1ea895f with an empty ``build/`` ran ``make -j2 signoff
RECORD=1`` at eight flow threads from 15:19. A first start from commit
3e42dff at 14:44 was stopped after 35 minutes, in the partition's routing, to
take in the strict antenna deck's new place beside the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - End
   * - partition flow to GDS and views
     - done; the same figures as run 4 (36,933 placed cells, 55.68%)
     - 16:30
   * - ``signoff run`` of ``bpa_partition``
     - SIGNOFF PASS, 29 checks; setup +0.174 ns, hold +0.104 ns
     - 16:51
   * - ``signoff run --release`` of ``bpa_partition``
     - SIGNOFF PASS, 30 checks; mutants 26 of 30 and 15 of 20, lines 99.30%
       and branches 98.44% on the main bench alone
     - 17:18
   * - top flow to the routed database
     - done; tree stage 40 min, detailed route 0 violations
     - 18:20
   * - ECO stage
     - 4 registers moved, 93 repair buffers, 32 delay cells, 53 hold
       buffers, 22,375 nets routed anew, 0 violations, 0 antenna errors
     - 18:44
   * - ``signoff run`` of ``baeza_bpa``
     - SIGNOFF FAIL on routing and drc; open electrical, slack, clocks, mutants
     - 20:08
   * - own checks
     - check-scan, check-xprop, check-final-floorplan, check-trunk, check-current-density and check-flat-ir PASS; check-flat-timing, check-clock-tree and check-antenna-strict FAIL
     - 20:45

.. code-block:: text

   SIGNOFF PASS bpa_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL baeza_bpa (not signed off): 24 passed; failed: routing, drc; open: mutants, slack, clocks, electrical
   fail slew/func/slow_1p08V_125C: 6 pins over; worst wire10499/A 3.311 ns (at most 2.507), hold10291/X 3.11 ns
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_reg_port.access_addr[4]$_DFFE_PP_/Q 643.3 fF (at most 600)
   fail setup/func/slow_1p08V_125C: -0.010328 ns (at least 0), u_reg_port.access_addr[4]$_DFFE_PP_/Q to u_reg_port.read_hold[3]$_SDFFCE_PN0P_/D
   fail slew/func/typ_1p20V_25C: 226.08 ps (at most 150), u_mbist.read_data[70]$_DFF_P_/CLK; 2 of 2632 pins over
   fail rules/Min_Area/Metal2: 9115 in .../routing/violations.txt
   fail rule/M2.a: 6 of '5.17. M2.a: Min. Metal2 width: 0.2 um.' at (3038.45, 1173.65) in baeza_bpa ...
   fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (835.77, 1376.15) in baeza_bpa ...
   CHECK antenna_strict FAIL: 6 gate shapes break the antenna rules, worst cumulative metal ratio 720.1
   CHECK scan PASS
   CHECK xprop PASS
   FAIL setup slack at slow_1p08V_125C is -0.010 ns at u_reg_port.read_hold[3]$_SDFFCE_PN0P_/D (1 endpoints, TNS -0.010 ns)
   FAIL clk skew is 0.772 ns, above 0.7 ns, between u_part3/.../stored[38]$_DFF_P_/CLK and u_reg_port.access_addr[7]$_DFFE_PP_/CLK
   VDD worst drop 15.71 mV, 1.310% of 1.2 V, at (331.92, 1421.28) on Metal1 in top
   CHECK flat_ir PASS

The ECO cleared both misses that it was written for: the SRAM input slews
and the 378 fF net of run 4 are gone, and so is the shift-mode hold miss
between ``read_hold`` and ``reg_rdata``. Its register move was wrong. The
four ``access_addr`` registers that the placer left at the south register
pins drive only logic there (all four loads of ``access_addr[4]`` lie at
y = 34 um), so moving them 1.37 mm north to their clock leaf turned a long
clock wire into a long data wire: 643 fF at ``access_addr[4]/Q``, slews of
3.3 ns behind it and a setup miss of 10 ps into ``read_hold[3]``. The cause
lies in the tree, which hangs those sinks on a spine leaf because the own
tree splits its sinks into columns by x alone. The fix is a tap of their own
at the south pins when the tree is built, as ``reg_clk``'s groups have.

Sign-off's router check, which passed on run 4, read 9,115 Min_Area markers
on Metal2 and about 850 more on Metal3, Metal4 and in spacing, all in the
spine, on the top that the ECO routed anew from its guides; the ECO's own
``detailed_route`` had ended with none. The clock slew of 226 ps at
``u_mbist.read_data[70]/CLK``, on a net that the ECO did not touch but
routed anew, points the same way. An ECO that destroys only the wires of the
nets that it changes, as the kit notes recommend, is the next attempt.

The partition came out with run 4's figures. The wrapper that gave
``repair_antennas`` a ratio margin changed nothing (``closure_trials.rst``),
so the strict deck's partition gate at 201.9 was expected to stay.

The flat timing miss is the same path as sign-off's setup miss. The flat
clock skew fell from 1.106 ns to 0.772 ns with the registers moved, still over
0.7 ns. Run 5 also read, at the top: hold +0.0805 ns (shift +0.0832 ns at the fast
corner, from -0.0076 ns in run 4), power 382.2 mW at the peak window, IR
drop 0.816% (at most 1.0%), LVS pass, 24,002 placed cells at 75.69%. The
strict deck read the partition's gate at 201.9 as in run 4, and four shapes
of two top gates near x = 3077.9 um at 695.2 and 720.1, which the ECO's new
routes made.

This commit turns the ECO stage off (``TOP_ECO = 0``), so that ``make
signoff`` builds the top of run 4 again, whose misses are fewer. That has
not been run. ``runs/signoff.csv`` keeps run 4's figures for the same
reason, and run 5's ``--record`` output was not taken in.

``make handoff`` in the same clone after run 5 ran every stage rule (nothing
to redo), found both sign-off reports made from the present GDS, and wrote
26 views (``HANDOFF PASS: 26 views listed in build/handoff/MANIFEST.txt``),
with the verdicts PASS for ``bpa_partition`` and FAIL for ``baeza_bpa``.

Run 6, clean clone with the outer clock chains
----------------------------------------------

A fresh clone at commit 88cec1b, with an empty ``build/``, ran
``make -j2 signoff RECORD=1`` at eight flow threads from 23:44. The partition
reached its GDS at 01:06 (82 minutes, with the 548 long-net diodes:
``[INFO FLW-0972] late antenna diodes beside 548 gates on 230 nets over 600
um``), and its sign-off ended at 01:34:

.. code-block:: text

   bpa_partition            exit 0  SIGNOFF PASS bpa_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.193 ns (slow), hold +0.103 ns (fast), 37,478 placed cells at
55.80%, 84.1 mW at the peak window, IR drop 0.0293%, no router violation, no
DRC marker, and 27 of 30 mutants. The strict antenna deck on this partition
GDS alone (``scripts/check_antenna_strict.py --top bpa_partition``), run by
hand after the partition's sign-off, read no marker where runs 4 and 5 had
read the scan input of ``g_bank[3].u_accumulator/result_zero`` at 201.9:

.. code-block:: text

   CHECK antenna_strict PASS: no marker

The top's flow stopped at global route:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

in the design repair after the late diodes, which a scratch trial of the same
commit had met an hour earlier (``runs/closure_trials.rst``). Commit 7f2a863
moved that repair ahead of the diodes. The top has no sign-off from this run,
and the own checks did not run.

Run 7, the closing clean run
----------------------------

A fresh clone at commit 3ab44cd, with an empty ``build/``, ran
``make -j2 signoff RECORD=1`` at eight flow threads from 05:23 to 09:44
(4 h 21 min).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - End
   * - partition flow to GDS and views
     - done; the same figures as run 6 (37,478 placed cells, 55.80%)
     - 06:33
   * - ``signoff run`` of ``bpa_partition``
     - SIGNOFF PASS, 29 checks; setup +0.193 ns, hold +0.103 ns
     - 06:52
   * - top flow to GDS and views
     - done; synthesis 06:39, tree 07:13, global route 07:23, detailed
       route 07:48 with 0 violations, GDS 07:56
     - 07:59
   * - ``signoff run`` of ``baeza_bpa``
     - SIGNOFF OPEN, 29 checks passed, mutants open (the ``tool:`` row)
     - 09:06
   * - strict antenna deck, beside the top's sign-off
     - FAIL, 5 gate shapes, worst 259.5
     - 09:06
   * - other own checks
     - check-scan, check-xprop, check-flat-timing, check-clock-tree,
       check-final-floorplan, check-trunk, check-current-density and
       check-flat-ir PASS
     - 09:44

.. code-block:: text

   bpa_partition            exit 0  SIGNOFF PASS bpa_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   baeza_bpa                exit 0  SIGNOFF OPEN baeza_bpa (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   check-antenna-strict     exit 2  CHECK antenna_strict FAIL: 5 gate shapes break the antenna rules, worst cumulative metal ratio 259.5
   check-scan               exit 0  CHECK scan PASS
   check-xprop              exit 0  CHECK xprop PASS
   check-flat-timing        exit 0  CHECK flat_timing PASS
   check-clock-tree         exit 0  CHECK clock_tree PASS
   check-final-floorplan    exit 0  CHECK final_floorplan PASS
   check-trunk              exit 0  CHECK trunk PASS
   check-current-density    exit 0  CHECK current_density PASS
   check-flat-ir            exit 0  CHECK flat_ir PASS
   sign-off: some steps failed (see build/signoff/status)

The top's sign-off, the first clean one of this flow, passed every check
but ``mutants``: routing (0 router violations), antenna, DRC (590 rules of
the kit's main deck, no marker), LVS, slack, clocks and electrical.

.. code-block:: text

   setup/func/slow_1p08V_125C 0.46751 ns (at least 0), u_reg_port.access_addr[7]$_DFFE_PP_/Q to u_reg_port.read_hold[1]$_SDFFCE_PN0P_/D
   hold/func/fast_1p32V_m40C 0.091218 ns (at least 0), u_reg_port.held_addr[0]$_DFFE_PP_/Q to u_reg_port.u_core_ready_sync.stage1$_DFF_PN0_/SCD
   hold/shift/fast_1p32V_m40C 0.064982 ns (at least 0), u_reg_port.ack_level$_DFFE_PN0P_/Q to u_reg_port.u_ack_sync.stage1$_DFF_PN1_/D
   slew/func/slow_1p08V_125C pass 0 pins over; worst u_output_path.u_buffer.g_macro[0].u_sram.u_macro/A_BIST_DIN[29] 0.5618 ns (at most 0.5952)
   slew/func/typ_1p20V_25C pass 56.213 ps (at most 150), u_chirp_input.beat_data[49]$_DFFE_PP_/CLK; 0 of 2632 pins over
   drop/VDD pass 0.80183 % (at most 1), 9.62 mV at hold9738 (325.156, 1405.84)
   drop/VSS pass 0.49575 % (at most 1), 5.95 mV at clkbuf_leaf_35_clk_own_2_0_0_X_regs (349.2, 1424.67)
   FAIL all 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The seven survivors are those of the ``tool:`` row (5, 7, 10, 18, 23, 24
and 28), and the proofs again stopped at 20 s (51) and 30 s (15) of CPU
(``prlimit`` in ``mutants/proofs/*.cmd``), so the row stands as written.

The flat checks on this run's exports:

.. code-block:: text

   slow_1p08V_125C setup: WNS 0.194 ns, TNS 0.000 ns, 0 failing endpoints
   fast_1p32V_m40C hold: WNS 0.089 ns, TNS 0.000 ns, 0 failing endpoints
   clk: insertion 3.281 ns at u_part1/u_crossbar/g_lane[2].u_queue/g_entry[3].stored[3]$_DFF_P_/CLK (limit 5.1 ns)
   clk: skew 0.601 ns between u_part1/u_crossbar/g_lane[2].u_queue/g_entry[3].stored[3]$_DFF_P_/CLK and u_rotator.low_i[19]$_DFF_P_/CLK (limit 0.7 ns)
   VDD worst drop 15.54 mV, 1.295% of 1.2 V, at (155.28, 1421.28) on Metal1 in top, clkbuf_3_0__f_clk_own_2_0_0_X_regs
   VSS worst drop 12.39 mV, 1.033% of 1.2 V, at (2100.72, 1364.58) on Metal1 in top, clkbuf_leaf_62_clk_own_2_3_0_X
   VSS worst strap on Metal1: 0.5729 mA/um, 57.3% of 1, at (3047.40, 57.56), 0.44 um wide, in u_part3

The strict antenna deck read two gates, both on their Metal2 piece:

.. code-block:: text

   259.5  at (767.25, 1914.56)  Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   200.1  at (1183.46, 1679.62)  Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2

The first (Metal2 ratio 255.7, two shapes) is the input of ``u_part0``'s
hold delay cell ``hold24814`` on its pin ``bc_sample[17]``. The top's net
(``net8499``, from the spine buffer ``place8500`` to the pins of
``u_part0`` and ``u_part2``) reaches ``u_part0``'s pin on 128 um of Metal2
between a Metal3 jog and the pin. The top's diode beside the pin
(``antenna_47``) joins the net on Metal3, and inside the partition the pin's
Metal2 runs 10 um to the delay cell while both of its port diodes join on
Metal3 and Metal4, so no diode is on the gate's Metal2 piece. The router's
checker does not see the gate, since the partition's LEF states no gate
area (sign-off's antenna note). The second (199.5 on Metal2, three shapes)
is the input of the spine buffer ``place8366`` on ``bc_sample[185]``, a net
without a diode, since the top's flow sets no long-net diode class. Both
stand in ``tb/pending``.

Run 8, a second clean clone beside run 7
----------------------------------------

A second fresh clone of commit 3ab44cd started ``make -j2 signoff
RECORD=1`` eleven minutes after run 7, at a lower priority and with the
kernel's out-of-memory choice set to fall on it first. Its partition
reached SIGNOFF PASS with run 7's figures, and its top flow ended with a
``6_final.def`` equal to run 7's (the same checksum, dates aside). Its
top's sign-off and strict antenna deck were then killed by the kernel for
memory while run 7's DRC, LVS and strict deck ran (``exit 137``; klayout
``exited with -9``), and the run was stopped. It is not a sign-off, and it
does not stand for the release's second run.

Release runs after run 7
------------------------

``signoff run --release`` ran on run 7's build, each level with its own
``--out`` (``build/signoff_release/``), from 09:44, beside the antenna trial
of ``runs/closure_trials.rst`` and the top's memory BIST.

.. code-block:: text

   SIGNOFF PASS bpa_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mutants all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   mutants control pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 1 set aside)
   coverage lines pass 99.301 % (at least 90), 568 of 572 covered
   coverage branches pass 98.438 % (at least 90), 252 of 256 covered

On the main bench alone the partition keeps 26 of 30 and 15 of 20, as in
run 5. The top's release run failed ``mutants`` with run 7's 23 of 30, its
``tool:`` row shown beside the failure (``[open: tool: ...]``), and passed
every other check that had ended by 11:01 (LVS at 4,070 s), with the same
figures as run 7:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2830 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent); ... [open: tool: sign-off's proofs stop at 20 s of CPU each ...
   PASS  ir           2 of 2 items passed, 3081 s
   PASS  lvs          11 of 11 items passed, 4070 s

Run 9, the closing clean run of commit 4030718
----------------------------------------------

Commit 4030718 writes the gate area behind each partition input into the
partition's abstract and gives the top long-net diodes over 600 um
(``closure_trials.rst``). A fresh clone of it, with an empty ``build/``, ran
``make -j2 signoff RECORD=1`` at eight flow threads from 12:04 to 16:11
(4 h 7 min). A clean-clone CI run, two Verilator builds of the top's netlist
and the partition's ``--release`` run shared the machine with it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - End
   * - partition flow to GDS and views
     - done; the partition's ``6_final.def`` and exported netlist equal
       run 7's (the same checksums); only its LEF changed (gate areas on
       219 inputs)
     - 13:27
   * - ``signoff run`` of ``bpa_partition``
     - SIGNOFF PASS, 29 checks; setup +0.193 ns, hold +0.103 ns, as run 7
     - 13:42
   * - top flow to GDS and views
     - done; global route 14:08, detailed route with 0 violations and 0
       antenna errors of the router's checker, ECO 14:28
     - 14:37
   * - ``signoff run`` of ``baeza_bpa``
     - SIGNOFF OPEN, 29 checks passed, mutants open (the ``tool:`` row)
     - 15:40
   * - strict antenna deck, beside the top's sign-off
     - FAIL, 2 gate shapes of one gate, 203.0
     - 15:46
   * - other own checks
     - check-scan, check-xprop, check-flat-timing, check-clock-tree,
       check-final-floorplan, check-trunk, check-current-density and
       check-flat-ir PASS
     - 16:11

.. code-block:: text

   bpa_partition            exit 0  SIGNOFF PASS bpa_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   baeza_bpa                exit 0  SIGNOFF OPEN baeza_bpa (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   check-antenna-strict     exit 2  CHECK antenna_strict FAIL: 2 gate shapes break the antenna rules, worst cumulative metal ratio 203.0
   check-scan               exit 0  CHECK scan PASS
   check-xprop              exit 0  CHECK xprop PASS
   check-flat-timing        exit 0  CHECK flat_timing PASS
   check-clock-tree         exit 0  CHECK clock_tree PASS
   check-final-floorplan    exit 0  CHECK final_floorplan PASS
   check-trunk              exit 0  CHECK trunk PASS
   check-current-density    exit 0  CHECK current_density PASS
   check-flat-ir            exit 0  CHECK flat_ir PASS

The top's global route found the partition inputs' gates with the new
abstract, and the late step added the long-net diodes:

.. code-block:: text

   [INFO FLW-0950] antenna diodes beside 872 partition inputs and 164 gates driven by partitions
   [INFO GRT-0012] Found 116 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO FLW-0971] late antenna diodes beside 325 SRAM inputs on nets over 40 um
   [INFO FLW-0972] late antenna diodes beside 1623 gates on 1420 nets over 600 um
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off's antenna check passed with no note: run 7's note that the
partition's LEF states no gate area is gone. The top's figures against run 7:

.. code-block:: text

   setup/func/slow_1p08V_125C 0.42557 ns (at least 0), u_reg_port.access_addr[7]$_DFFE_PP_/Q to u_reg_port.read_hold[12]$_SDFFCE_PN0P_/D
   hold/func/fast_1p32V_m40C 0.069742 ns (at least 0), u_reg_port.held_addr[0]$_DFFE_PP_/Q to u_reg_port.u_core_ready_sync.stage1$_DFF_PN0_/SCD
   hold/shift/fast_1p32V_m40C 0.062907 ns (at least 0), u_reg_port.ack_level$_DFFE_PN0P_/Q to u_reg_port.u_ack_sync.stage1$_DFF_PN1_/D
   slew/func/typ_1p20V_25C pass 60.349 ps (at most 150), u_scroll_ctrl.snap_position[13]$_DFFE_PP_/CLK; 0 of 2632 pins over
   slew/func/slow_1p08V_125C pass 0 pins over; worst u_range_buffer.g_macro[1].u_sram.u_macro/A_CLK 0.5422 ns (at most 0.5952)
   drop/VDD pass 0.80142 % (at most 1), 9.62 mV at hold9738 (325.156, 1405.84)
   drop/VSS pass 0.49592 % (at most 1), 5.95 mV at clkbuf_leaf_35_clk_own_2_0_0_X_regs (349.2, 1424.67)
   FAIL all 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure, top
     - Run 7
     - Run 9
   * - setup, ``func``, slow
     - +0.468 ns
     - +0.426 ns
   * - hold, ``func`` and ``shift``, fast
     - +0.091 and +0.065 ns
     - +0.070 and +0.063 ns
   * - clock slew
     - 56.2 ps
     - 60.3 ps
   * - placed cells, utilization
     - 24,290, 75.75%
     - 25,897, 75.81%
   * - power at the peak window
     - 380.6 mW
     - 380.6 mW
   * - static drop, VDD and VSS
     - 0.802% and 0.496%
     - 0.801% and 0.496%

The 1,607 more placed cells are mostly the 1,623 long-net diodes. The flat
checks on this run's exports:

.. code-block:: text

   slow_1p08V_125C setup: WNS 0.194 ns, TNS 0.000 ns, 0 failing endpoints
   fast_1p32V_m40C hold: WNS 0.070 ns, TNS 0.000 ns, 0 failing endpoints
   clk: insertion 3.265 ns at u_part3/u_crossbar/g_lane[2].u_queue/g_entry[3].stored[3]$_DFF_P_/CLK (limit 5.1 ns)
   clk: skew 0.596 ns between u_part3/u_crossbar/g_lane[2].u_queue/g_entry[3].stored[3]$_DFF_P_/CLK and u_chirp_input.beat_data[49]$_DFFE_PP_/CLK (limit 0.7 ns)
   reg_clk: insertion 3.247 ns, skew 0.425 ns
   VDD worst drop 15.54 mV, 1.295% of 1.2 V, at (155.28, 1421.28) on Metal1 in top, clkbuf_3_0__f_clk_own_2_0_0_X_regs
   VSS worst drop 12.39 mV, 1.032% of 1.2 V, at (2100.72, 1364.58) on Metal1 in top, clkbuf_leaf_62_clk_own_2_3_0_X
   VSS worst strap on Metal1: 0.5728 mA/um, 57.3% of 1, at (3047.40, 57.56), 0.44 um wide, in u_part3

The strict antenna deck no longer reads run 7's two gates (259.5 behind
``u_part0``'s ``bc_sample[17]``, 200.1 at ``place8366``). It reads one new
gate, in two shapes:

.. code-block:: text

   203.0  at (2281.16, 1407.17)  Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   203.0  at (2281.16, 1409.14)  Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2

This is input A of the top's hold delay cell ``hold10203``
(``sg13g2_dlygate4sd3_1``) on ``u_scroll_ctrl.retire_waiting``. The flop
that drives that net stands 152 um west of the cell. The net has no diode,
because it is neither a port net nor an SRAM net and spans less than
600 um. The ratio is 1.5% over the deck's 200. The row in ``tb/pending``
gives the three fixes made so far and the next step.

Release runs after run 9
------------------------

``signoff run --release`` ran on run 9's build, each level with its own
``--out`` (``build/signoff_release/``). The partition's ran from 13:51 to
14:05, beside run 9's top flow:

.. code-block:: text

   SIGNOFF PASS bpa_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mutants all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   mutants control pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 1 set aside)
   coverage lines pass 99.301 % (at least 90), 568 of 572 covered
   coverage branches pass 98.438 % (at least 90), 252 of 256 covered

The top's first release run went from 15:48 to 16:49, after run 9's top
sign-off, beside run 9's own checks. It ended SIGNOFF FAIL on two checks:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1262 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent); ... [open: tool: sign-off's proofs stop at 20 s of CPU each ...
   PASS  lvs          11 of 11 items passed, 2556 s
   PASS  drc          3 of 3 items passed, 3675 s
   FAIL  record       20 of 22 items passed, 0 s
         fail cell_area_um2: 4.118e+05, recorded as 4.0305e+05 (within 8.06e+03)
         fail excepted_endpoints: 372, recorded as 332 (within 0.02)
   SIGNOFF FAIL baeza_bpa (not signed off): 29 passed; failed: mutants, record; not applicable: frozen, rebuilt, faults

``mutants`` is the ``tool:`` row, shown beside the failure. ``record``
failed because the clone's ``runs/signoff.csv`` no longer held run 9's
figures when the run read it: run 9's ``RECORD=1`` had written them there,
and a ``git checkout`` in that clone during the release run (to take in
the new pictures) put back the committed file, which then held run 7's
figures. This was an error in how the run was handled, not a fault of the
design. The file with run 9's figures is committed, and the top's release
run was started again at 17:02 in the same clone at commit 42bba98, whose
flow, constraints, RTL and sign-off configuration are those of 4030718.

``make handoff HANDOFF_DEPS=`` in run 9's clone (the views collected from
that build without running its stage rules, since the top's release run was
reading the databases) found both sign-off reports made from the present
GDS and wrote 26 views (``HANDOFF PASS: 26 views listed in
build/handoff/MANIFEST.txt``) in 3 s.

The top's release run again, from 17:02 to 18:16, with the clone's run table
holding run 9's figures:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 993 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent); ... [open: tool: sign-off's proofs stop at 20 s of CPU each ...
   PASS  lvs          11 of 11 items passed, 2484 s
   PASS  drc          3 of 3 items passed, 3836 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL baeza_bpa (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

At a release the ``tool:`` row does not hold ``mutants`` open, so the top's
release verdict is FAIL on that check alone. Every other check passed.

Run 10, the release's clean run of commit 9a816fd
-------------------------------------------------

A fresh clone of commit 9a816fd, with an empty ``build/``, ran ``make -j2
signoff RECORD=1`` at eight flow threads from 18:35 to 22:22 (3 h 47 min).
Its flow, constraints, RTL and sign-off configuration are those of run 9's
commit 4030718; the commits between changed CI, the top floorplan check's
``--floorplan`` mode, the netlist BIST's build and the records. A run of the
top's mutants alone (``--only mutants``, 413 s) shared the machine in its
first minutes; nothing else did.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition flow to GDS and views
     - done; ``6_final.def`` and ``6_final.v`` have run 9's checksums
       (``0c2b04ea...`` and ``e63ecdbf...``)
   * - ``signoff run`` of ``bpa_partition``
     - SIGNOFF PASS, 29 checks
   * - top flow to GDS and views
     - done; ``6_final.odb``, ``6_final.def`` and ``6_final.v`` have run 9's
       checksums (``07001e32...``, ``5c0eb96a...``, ``4bdf3945...``)
   * - ``signoff run`` of ``baeza_bpa``
     - SIGNOFF OPEN, 29 checks passed, mutants open (the ``tool:`` row)
   * - strict antenna deck
     - FAIL, 2 gate shapes of one gate, 203.0, as run 9
   * - other own checks
     - check-scan, check-xprop, check-flat-timing, check-clock-tree,
       check-final-floorplan, check-trunk, check-current-density and
       check-flat-ir PASS

.. code-block:: text

   bpa_partition            exit 0  SIGNOFF PASS bpa_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   baeza_bpa                exit 0  SIGNOFF OPEN baeza_bpa (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   check-antenna-strict     exit 2  CHECK antenna_strict FAIL: 2 gate shapes break the antenna rules, worst cumulative metal ratio 203.0
   check-scan               exit 0  CHECK scan PASS
   check-xprop              exit 0  CHECK xprop PASS
   check-flat-timing        exit 0  CHECK flat_timing PASS
   check-clock-tree         exit 0  CHECK clock_tree PASS
   check-final-floorplan    exit 0  CHECK final_floorplan PASS
   check-trunk              exit 0  CHECK trunk PASS
   check-current-density    exit 0  CHECK current_density PASS
   check-flat-ir            exit 0  CHECK flat_ir PASS

Comparison with run 9 and the README. Every figure of both levels'
``report.json`` is equal to run 9's but ``rtl_simulation_s`` (9.48 and
8.66 s in run 9, 8.69 and 9.50 s here), the wall time of the RTL
simulation, which no target reads. The logs of the own checks, with lines
that hold times and paths left out, are equal to run 9's line for line; the
sign-off logs differ only in the order of their notes. ``RECORD=1`` wrote
``runs/signoff.csv`` with no change against the committed file. Some of the
figures, as this run gave them:

.. code-block:: text

   bpa_partition  setup_slack_ns 0.193464  hold_slack_ns 0.103153  placed_cells 37478
                  utilisation_pct 55.805  power_mw 84.121  ir_drop_pct 0.02925
   baeza_bpa      setup_slack_ns 0.425566  hold_slack_ns 0.062907  placed_cells 25897
                  utilisation_pct 75.808  power_mw 380.604  ir_drop_pct 0.80142
                  clock_slew_ps 60.349  excepted_endpoints 372  all_levels_cells 120626
                  die_width_um 4573.92  die_height_um 3046.68

The README's figures, which name run 9, therefore hold for this run. The
release is marked 1.0 at commit 9a816fd, tagged ``v1.0``. The design is not
signed off: the top stays SIGNOFF OPEN on the mutants' ``tool:`` row, and the
strict antenna deck reads one gate at 203.0.

``make handoff HANDOFF_DEPS=`` in this run's clone wrote the 26 views
(``HANDOFF PASS: 26 views listed in build/handoff/MANIFEST.txt``).

``signoff run --release`` then ran on this run's build, each level with its
own ``--out`` (``build/signoff_release/``), side by side from 22:23: the
partition's to 22:42, the top's to 23:26. Both gave what they gave after
run 9:

.. code-block:: text

   SIGNOFF PASS bpa_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   mutants all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   mutants control pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 1 set aside)
   coverage lines pass 99.301 % (at least 90), 568 of 572 covered
   coverage branches pass 98.438 % (at least 90), 252 of 256 covered

   FAIL  mutants      1 of 2 items passed, 1372 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  lvs          11 of 11 items passed, 2635 s
   PASS  drc          3 of 3 items passed, 3736 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL baeza_bpa (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Run 11, the register port's repair (commit 7e17a96)
---------------------------------------------------

Commit 7023fe1 changes ``rtl/bpa_reg_port.sv``, which lies in the top alone
(``reg_port_reset.rst``); 7e17a96 changes documents only. The machine was new
and ``build/`` empty. The partition's stages were built first, from 21:00 at
commit d8159f8, whose partition inputs are those of 7023fe1 (the same input
hashes, so ``make`` reused them); ``make -j2 signoff RECORD=1`` then ran at
eight flow threads from 21:34:48 to 22:53:04 (1 h 18 min), with a clean-clone
CI run and two mutants runs beside the partition's flow before it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - End
   * - partition flow to GDS and views (21:00 to 21:34)
     - done; ``6_final.def`` and ``6_final.v`` checksums (``5fb10451...``,
       ``df855ec9...``) differ from run 9's, and every sign-off figure below
       equals run 9's
     - 21:34
   * - ``signoff run`` of ``bpa_partition``
     - SIGNOFF PASS, 29 checks; setup +0.193464 ns, hold +0.103153 ns,
       84.121 mW, IR drop 0.02925%, as run 9
     - 21:43
   * - top flow to GDS and views
     - done; synthesis 16,048 cells (16,211 in run 9), detailed route with 0
       violations and 0 antenna errors of the router's checker
     - 22:11
   * - ``signoff run`` of ``baeza_bpa``
     - SIGNOFF OPEN, 29 checks passed, mutants open (the ``tool:`` row)
     - 22:43
   * - strict antenna deck, beside the top's sign-off
     - FAIL, 2 gate shapes of one gate, 200.7
     - 22:38
   * - other own checks
     - check-scan, check-xprop, check-flat-timing, check-clock-tree,
       check-final-floorplan, check-trunk, check-current-density,
       check-flat-ir, check-drc-markers and check-reg-port-reset PASS
     - 22:53

.. code-block:: text

   bpa_partition            exit 0  SIGNOFF PASS bpa_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   baeza_bpa                exit 0  SIGNOFF OPEN baeza_bpa (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   check-antenna-strict     exit 2  CHECK antenna_strict FAIL: 2 gate shapes break the antenna rules, worst cumulative metal ratio 200.7
   check-scan               exit 0  CHECK scan PASS
   check-xprop              exit 0  CHECK xprop PASS
   check-flat-timing        exit 0  CHECK flat_timing PASS
   check-clock-tree         exit 0  CHECK clock_tree PASS
   check-final-floorplan    exit 0  CHECK final_floorplan PASS
   check-trunk              exit 0  CHECK trunk PASS
   check-current-density    exit 0  CHECK current_density PASS
   check-flat-ir            exit 0  CHECK flat_ir PASS
   check-drc-markers        exit 0  CHECK drc_markers PASS: 1 marker(s), each at or over its minimum area in build/flowtop/results/ihp-sg13g2/baeza_bpa/base/6_final.gds
   check-reg-port-reset     exit 0  CHECK reg_port_reset PASS

The top's figures against run 9. The netlist change moved the placement, and
with it the worst paths:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (and 10)
     - Run 11
   * - setup slack, slow corner
     - +0.426 ns
     - +0.115 ns (``u_reg_port.access_addr[7]`` to ``read_hold[3]``)
   * - hold slack, fast corner, ``func`` and ``shift``
     - +0.070 and +0.063 ns
     - +0.100 and +0.041 ns (``shift``: ``u_reg_port.ack_level`` to
       ``u_ack_sync.stage1``, both clocks in phase)
   * - flat setup and hold (``make check-flat-timing``)
     - +0.194 and +0.070 ns
     - +0.115 and +0.077 ns
   * - clock insertion and skew, flat
     - 3.265 and 0.596 ns
     - 3.299 and 0.623 ns
   * - clock slew at the top
     - 60.3 ps
     - 62.1 ps
   * - IR drop, top and flat (VDD, VSS)
     - 0.801%; 1.295%, 1.032%
     - 0.788%; 1.267%, 1.004%
   * - current density, flat worst and top Metal1
     - 57.3% and 29.7%
     - 57.2% and 28.9%
   * - logic cells over all levels, top placed cells
     - 120,626 and 25,897
     - 120,449 and 25,523
   * - top utilization, power
     - 75.81%, 380.60 mW
     - 75.78%, 379.91 mW
   * - strict antenna deck
     - 203.0 (``hold10203``'s input)
     - 200.7 (input D of ``u_broadcast.slot_active[58]``, a 225 um net)

The worst setup path now runs from the register port's held address through
the register file's read multiplexer, where a ``sg13g2_nand4_1`` drives
122 fF at 2.19 ns of slew:

.. code-block:: text

     1  122.3485    2.1890    2.0489    9.4654 v _26263_/Y (sg13g2_nand4_1)
                    0.1054    0.0003   10.6315 v u_reg_port.read_hold[3]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)
                                        0.1149   slack (MET)

Each figure meets its limit, and sign-off's electrical check passes at the
top. The bench's times (``steady_start_ns`` 20,826 to 21,506) moved by
680 ns, which is 17 ``reg_clk`` cycles, as each register access now takes
one more ``reg_clk`` cycle to return to idle; the chirp cycles (704) did not
change. ``RECORD=1`` renewed
``runs/signoff.csv`` with these figures.
