BIST and scan on the final netlists, run 4
==========================================

``scripts/bist_netlist.py`` runs March C- from reset in ``mbist`` mode on each
level's final netlist (sign-off's export of run 4), with the kit's SRAM
models, and again with a copy of one model in which bit 13 of word 301 always
stores a one.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Good run
     - Stuck bit
   * - ``bpa_partition``
     - 4 two-port
     - done after 10,247 cycles, fail low, held 50 cycles
     - fail rose after 1,122 cycles
   * - ``baeza_bpa`` with four partitions
     - 4 single-port, 16 two-port
     - done after 10,251 cycles, fail low, held 50 cycles
     - fail rose after 1,123 cycles

The top's two builds took 3,426 s and 3,258 s in Verilator. ``make
selftest-bist`` failed the check, as it must, on a missing netlist, on a
netlist whose ``bist_done`` is left open, and on a stuck bit at word 600,
which no read reaches.

``make check-scan`` shifted every chain of both final netlists at 50 ns:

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
