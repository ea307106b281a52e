First sign-off pass on both levels
==================================

The partition was taken to GDS by ``make gds-partition abstract-partition``
(run 4 of :doc:`partition_route`), and the top was then taken to GDS by
``make gds-top`` on the partition's routed views, at eight threads, in a
build folder of its own. Sign-off was run whole on the partition and with
``--only timing,structure,crossings,routing,antenna`` on the top, since a
whole run of the top, with its DRC, did not fit in the time left. The top's
flow files (keep-outs, the reg_clk trunk and repair margins) were changed
while that run was under way, so the committed files are the later ones and
the run is to be repeated from one commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bpa_partition``
     - ``baeza_bpa``
   * - Stage reached
     - GDS, timing views
     - GDS, timing views
   * - Setup WNS, slow, ``func`` (ns)
     - +0.218
     - +0.679
   * - Hold WNS, fast, ``func`` (ns)
     - +0.009
     - +0.088
   * - Hold WNS, ``shift`` (ns)
     - met
     - -0.553 slow, -0.325 fast
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Utilization
     - 55.46%
     - 77% with the partitions as macros
   * - Clock insertion, skew (ns)
     - 1.79, spread 0.17
     - 3.83 latency, 0.657 skew (sign-off, own registers)

.. code-block:: text

   bpa_partition: PASS for lock, design, size, structure, equiv, bench,
   antenna, placement, coverage, crossings, parasitics, electrical, slack,
   corners, grid, constrained, clocks, exceptions, sdc, routing, macros,
   gatesim, power, rtl, mutants, ir, lvs, drc
   ERROR record: runs/signoff.csv has no row for bpa_partition
   SIGNOFF FAIL bpa_partition (not signed off): 28 passed; failed: record

   baeza_bpa (--only): FAIL structure, crossings, slack, clocks, constrained
   figures: setup_slack_ns=0.6792 hold_slack_ns=-0.55313
   clock clk skew 0.496 ns, partition pins 1.586 to 1.602 ns (flow report)
   clock reg_clk skew 0.871 ns (flow report)

The top's misses and their causes stand in ``tb/pending``. Six bits of
``reg_wdata`` are unread, because no register has writable bits above bit 25;
they are now listed as allowed. The partitions' ``scan_out`` pins carry no
arc in the partition's views, since the views are written with ``scan_en``
held low and each chain now ends in an AND with ``scan_en``, so the top's
``scan_out[7:0]`` read as unconstrained and as crossings. The register port
misses hold in ``shift`` mode behind a reg_clk tree that spreads over
0.87 ns, and five of its flops see a 275 ps clock slew at the typical corner.
The clk tree meets its 0.7 ns skew limit in the flow's report (0.496 ns).

The scan shift simulation (``make check-scan`` on the sign-off exports of
both levels, 8 minutes) traces all ten chains, 2,981 and 2,980 flops through
each partition and 1,315 on chains 8 and 9 with two lockup latches on chain 9,
matches the flow's chain listing, and shifts 200 to 1,866 bits through each
with no mismatch. The four-state reset simulation (``make check-xprop``)
finds every control output known after reset at both levels, ``scan_out``
included.

.. code-block:: text

   chain 9: 1315 flops, 2 lockup latches, first u_reg_port.access_write$_DFFE_PP_, last u_broadcast.bin_q[8]$_DFF_P_
   chain 9: 1315 flops, 1866 bits compared, 0 mismatches, 0 unknown
   CHECK scan PASS
   CHECK xprop PASS

The trunk check passes on the final top (12 trunk nets, 7,557 um, every
segment at twice the minimum width outside 22 pin-access pieces), and the
final floorplan check passes on both levels. Not run in this pass: the top's
DRC, LVS, IR, power, gate-level simulation and equivalence, the flat timing
and chip-wide clock check (the ``--only`` export keeps no parasitics), the
current-density check on the top, and ``make signoff`` as one command. The partition's whole run ended after about two hours, 111 minutes of it
DRC, with 28 checks passed, DRC among them, and only ``record`` failed,
since ``runs/signoff.csv`` has no row for the partition yet.
