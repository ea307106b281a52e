Implementation plan
===================

The block is hardened in two levels. ``bpa_partition`` is placed and routed
once and placed four times in ``baeza_bpa``, whose own logic sits in a
horizontal spine between the partitions.

Partition floorplan
-------------------

The partition is a 2:1 rectangle. Its four bank macros
(RM_IHPSG13_2P_512x32_c2_bm_bist, 685.5 by 219.8 um) sit in the four corners
of the core, flush with its edges. The north pair is placed in R0 and the south
pair in MX, so that the pin edge of every macro faces the centre. All
partition pins lie on the south edge in the gap between the two south macros,
with ``clk`` at the centre of that edge. The lanes sit behind the pins, the
crossbar in the centre, and each bank accumulator along its macro's pin edge.

The outline is sized from the area of the first scan netlist at a starting
utilization of 52%, counting macros, standard cells and tie cells over the core
area. The plan's estimate assumed 5,000 flops and 12,000 other cells. The first
scan netlist at three lanes holds 5,961 scan flops and 16,692 other logic
cells, which gives the outline that is used.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - First scan netlist
   * - Four bank macros
     - 602,600 um2
     - 602,600 um2
   * - Standard cells
     - 464,000 um2
     - about 660,000 um2 with tie cells
   * - Core at 52%
     - 2,026 by 1,013 um
     - 2,205 by 1,100 um (die 2,210 by 1,108 um)

The design is larger than the 81,000 cells first planned (17,000 a partition
and 13,000 in the top). The counts below are logic cells and flip-flops
without buffers and ties, except for the placed count, which holds every cell
but fill, decap and tap cells. The final figures are those of sign-off in run
11 of ``make signoff`` (commit 7e17a96).

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - First synthesis
     - Sign-off synthesis
     - Placed and routed
   * - ``bpa_partition``, one copy
     - 17,000
     - 21,503
     - 26,349
     - 37,478
   * - ``baeza_bpa``, own cells
     - 13,000
     - 9,874
     - 15,053
     - 25,523
   * - Four partitions and the top
     - 81,000
     - 95,886
     - 120,449
     - 175,435

The first synthesis was made on an earlier RTL, before the flow's scan
flops. The size of the design is therefore about 120,000 logic cells, 41,400 of
them unique, and about 175,000 placed cells. The top's placed cells include
its long-net antenna diodes.

The partition routes signals on Metal1 to Metal5. Its grid joins the Metal1
rails to TopMetal1 straps over the whole height, which are the partition's
supply pins. Metal5 straps lie only over the four bank macros, where they
cross the macros' Metal4 supply pins and join the TopMetal1 straps. Elsewhere
Metal5 is left to signals.

Top floorplan
-------------

The top is a 3:2 rectangle. Two partitions sit north of the spine in R0 and two
south of it in MX, so that all four face the spine with their pin edges. The
channel between the two partitions of a row is at most 30 um.

The width follows from the partitions, the channel and the side margins, and is
rounded up to the 0.48 um site. The height is the largest whole number of
3.78 um rows within two thirds of the width. The spine takes the height that
the partition rows and the south and north margins leave, in whole rows.

.. list-table::
   :header-rows: 1

   * - Direction
     - Sum
     - Size
   * - Width
     - 60 + 2,212.0 + 29.5 + 2,212.0 + 60, to the site
     - 4,573.92 um
   * - Height
     - 41.6 + 1,108.4 + 756.0 + 1,108.4 + 32.3
     - 3,046.68 um

The aspect ratio is 1.501 and the die area 13,935,271 um2, within the
specification's 13,950,000 um2. Whole rows allow the ratio to lie up to one
row (0.002) from 3:2, which the top's floorplan check holds. The channels are
29.59 um wide in the final layout.

