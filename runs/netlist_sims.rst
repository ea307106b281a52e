BIST and scan on the final netlists
===================================

``scripts/bist_netlist.py`` runs March C- from reset in ``mbist`` mode on each
level's final netlist (sign-off's export), with the kit's SRAM models, and
again with a copy of one model in which bit 13 of word 301 always stores a
one. The rows are those of run 9 (commit 4030718, the closing run): the
partition's exported netlist of run 9 is the same file as run 7's (equal
checksums), so its row is run 7's simulation; the top's row is run 9's own
netlist, simulated after the fix below.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Good run
     - Stuck bit
   * - ``bpa_partition``, runs 7 and 9
     - 4 two-port
     - done after 10,247 cycles, fail low, held 50 cycles
     - fail rose after 1,122 cycles
   * - ``baeza_bpa`` with four partitions, run 9
     - 4 single-port, 16 two-port
     - done after 10,251 cycles, fail low, held 50 cycles
     - fail rose after 1,123 cycles

The partition's run 7 builds took 849 s and 933 s:

.. code-block:: text

   good run: bist_done 1, bist_fail 0 after 10247 cycles
   good run: result held for 50 of 50 cycles
   stuck run: bist_done 1, bist_fail 1 after 10247 cycles, bist_fail rose after 1122 cycles
   BIST PASS

The top's first run on run 7's netlist did not end. Its two Verilator
builds, started beside run 7's top sign-off and then beside the
``--release`` runs, had their compilers killed by the kernel for memory
(15.7 GB each), and the good run's build stopped at the script's time-out:

.. code-block:: text

   FAIL verilator stopped (time-out) after 4054 s, see build/netlistsims/bist_top/good/build.log
   BIST FAIL

The cause was Verilator's grouping: it joins its split C++ files into as
many files as it has build jobs, so each of the top's two compilers took half
of 505 MB of C++ at once. Compiling at ``-O0`` did not help (a compiler stood
at 12.4 GB, still growing, when it was stopped). The script now asks for 32
groups (``--output-groups 32``). Run again on run 7's top netlist, beside run
9 of ``make signoff``, the largest process of the check peaked at 5.4 GB, and
it passed in one hour:

.. code-block:: text

   good run: build 2785 s, simulation 806 s
   good run: bist_done 1, bist_fail 0 after 10251 cycles
   good run: result held for 50 of 50 cycles
   stuck run: RM_IHPSG13_1P_core_behavioral_bm_bist.v (model of 4 RM_IHPSG13_1P_512x32_c2_bm_bist) stores bit 13 of word 301 as 1
   stuck run: build 2647 s, simulation 816 s
   stuck run: bist_done 1, bist_fail 1 after 10251 cycles, bist_fail rose after 1123 cycles
   BIST PASS

Run 9's top netlist, with run 9's partition netlist, passed the same way,
beside run 9's top sign-off and strict antenna deck:

.. code-block:: text

   good run: build 2832 s, simulation 794 s
   good run: bist_done 1, bist_fail 0 after 10251 cycles
   good run: result held for 50 of 50 cycles
   stuck run: build 2825 s, simulation 792 s
   stuck run: bist_done 1, bist_fail 1 after 10251 cycles, bist_fail rose after 1123 cycles
   BIST PASS

Run 11's netlists (commit 7e17a96, the top with the repaired register port)
passed ``make check-bist BIST_JOBS=4`` from 23:02 to 23:35, beside the
partition's ``--release`` run:

.. code-block:: text

   bpa_partition  good run: build 201 s, simulation 23 s
                  good run: bist_done 1, bist_fail 0 after 10247 cycles
                  stuck run: bist_done 1, bist_fail 1 after 10247 cycles, bist_fail rose after 1122 cycles
   baeza_bpa      good run: build 821 s, simulation 372 s
                  good run: bist_done 1, bist_fail 0 after 10251 cycles
                  good run: result held for 50 of 50 cycles
                  stuck run: build 792 s, simulation 376 s
                  stuck run: bist_done 1, bist_fail 1 after 10251 cycles, bist_fail rose after 1123 cycles
   CHECK bist PASS

``make
selftest-bist`` failed the check, as it must, on a missing netlist, on a
netlist whose ``bist_done`` is left open, and on a stuck bit at word 600,
which no read reaches.

``make check-scan`` in run 9, as in run 7, shifted every chain of both final netlists at
50 ns (3,181 clocks; in run 9 the simulations took 175 s for the partition
and 1,041 s for the top), with the lengths and order of run 4:

.. code-block:: text

   chain lengths: 2981, 2980, 2981, 2980, 2981, 2980, 2981, 2980, 1315, 1315 flops
   shift cycles a pattern: 2981, the length of chain 0
   chain 9: 1315 flops, 2 lockup latches
   SCAN PASS

A copy of run 4's top netlist with one broken chain was shifted the same way
(``damage_netlist.py ... cut-scan-input 8 --block``, now a case of ``make
selftest-scan``). The scan input of ``u_rotator.item_s6[2]``, the 50th flop of
chain 8, was left open. The check failed, as it must, in 1,030 s:

.. code-block:: text

   FAIL chain 8: u_rotator.out_bin[7]$_DFF_PN0_ reaches no scan input and no scan_out port
   FAIL baeza_bpa: 1265 scan flops are on no chain, among them _26921_, part_done_q[2]$_DFF_PN0_, part_fail_q[0]$_DFF_PN0_
   chain 9: 1315 flops, 1866 bits compared, 0 mismatches, 0 unknown
   SCAN FAIL

The other nine chains still shifted without a mismatch.
