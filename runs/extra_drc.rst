The kit's extra DRC rules
=========================

``make signoff`` judges DRC by the kit's main rules only (``extra_rules =
false``), as ``signoff run --release`` does for a design of over 10,000
cells. These runs took the extra rules to the GDS of release 1.0: run 10's
build of commit 9a816fd (``runs/signoff_make.rst``), in its clean clone,
with both layouts unchanged (SHA-256 of the top's merged ``6_final.gds``
starts e3f04d77, the partition's 20a2327d). Each run used a copy of the
level's configuration, outside the repository, with ``extra_rules = true``
and ``patience = 10``, and ran ``signoff run --only drc`` with its own
``--out``. The two ran side by side from 00:56; before that the top's run
shared the machine with a mutants run and a clean-clone CI run.

Partition
---------

``build/drc_extra_part``, started 00:56, ended 03:52 (179 min 35 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10772 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

All nine deck runs (front, back, wells, extra0 to extra5) ended with no
marker. The last to end were extra0 (02:37) and extra4 (03:52).

Top
---

``build/drc_extra_top``, started 23:57 the evening before. Sign-off first
held the GDS to the database (about 20 minutes), then started the nine deck
runs on its checked layout (``drc/checked.gds``). By 03:56, seven had ended
(front 01:43, back 01:52, wells 01:50, extra1 01:32, extra2 00:40, extra3
01:06, extra5 01:18) and extra0 and extra4 were still running, each at 3 h
36 min of CPU. At 05:08, when this record was written, both were still
running at 4 h 51 min (287 min of CPU each), with no other output; the run
was left going until the session stopped it, so these two deck runs have no
result.

The seven that ended gave one marker, in extra5:

.. code-block:: text

   Rule M3.d: 1 error(s)
   category 'M3.d', cell baeza_bpa
   polygon: (842.31,1906.725;842.31,1906.925;842.88,1906.925;842.88,1906.725)

M3.d is the minimum Metal3 area, 0.144 um2; the marker's piece is 0.57 by
0.20 um, 0.114 um2. It lies 0.74 um inside the south edge of ``u_part0``
(placed at (60.00, 1905.985), orientation N), at (782.31, 0.74) in the
partition's own coordinates.

Cause: the checked layout, not the layout
-----------------------------------------

The same place was read in three layouts with KLayout's Python module
(``$PYTHON_EXE``), merging every Metal3 shape that touches the marker:

.. code-block:: text

   top's merged 6_final.gds   (842.31,1906.72;843.025,1906.93)  0.1459 um2
   partition's 6_final.gds    (782.31,0.735;783.025,0.945)      0.1459 um2
   sign-off's checked.gds     (842.31,1906.725;842.88,1906.925) 0.1140 um2

In both GDS files the piece ends on the Metal3 landing pads of a Via2 and a
Via3 cell (``VIA_Via2_YX`` and ``VIA_Via3_XY``, 0.29 by 0.20 um), and the
merged piece is 0.1459 um2, over the rule's 0.144. The checked layout that
sign-off writes holds each partition copy only as the partition's Metal2 and
Metal3 shapes near its edge: inside ``u_part0``'s outline it has 660 Metal2
and 106 Metal3 shapes, and no Via1, Via2 or Via3 shape at all, nor any via
cell. Without the via's pad the piece reads 0.114 um2, and the deck flags
it. The partition's own run of the same rules, on the same partition GDS,
has no marker. An earlier run of these rules on an older top (run 1's
routing, ``runs/signoff_make.rst``) gave one M3.d marker of the same size
(0.114 um2) 0.8 um inside ``u_part1``'s south edge, which fits the same
cause; that layout was not read again.

The marker is therefore a fault of the layout that the command checks, not
of the design, and its row in ``tb/pending`` starts with ``tool:``.

Own check in its place
----------------------

``make check-drc-markers`` (``scripts/check_drc_markers.py``) reads each
minimum-area marker listed in ``tests/cases/top_extra_drc_markers.txt`` and
merges, in the top's merged GDS with every via cell, the shapes of the
marker's layer that touch it; it fails where a merged piece is under the
minimum, where no metal lies under a marker, and on any line that it cannot
read. On run 10's GDS:

.. code-block:: text

   PASS M3.d at (842.310, 1906.725; 842.880, 1906.925): merged piece (842.31,1906.72;843.025,1906.93) of 0.1459 um2, at least 0.144
   CHECK drc_markers PASS: 1 marker(s), each at or over its minimum area in .../6_final.gds

The script run on sign-off's ``checked.gds`` fails, as it should:

.. code-block:: text

   FAIL M3.d at (842.310, 1906.725; 842.880, 1906.925): merged piece (842.31,1906.725;842.88,1906.925) of 0.1140 um2, at least 0.144
   CHECK drc_markers FAIL: 1 of 1 marker(s) under the minimum area in .../checked.gds

``make selftest-drc-markers`` passes only if the check fails without a GDS,
on a line that it cannot read, and on a copy of the marker's surroundings
without the via cells (as the checked layout holds them); it passed on run
10's GDS. The check reads only the markers listed; it is no DRC of its own.

Top of run 11
-------------

The same kind of run took the extra rules to the top of run 11
(``runs/signoff_make.rst``, commit 7e17a96; SHA-256 of the merged
``6_final.gds`` starts 6ecef35a), with the configuration copied outside the
repository and changed to ``extra_rules = true`` and ``patience = 10``, and
``--out build/drc_extra_top11``. It started at 01:40. For its first hours it
shared the machine with two top mutants runs, a clean-clone CI run and the
top's flow on commit c18a44e, whose layout is this one
(``runs/signoff_make.rst``). Sign-off wrote its checked layout at 01:58 and
started the deck runs on it, four at a time. They ended at: extra2 02:12,
extra3 02:26, extra5 02:33, extra1 02:42, front 02:50, wells 02:54, back
02:56. extra0 and extra4 were still running at 06:56, when this record was written, at 4 h 58 min each (4 h 57 min of CPU, 2.2 and 4.7 GB resident, both unchanged since 05:00), with nothing in their logs. Both were left running until the session stopped them, so again they have no result.

The seven that ended gave one marker, in extra5:

.. code-block:: text

   Rule M3.d: 1 error(s)   (extra5.log: "Number of DRC errors for maximum rule set: 1")
   category 'M3.d', cell baeza_bpa
   polygon: (3354.63,1149.045;3354.63,1149.245;3355.2,1149.245;3355.2,1149.045)

The piece is 0.57 by 0.20 um, 0.114 um2, and lies 0.735 um inside the south
edge of ``u_part3`` (placed at (2301.60, 41.58), orientation FS, 1,108.405 um
high), at (1053.03, 0.735) in the partition's own coordinates. It has the
cause of release 1.0's marker. Merged with every Metal3 shape that touches
it, it is 0.1459 um2 in the top's merged GDS and in the partition's GDS, where
one Via2 and one Via3 land on it, and 0.114 um2 in sign-off's
``checked.gds``. Shapes touching a 10 by 8 um box around the marker
(KLayout's Python module):

.. code-block:: text

   top's merged 6_final.gds   Metal2 61   Via2 14   Metal3 27   Via3 4
   sign-off's checked.gds     Metal2 37   Via2  2   Metal3  7   Via3 0

Release 1.0's marker place in ``u_part0`` is not flagged in this run; there
the piece merges to 0.1459 um2 in this checked layout as well.

``tests/cases/top_extra_drc_markers.txt`` now lists both markers. On the top's
merged GDS of run 11:

.. code-block:: text

   PASS M3.d at (842.310, 1906.725; 842.880, 1906.925): merged piece (842.31,1906.72;843.025,1906.93) of 0.1459 um2, at least 0.144
   PASS M3.d at (3354.630, 1149.045; 3355.200, 1149.245): merged piece (3354.63,1149.04;3355.345,1149.25) of 0.1459 um2, at least 0.144
   CHECK drc_markers PASS: 2 marker(s), each at or over its minimum area in build/flowtop/results/ihp-sg13g2/baeza_bpa/base/6_final.gds

and on this run's ``checked.gds``:

.. code-block:: text

   FAIL M3.d at (3354.630, 1149.045; 3355.200, 1149.245): merged piece (3354.63,1149.045;3355.2,1149.245) of 0.1140 um2, at least 0.144
   CHECK drc_markers FAIL: 1 of 2 marker(s) under the minimum area in build/drc_extra_top11/drc/checked.gds

``make selftest-drc-markers`` passed with both markers listed.

Not run
-------

- The kit's density rules (``density = false``); the flow draws no metal
  fill.