The spine holds the top's logic from west to east in data-flow order: chirp
input and range-profile macros, rotator, broadcast and scroll control, then
register file, retire collector, output buffer and magnitude output. The chirp
input pins are on the west edge, the magnitude output on the east edge, and the
register and test pins on the south edge. The 25 test nets reach the spine
through the channel between the southern partitions. The 78 register nets run
from the east half of the south edge along the south and east margins, because
the channel has about 74 usable vertical tracks. The top routes signals up to
TopMetal1, and TopMetal2 carries power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 8.474 ns in ``func`` and ``mbist``, 50 ns in ``shift``
     - every register and all 72 SRAM clock pins
   * - ``reg_clk``
     - 40 ns, asynchronous to ``clk``, 50 ns in ``shift``
     - the register port's own registers

Each two-port macro has four clock pins and each single-port macro two, so the
16 two-port and 4 single-port macros give 72 SRAM clock pins. Each port's
``BIST_CLK`` takes the gated clock of its ``CLK``. The pins are balanced with
the flops and not taken early.

The clock enters at the southwest corner. A trunk at twice the minimum width
runs north in the west margin to the spine and east to the spine's centre, then
splits as a balanced H to the four partition clock pins and to the top's own
tree. The own tree reaches eight column taps along the spine through a binary
H. Own sinks that placement leaves outside the spine (four port registers of
``u_reg_port`` beside the register pins in the south and east margins) form
groups within 300 um, and each group gets a chain of its own from the own
root through the central channel or a side margin, whichever is shorter,
ending in a tap beside it (``clock_trunk.tcl``). Until run 5 they hung on a
column tap up to 1.3 mm away, at 967 ps of clock slew. The outer chains keep
the default routing rule: two of them share the channel's south end with the
register port's pins.

In ``shift`` mode both clocks run in phase, so the read data paths from
``u_reg_port.read_hold`` (``clk``) into ``u_reg_port.reg_rdata`` (``reg_clk``)
are timed there, while the functional constraints, which the flow repairs
against, keep the clocks apart. The tree step puts a delay cell
(``sg13g2_dlygate4sd1_1``) ahead of each of the 32 ``reg_rdata`` D pins for
shift-mode hold; in ``func`` the path is bounded by ``set_max_delay 8.0``.

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Share
   * - Insertion, derated
     - 5.1 ns
     - 2.4 ns in the top and 2.4 ns in a partition
   * - Skew, derated
     - 0.7 ns
     - 0.1 ns between partition pins, 0.25 ns inside a partition, about
       0.35 ns of derate on unshared paths

The SRAM read path leaves about 0.8 ns at the slow corner (6.6 ns clock to
output plus 5% derate) when the read data goes straight into a register. The
macros' input hold (up to 1.07 ns on ``DIN`` at the slow corner and 0.46 ns at
the fast one) is met with delay cells sized from their Liberty.

Port budgets count from the mean clock arrival at the port registers, so a
uniform insertion cancels and only the spread of the port registers counts.
The neighbours' interface registers must be clocked at that mean arrival (see
:doc:`integration`).

Power
-----

The supply enters on TopMetal2 through five taps per rail: on the north edge
at 1/6, 1/2 and 5/6 of the width and on the south edge at 1/3 and 2/3. Each
tap is a 30 um square, and each VSS tap lies 100 um east of its VDD tap.
TopMetal2 straps run east to west and drop onto the partitions' and the top's
TopMetal1 straps. Each tap continues as a TopMetal2 stub of the tap's width
across the partition row and 100 um into the spine, where it meets the first
strap of its own rail. The other rail's straps are cut 5 um clear of the stub.
With stubs that stopped at the edge strap, the die was fed only through the
TopMetal1 straps of the margins and the channel, and the spine dropped by 92%
in sign-off's IR check.

The outer stub of each edge whose other rail has no tap beyond it (the western
VDD stubs and the eastern VSS stubs) stops on its rail's first strap over the
partition row instead. Cut across the row, the other rail's straps beyond such
a stub reached a tap only through the partitions' Metal1 rails under it, which
the flat IR check read at 145% of the DC limit.

Sign-off's IR check takes each partition as one node, so it cannot see current
that passes through a partition's grid. ``make check-flat-ir`` therefore solves
both supply nets of the whole die as one resistive network, from the top's and
every partition copy's special wiring, with each cell's workload current at its
place and ideal supplies only at the taps. It holds the drop to the full 1.6%
and the current density to the 60% limit.

