Register port against a core reset at the acknowledging edge
=============================================================

Cause
-----

``rst_n`` is asserted asynchronously, and the register port takes it into
``reg_clk`` through its own reset synchronizer (``u_core_ready_sync``), which
the raw ``rst_n`` clears at once. Up to commit d8159f8 three groups of
``reg_clk`` registers sampled that synchronizer's output, each on its own:
the request flag (its clear), ``reg_ack`` (its set) and the 32 ``reg_rdata``
registers (their load). When ``rst_n`` falls inside the setup and hold window
of the edge that completes an access, they can resolve the fall differently.
With ``reg_ack`` set and the request flag still high, the master sees a
complete handshake, the ``clk`` side carries the old access out a second time
after the release, and its acknowledge answers the master's next request,
which is never made. With ``reg_ack`` and some ``reg_rdata`` bits apart, a
read returns a mix of two words. Sign-off's crossings check does not judge
reset-domain crossings, and two-state RTL simulation cannot make the
registers disagree, so neither showed it.

Fix
---

Commit 7023fe1 lets ``reg_ack`` alone sample the synchronizer. The request
flag clears from ``reg_ack``, one ``reg_clk`` edge later than before, and
``reg_rdata`` loads whenever the request and the synchronized acknowledge are
high and ``reg_ack`` is low, with no term on the reset. An access that meets
the assertion is either acknowledged and not repeated, or not acknowledged
and carried out once more after the release. At the rated clocks ``reg_ack``
still rises at the fourth ``reg_clk`` edge after ``reg_req`` rises; it now
falls at the eighth edge after ``reg_req`` rises, or at the first edge after
``reg_req`` falls if that is later. For a master that drops ``reg_req`` at the
first edge at which it sees ``reg_ack``, that is one edge later than before.
The crossing entry of the synchronizer in ``signoff/baeza_bpa.toml`` gives
this as its reason.

Test
----

``tb/reg_port_reset_tb.sv`` (``make check-reg-port-reset``, in CI and in
``make signoff``) runs the top's RTL with Verilator. For a write and a read of
``R0`` it lets ``rst_n`` fall 0.2 ns before the acknowledging edge, at that
edge with ``reg_ack`` forced to resolve the fall late, and 0.2 ns after it. It
checks on the ``clk`` side's access strobe and at the ports that every access
is carried out with its own fields before its acknowledge, that none is
carried out after its acknowledge, that ``reg_ack`` rises only with a request,
and that reads return the register's value at the moment they were carried
out. The self-test (``make selftest-reg-port-reset``) runs it on the port of
commit d8159f8, kept as ``tests/cases/bpa_reg_port_split_decision.sv``.

.. list-table::
   :header-rows: 1

   * - Port
     - Cases passed
     - Failures
   * - d8159f8 (three registers sample the reset)
     - 4 of 6 (before and after the edge)
     - ``write_split``: write carried out again after its acknowledge,
       ``reg_ack`` rising with no request, ``R0`` reading 0x5A7 instead of
       its reset value 0x040 twice. ``read_split``: read carried out again,
       ``reg_ack`` with no request, the read returning 0x0C3 (the previous
       read's word) instead of 0x39C
   * - 7023fe1 (``reg_ack`` alone samples it)
     - 6 of 6
     - none; 8 s for the build and the run

.. code-block:: text

   BENCH FAIL at 14308.349 ns: access to 10 (write 1) carried out with no request outstanding: repeated after its acknowledge
   BENCH FAIL at 14421.300 ns: reg_ack rose with no request
   BENCH FAIL at 19741.300 ns:  read_ split: the read under test returned 000000c3, expected 0000039c

On the mended RTL, ``signoff run --only design,bench,coverage`` on the top
passed its nine bench runs (704 cycles a chirp, as before) with lines at
99.67% and branches at 99.10%. ``--only mutants`` drew the same 30 and 20
mutants with the same seven and six survivors (23 of 30 and 14 of 20,
``build/mut_top26``, 268 s); a sixth run at patience 15 showed the same proof
limits (51 proofs at 20 s of CPU, 15 at 30 s; ``build/mut_p15f``, 323 s).

Layout
------

The port lies in the top alone, so the partition's RTL, netlist and layout
are unchanged. Run 11 of ``make -j2 signoff RECORD=1`` (commit 7e17a96,
``signoff_make.rst``) laid the top out again from synthesis with the repaired
port and signed off both levels:

.. code-block:: text

   bpa_partition            exit 0  SIGNOFF PASS bpa_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   baeza_bpa                exit 0  SIGNOFF OPEN baeza_bpa (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   check-antenna-strict     exit 2  CHECK antenna_strict FAIL: 2 gate shapes break the antenna rules, worst cumulative metal ratio 200.7
   check-reg-port-reset     exit 0  CHECK reg_port_reset PASS

The top's synthesis gave 16,048 cells against 16,211 in run 9. The
partition's figures equal run 9's. The top's worst setup path now runs from
the port's held address to ``read_hold`` (+0.115 ns, +0.426 ns in run 9), and
its worst hold path in ``shift`` from ``ack_level`` to the acknowledge
synchronizer (+0.041 ns, +0.063 ns in run 9). Both meet their limits. The
strict antenna deck reads one gate at 200.7 in the new placement, where run
9's 203.0 gate is gone (``tb/pending``). No ECO or metal-change script of the
earlier layout is made obsolete by this run: the top's ECO stage stays in the
flow, off, as before.
