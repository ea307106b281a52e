Second sign-off pass on both levels
===================================

The partition's layout is that of run 4 of :doc:`partition_route`. Its views
were written again by ``make abstract-partition`` with ``scan_en`` and
``bist_mode`` left free, so that they carry the arcs to ``scan_out`` and the
checks at ``scan_in``. The top was then rebuilt by ``make gds-top`` at eight
threads from commit ce97c84's flow files, in ``build/flowtop``, with three
changes against the first pass.

- Each supply tap's TopMetal2 stub runs across the partition row and 100 um
  into the spine. The stubs of the first pass ended on the edge strap in the
  margin, and the top's IR check read 91.6% on VDD and 15.1% on VSS.
- ``reg_clk`` has a trunk chain to each group of its registers, balanced to
  the clock target, in place of one tap. The flow repairs hold between
  ``clk`` and ``reg_clk`` as well, since ``shift`` runs both in phase.
- The top keeps 15% of Metal2 and Metal4 at global route. One channel cell at
  the south edge overflowed with the floorplan's 30%.

The partition passed a whole ``signoff run`` (SIGNOFF PASS, 29 checks), after
its figures were recorded by a run with ``--record``. The top was run with
every check but ``drc`` and with ``--record``, and ``drc`` in a run of its
own, which had not ended when this record was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bpa_partition``
     - ``baeza_bpa``
   * - Stage reached
     - GDS, timing views
     - GDS, timing views
   * - Setup WNS, slow, sign-off (ns)
     - +0.218
     - +0.900
   * - Hold WNS, every mode and corner, sign-off (ns)
     - +0.009
     - +0.083
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - DRC (kit deck)
     - 0
     - run not ended
   * - Static IR drop, VDD and VSS
     - passed (0.6% limit)
     - 0.489% and 0.416% (1.0% limit)
   * - Utilization
     - 55.45%
     - 76.99% with the partitions as macros
   * - Cell area (um2)
     - 743,880
     - 382,276 outside the partitions

.. code-block:: text

   SIGNOFF PASS bpa_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   baeza_bpa: PASS ir  drop/VDD 0.48917 % (at most 1), 5.87 mV at clkload211 (1995.82, 1361.25)
   baeza_bpa: PASS ir  drop/VSS 0.41567 % (at most 1), 4.99 mV
   baeza_bpa: FAIL electrical  fanout/func/slow_1p08V_125C 1 pins over; worst reg_clk_entry_0/X 18 (at most 8)
   figures: setup_slack_ns=0.90024 hold_slack_ns=0.083385 power_mw=322.51 sustained_update_pct=96.97

The new views removed the first pass's crossing and unconstrained misses at
``scan_out[7:0]``, and the ``shift`` hold miss and the ``reg_clk`` slew miss
are gone. Apart from the pending rows that no longer fail, the top's run
failed ``electrical``, ``levels`` and ``record``. ``reg_clk_entry_0`` drove one
trunk chain for each of the 18 register groups, a fanout of 18 against 8. The
trunk script now hangs the groups on splitters of eight, and the top is being
rebuilt from the clock tree. ``levels`` read the partition's ``--record`` run,
whose report had failed only on its then stale pending row. The whole
partition run that passed was made after it. ``record`` failed only on its
stale pending row, since the run wrote the top's figures to
``runs/signoff.csv``.

Before the flow was changed, the tap stubs were tried outside ``make`` with a
static OpenROAD analysis of the first pass's routed top, fed at the ten taps
with sign-off's instance powers. Drawing the partitions' TopMetal1 straps into
the top's grid left VDD at 91.6%, stubs of 350 um gave 2.9% with the spine as
the worst region, and stubs into the spine gave 0.45% on VDD and 0.34% on VSS.

The project's own checks were run on these exports and this top database,
and each passed.

.. code-block:: text

   flat timing: slow setup WNS 0.218 ns, slow hold 0.164 ns, fast setup 2.849 ns, fast hold 0.013 ns, 0 failing endpoints
   clk: insertion 3.307 ns (limit 5.1), skew 0.618 ns (limit 0.7) over 26398 registers and 72 SRAM clock pins
   reg_clk: insertion 3.312 ns, skew 0.494 ns over 78 registers
   clk: partition pins 1.680 to 1.688 ns, apart 0.008 ns (limit 0.1)
   top worst strap: 40.5% of the DC limit on Metal1; worst via: 27.6% on TopVia2
   scan: ten chains, 0 mismatches; xprop: every control output known after reset at both levels
   CHECK flat_timing PASS, clock_tree PASS, final_floorplan PASS, trunk PASS,
   CHECK current_density PASS, scan PASS, xprop PASS

Not run in this pass: ``make signoff`` as one command, and the top's DRC to
its end. The top's mutant score stays at 23 of 30, as listed in
``tb/pending``.

Rebuilt top with the reg_clk splitters
--------------------------------------

The top was rebuilt from the clock tree by ``make gds-top`` at commit
258cb1c's trunk script (the splitter change), and sign-off was run with
``--only electrical,slack,clocks,routing,antenna``. Electrical now passes but
for the removed pending row, and slack, clocks, routing and antenna pass.
The IR, LVS, own checks and the DRC run above were made on the layout before
this change, and have not been repeated on it.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   FAIL  electrical   28 of 29 items passed (only the stale pending row fanout/*)
   PASS  clocks       24 of 24 items passed
   figures: setup_slack_ns=0.82189 hold_slack_ns=0.080143
