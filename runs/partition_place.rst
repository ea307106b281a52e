Partition placement
===================

The partition was taken from the RTL at three lanes through synthesis, scan
replacement, floorplan, power grid, pin placement, global and detailed
placement with ``repair_design`` and ``repair_timing`` (``make
place-partition``, six threads, about six minutes).

.. code-block:: text

   worst slack max 0.488
   tns max 0.000
   Design area 1269387 um^2 52% utilization.
   outline 2210.37 x 1107.59 um, core 2205.12 x 1099.98 um, starting utilization 52.14% (floorplan), 52.33% placed

The outline is 2,210 by 1,108 um instead of the planned 2,030 by 1,015 um,
because the partition holds 5,961 scan flops and 16,692 other logic cells
instead of about 5,000 and 12,000. The top grows to match.

Three problems were met and fixed in the scripts:

* The power grid ran twice, once from the project's script and once from the
  flow after it, and the second run reached 24 GB in 35 minutes. The script now
  defines the grid only.
* The kit has no flip-flop without a reset pin, so each register without reset
  takes a tie cell (6,308 in the partition). Added after the floorplan was
  sized, they moved the start to 53.7%. They are now split before sizing, so
  the 52% includes them.
* About 3,900 buffers added during placement had no supply connection, which
  the floorplan check reported. The repair hook now runs ``global_connect``.

The worst path (+0.49 ns) runs from a lane queue's read pointer through nine
``buf_1`` fan-out buffers and the crossbar to bank 3's accumulator, about 1 mm
away. The next is the SRAM read into its register (+0.61 ns). Hold (-0.246 ns
at the fast corner) is left for the repair after the clock tree.

The floorplan check (``scripts/check_floorplan.py``) was seen to fail on a copy
of the placed database with the south-west macro turned from MX to R0 and
unfixed: it reported five failures (orientation, fixed status, pin edge, and
the ``clk`` pin twice). It also failed for real on ``clk`` placed at x = 73 um
and on supply pins without a net, both fixed before this run. Not run yet:
clock tree, routing, IR drop, current density, DRC and LVS.
