CI on a clean clone
===================

CI had routed the partition to make the top's timing views, and a clean clone
took about 51 minutes. It now writes placement-stage views of the partition
(``make place-views-partition``: ideal clock, wires estimated from placement,
one OpenROAD session a corner), places the top on them in a folder of its own
(``build/ci/flowtop``), and runs ``signoff run --early`` on both placed levels.
The top's early figures therefore rest on an estimated partition view.

A clone of commit 33793c5 with an empty ``build/`` ran ``make -j2 ci`` with
an empty ``HOME``. A whole ``make -j2 signoff`` (eight flow threads a level)
and a mutants run ran on the machine at the same time, so the figures are
those of a loaded machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Start to end
     - Time
   * - partition synthesis
     - 06:26:23 to 06:28:43
     - 2 min 20 s
   * - ``signoff run --only lock,design,bench,coverage,mutants``, top, beside the flow
     - to 06:34:56
     - 8 min 33 s (mutants 508 s)
   * - the same, partition, beside the flow
     - to 06:40:52
     - 5 min 56 s (mutants 354 s)
   * - partition floorplan and placement, with its floorplan check
     - to 06:41:55
     - 13 min 12 s (global placement 6 min 27 s)
   * - placement-stage views, three corners
     - to 06:42:27
     - 32 s
   * - partition ``--early``, top synthesis
     - to 06:44:26
     - 2 min
   * - top floorplan
     - to 06:46:06
     - 1 min 40 s
   * - top placement, with the top's floorplan check
     - to 06:59:53
     - 13 min 47 s (global placement 11 min 36 s)
   * - top ``--early``
     - to 07:00:17
     - 24 s
   * - whole run
     -
     - 33 min 54 s

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 508 s
   PASS  mutants      2 of 2 items passed, 354 s
   PASS  sdc          32 of 32 items passed, 71 s
   PASS  sdc          33 of 33 items passed, 23 s
   real	33m54.317s

The aim of 20 minutes is not met. The critical path is the partition's and
then the top's placement, each about 13 minutes, one after the other, while
the mutants end within the partition's placement. The top's global placement
takes most of its stage, in the routability-driven passes. The run was not
repeated on an idle machine.

The top on its synthesized netlist
----------------------------------

The top's placement was the last 14 minutes of the critical path. CI now
takes the top only to its floorplan (synthesis, floorplan with scan
replacement, macros, pins and the power grid), judges that floorplan with
``check_top_floorplan.py --floorplan``, which leaves out the top's own chains
8 and 9 (stitched at placement) and says so, and runs ``signoff run --early``
on the top's synthesized netlist, with the partition's placement-stage views.
``signoff help early`` states that such a run judges no taps; the floorplan
check judges the top's taps. ``make signoff`` still places, routes and judges
the top whole. The floorplan mode was seen to fail on a copy of a floorplan
with ``u_part0`` moved 20 um (north channel 9.59 um, and with the move the
other way, the west margin and both western SRAMs).

A clone of commit 711d69c with an empty ``build/`` and an empty ``HOME`` ran
``.ci/run`` (``make -j2 ci``) from 12:15:35 to 12:34:08, while run 9 of
``make signoff`` (eight flow threads, at the partition's placement and
detailed route) and a Verilator build of the top's netlist ran on the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - End
   * - ``signoff run --only lock,design,bench,coverage,mutants``, top, then partition
     - 12:29:44 (top mutants 479 s, partition mutants 362 s)
   * - partition synthesis, floorplan and placement with its floorplan check, placement-stage views
     - about 12:31
   * - partition ``--early``
     - 12:31:33
   * - top synthesis and floorplan, the floorplan check
     - 12:33:52
   * - top ``--early`` on the synthesized netlist
     - 12:34:08

.. code-block:: text

   check_floorplan: pass
   N/A   placement    a netlist has no taps to judge
   PASS  lock         2 of 2 items passed, 0 s
   PASS  constrained  26 of 26 items passed, 15 s
   PASS  exceptions   3 of 3 items passed, 16 s
   PASS  sdc          33 of 33 items passed, 16 s
   rc=0 seconds=1113

The whole run took 18 min 33 s on a loaded machine, within the 20 minutes
aimed at. The top's mutants (OPEN, the ``tool:`` row) and the partition's
flow now end within a minute of each other.

Commit 7e17a96, with the register port's reset bench
----------------------------------------------------

CI now also runs ``make check-reg-port-reset selftest-reg-port-reset`` after
the two ``signoff run`` steps. A clone of commit 7e17a96 with an empty
``HOME`` ran ``.ci/run`` from 21:19:39 to
21:29:09, while the partition's flow ran its last stages (detailed route to
GDS) at eight threads:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 339 s
   PASS  mutants      2 of 2 items passed, 194 s
   check_floorplan: pass
   CHECK reg_port_reset PASS
   CHECK selftest-reg-port-reset PASS
   rc=0 seconds=572

The whole run took 9 min 32 s.

Commit c18a44e, documents and one RTL comment
---------------------------------------------

A clone of commit c18a44e with an empty ``HOME`` ran ``.ci/run`` from
01:41:48 to 01:56:13, while a top mutants run (``build/mut_top30``, then
``build/mut_p15g``) and the top's extra-rules DRC run shared the machine:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 475 s
   check_floorplan: pass
   PASS  mutants      2 of 2 items passed, 296 s
   CHECK reg_port_reset PASS
   CHECK selftest-reg-port-reset PASS
   check_floorplan: pass

The run ended with exit status 0 after 14 min 25 s.

A clone of commit 84355ff (records only since c18a44e) ran ``.ci/run`` with
an empty ``HOME`` from 06:56:10 to 07:08:01, beside two deck runs of the
extra DRC rules, and ended with exit status 0 after 11 min 51 s (top mutants
373 s, partition mutants 237 s, both register port checks passing).

Commit 1699c5e, the margin's straps and the own DRC deck
--------------------------------------------------------

A clone of commit 1699c5e with an empty ``HOME`` ran ``.ci/run`` from
13:43:48 to 13:53:45, beside the top's placement and clock tree of run 12 of
``make signoff``. The run now also checks that ``klayout`` is on the path,
and ``make ci`` runs the own DRC deck's self-test:

.. code-block:: text

   PASS tm2_wide_close_in_ind: TM2.bR markers 0, expected 0
   PASS self-test own-decks: 6 cases

The run ended with exit status 0 after 9 min 57 s.

A clone of commit 9f0ae24 (records only since 1699c5e) ran ``.ci/run`` with
an empty ``HOME`` from 15:33:46 to 15:43:46, alone on the machine, and ended
with exit status 0 after 10 min 0 s, the own DRC deck's self-test passing.