The static IR limit of 2% at 1.25 times the peak workload's power is 1.6% at
the workload's own power, since the drop scales with current. It is shared as
1.0% in the top and 0.6% in the partition. Current density on every strap and
via must stay under 60% of the technology LEF's DC limit at 1.25 times the
workload current.

.. list-table::
   :header-rows: 1

   * - Layer
     - DC limit
     - 60%
   * - TopMetal2
     - 16.0 mA/um
     - 9.6 mA/um
   * - TopMetal1
     - 15.0 mA/um
     - 9.0 mA/um
   * - Metal2 to Metal5
     - 2.0 mA/um
     - 1.2 mA/um
   * - Metal1
     - 1.0 mA/um
     - 0.6 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.24 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.84 mA a cut
   * - TopVia2
     - 10.0 mA a cut
     - 6.0 mA a cut

North-south current runs in the stubs and in the partitions' TopMetal1
straps. Sign-off's IR check at the top joins a partition's straps only through
the partition itself, and drawing those straps into the top's grid did not
change its figure, so neither level's own run sees the current in them in
full. The flat IR check above does.

The south margin, below the south partition row, lies outside the TopMetal2
straps' pitch. It carries a VSS and a VDD TopMetal2 strap of its own, 8 um
wide and 6 um apart, over the 5 um that the kit's rule TM2.bR asks beside a
line wider than 5 um (``runs/tm2_wide_space.rst``). The north margin holds
the grid's last VSS strap, 10 um wide, and a VDD strap 5 um wide, 6.72 um
above it. The taps' stubs on each edge join their own rail's margin strap and
cut the other's. A TopMetal1 strap end that stops short of its rail's
TopMetal2 is drawn on to the nearest TopMetal2 strap of that rail
(``flow/baeza_bpa/strap_ends.tcl``). So the west margin's VDD TopMetal1
strap reaches the south margin's VDD strap at y 29.68, and no Metal1 rail
below the partition row feeds it.

Antennas
--------

The partition's abstract states no antenna areas, and the top's wiring may
join a partition pin on any layer before a diode of the top's joins it. So
each level protects its own gates:

- In the partition, placement puts an ``sg13g2_antennanp`` diode beside each
  gate that an input pin drives (218 diodes), so its input gates are
  protected on whatever layer the top's wiring joins a pin.
- In the top, global routing first puts a diode beside each partition input
  (872), beside each gate that a partition drives (164) and beside each gate
  that an input port of the top drives (120), since the SoC's wiring may join
  a port on any layer too.
- After the last repair of global routing, both levels put a diode beside
  each gate behind an input pin and beside SRAM inputs on long nets
  (``late_diodes.tcl``), so that no hold buffer stands between a pin and its
  diode. The partition also puts one beside every standard-cell input on a
  net over 600 um by half perimeter (``LATE_DIODE_LONG_NET``), for gates like
  the scan input that the deck read at 201.9 on a 696 um net while the
  router's checker read 199.48. The top then repairs slew and capacitance on
  the global routes once more (``LATE_REPAIR_DESIGN``, 20% margins), since
  global route's hold buffers come after its own design repair and the
  diodes load the SRAM inputs.

The router's checker reads the cumulative ratios a little lower than the
kit's deck, which counts a diode only where the net reaches it at or below
each layer. The deck had read up to 217 against 200 on nets that the router
had passed. ``repair_antennas -ratio_margin`` does not close that gap in the
installed OpenROAD. On the partition's database after the clock tree, routed
globally, it found the same 57 nets and inserted the same 45 diodes at a
margin of 0 and of 15 (``runs/closure_trials.rst``), so the flows no longer
set it.

Sign-off's antenna check reads the router's model. ``make check-antenna-strict``
runs the kit's antenna deck on the top's GDS, with each partition merged, and
counts a diode only where the net reaches it at or below each layer. It read
ten gates over 200 before the diodes above, six in run 3 and two gate shapes
of one register of the partition (``g_bank[3].u_accumulator/result_zero``,
201.9) in runs 4 and 5 of ``runs/signoff_make.rst``. That gate stands in
``tb/pending``.
