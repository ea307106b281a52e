# Baeza-BPA

Baeza-BPA is a stripmap SAR backprojection accumulator for an automotive radar
SoC, implemented in IHP SG13G2 at 118 MHz. Range profiles arrive on a 64-bit
AXI4-Stream input, each chirp's rotated samples are added to the pixels on
their range-migration curves in a 64 by 128 image window held in a ring of SRAM
columns, and columns that scroll out are sent as 16-bit magnitudes on a 32-bit
AXI4-Stream output. The block is a top level `baeza_bpa` with four placements
of one hardened partition `bpa_partition` and 20 SRAMs.

![Routed top level](runs/baeza_bpa_route.png)

The picture shows the routed top of run 12: the four partitions, the spine's
cells between and around them, the two SRAMs at each end of the spine, the
TopMetal2 straps with the five supply taps of each rail on the north and
south edges, and in orange the clock trunk from the southwest corner with
its branches and the chain to the register pins on the east margin.

## Targets and results

The figures come from run 12 of `make -j2 signoff RECORD=1` on commit
1699c5e on a new machine, whose `build/` held only the partition's stages,
built just before from the same inputs (`runs/signoff_make.rst`), unless a row
names another run. Run 12 draws the south margin's TopMetal2 straps 6 um
apart, for the kit's rule TM2.bR (`runs/tm2_wide_space.rst`), which changed
the top alone; the partition is run 11's, and its figures equal those of
runs 9 to 11. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and 0.25 ns setup uncertainty, and hold at the fast corner (1.32 V, -40 C)
with 50 ps, in every mode.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock 118 MHz, partition | 8.474 ns | +0.193 ns setup slack, sign-off | run 12, 1699c5e |
| Core clock 118 MHz, top | 8.474 ns | +0.115 ns setup slack on the partition views, sign-off | run 12, 1699c5e |
| Core clock, flat over both levels | 8.474 ns | +0.115 ns (`make check-flat-timing`) | run 12, 1699c5e |
| Register clock 25 MHz, asynchronous | 40 ns | met in every mode; sign-off's crossings check passes | run 12, 1699c5e |
| Scan shift 20 MHz | 50 ns | +22.0 ns setup, +0.041 ns hold | run 12, 1699c5e |
| Hold, every mode, fast corner | 0 ns with 50 ps uncertainty | partition +0.103 ns; top +0.100 ns (`func`), +0.041 ns (`shift`); flat +0.077 ns | run 12, 1699c5e |
| Chirp input, magnitude output, register port budgets | 3.4 ns, 4.2 ns, 45% of 40 ns | met; sign-off's constrained and sdc checks pass at both levels | run 12, 1699c5e |
| Partition utilization at the start | 52% | 52.18% at the floorplan, 52.29% placed, 55.80% routed; outline 2,212.01 by 1,108.40 um (goal at most 2,460,000 um2: 2,451,803) | run 12, 1699c5e |
| Top outline | 3:2 rectangle, at most 13,950,000 um2 | 4,573.92 by 3,046.68 um (1.501:1), 13,935,271 um2 | run 12, 1699c5e |
| Channels between partitions | at most 30 um | 29.59 um north and south (`make check-final-floorplan`) | run 12, 1699c5e |
| Clock insertion, every flop and SRAM clock pin | at most 5.1 ns | 3.299 ns flat, the latest sink, slow corner (`make check-clock-tree`) | run 12, 1699c5e |
| Clock skew, every flop and SRAM clock pin | at most 0.7 ns | 0.623 ns flat; partition spread 0.159 ns from its pin (budget 0.25 ns) | run 12, 1699c5e |
| Clock slew | at most 150 ps | 62.1 ps at the top, 46.4 ps in the partition | run 12, 1699c5e |
| Clock trunks | twice the minimum width | met on every trunk segment (`make check-trunk`) | run 12, 1699c5e |
| Static IR drop at the peak workload's power | 2% per rail flat; shares 1.0% top, 0.6% partition | flat 1.267% VDD, 1.022% VSS; top 0.788%; partition 0.0293% | run 12, 1699c5e |
| Supply current density, every strap and via, at 1.25 times that power | under 60% of the LEF's DC limit | worst 57.2% (a Metal1 rail of `u_part3`, flat); partition Metal1 14.7%, top Metal1 29.0% | run 12, 1699c5e |
| Sustained update rate | at least 80% of 4 x LANES a cycle | 96.97% (704 cycles a chirp, LANES = 3) | bench run `test=workload`, run 12 |
| Cells | about 81,000 and 20 SRAMs | 120,449 logic cells over all levels, 175,435 placed, 20 SRAMs | run 12, 1699c5e |
| Mutants, partition | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20; 26 and 15 on the main bench alone at `--release` | run 12, 1699c5e; `--release` on run 11, 7e17a96 |
| Mutants, top | 26 of 30 and 14 of 20 | 23 of 30 and 14 of 20 (open, a proof limit of the command) | run 12, 1699c5e |
| Line and branch coverage | 90% | partition 99.65% and 99.61%; top 99.67% and 99.10% | run 12, 1699c5e |
| DRC, kit's main rules and its rule TM2.bR | no marker | 0 at both levels | run 12, 1699c5e |
| LVS | pass | pass at both levels | run 12, 1699c5e |
| Strict antenna deck, top with partitions merged | ratio 200 | 1 gate over: 200.7, the D input of a top flop on a 225 um net (open) | run 12, `make check-antenna-strict` |
| Power at the peak workload window | not a target | partition 84.1 mW, top 379.9 mW in all | run 12, 1699c5e |

The sustained update rate comes from the testbench's workload run, whose
geometry is not the nominal one (Baeza-BPA specification, Sizing). Its chirps
use `R0` = 200, `Y0` = 198, `PITCH` = 0, `DCOL` = 0x100, `B0` = 0 and
`NS` = 128, with the antenna 32 to 34 columns ahead of the ring base, so about
100 of a chirp's 8,192 samples fall outside the window's rows.

## Status

The design is not signed off. In run 12 `bpa_partition` is SIGNOFF PASS, as
in runs 4 to 11, with the same figures since run 6. `baeza_bpa` is SIGNOFF
OPEN: every check passes but `mutants`, whose row in `tb/pending` starts with
`tool:` (the command's proofs stop at 20 s of CPU whatever the patience; a
seventh run of the mutants at patience 15 showed the same limit). Of the
project's own checks, all pass in run 12 but the strict antenna deck, which
reads one gate at 200.7 against its ratio of 200 at the top with the
partitions merged. The kit's main antenna rules, which sign-off runs, pass.

Run 12 lays the top out again from the floorplan with the south margin's
TopMetal2 straps 6 um apart (4 um before). The kit's recommended rule TM2.bR
asks at least 5 um beside a line wider than 5 um over a run of more than
50 um; run 11's layout broke it at five places along the south margin, which
sign-off's main rules did not show. Sign-off's `drc` check now runs that rule
as an own deck at both levels, and it finds no marker in run 12
(`runs/tm2_wide_space.rst`). The top's figures are run 11's but for the third
decimal of a few, listed in `runs/signoff_make.rst` (flat VSS drop 1.022%
against 1.004%). `make handoff` wrote the 26 views from run 12's build.
`signoff run --release` and the memory BIST of the final netlists
(`make check-bist`) were not run on run 12's build. On run 11's build
`signoff run --release` gave SIGNOFF PASS on the partition (30 checks) and
SIGNOFF FAIL on `mutants` alone at the top (30 checks passed), and the BIST
passed at both levels (`runs/netlist_sims.rst`). CI on a clean clone of commit 1699c5e took
9 min 57 s (`runs/ci_time.rst`).

Release 1.0 is commit 9a816fd, tagged `v1.0`, the layout of runs 9 and 10
(`runs/signoff_make.rst`). It gave `bpa_partition` SIGNOFF PASS and
`baeza_bpa` SIGNOFF OPEN on the mutants' `tool:` row, with the strict antenna
deck at 203.0, and `signoff run --release` gave SIGNOFF PASS on the partition
and SIGNOFF FAIL on `mutants` alone at the top, with 30 checks passed.
Release 1.0 holds the register port's defect and the margin's close straps.
The design after it, run 12's, is not tagged as a release. Neither is signed
off. The open items are listed below.

## Open items

Open items stand in `tb/pending` with their figures. Rows keyed by a make
target are misses of the project's own checks, and the rows `drc-extra-rules`
and `drc-extra-m3d` are the kit's extra DRC rules, which sign-off leaves out
here.

| Item | Figure | Next step |
|---|---|---|
| Top mutants | 23 of 30 and 14 of 20 (26 and 14 needed) | a fault of the command's proof limit (`tool:` row); better tests for the survivors where the specification allows them. No own check stands in: the row gives for each survivor why no port shows it, by reasoning and, for 7 and 18, a search with the cycle model, which is not a proof |
| Strict antenna deck at the top | 200.7 at input D of `u_broadcast.slot_active[58]`, a 225 um net without a diode (runs 11 and 12; run 9: 203.0 at another gate, gone in run 11) | diodes on top nets from a shorter span than 600 um; a rebuild of the top from global route |
| Kit's extra DRC rules on the top | release 1.0: seven of nine deck runs ended, one marker; extra0 and extra4 not ended after 4 h 51 min. Run 11: the same seven ended, one marker; extra0 and extra4 not ended after 4 h 58 min (`runs/extra_drc.rst`). Not run on run 12's top | a longer run of `--only drc` with them on, alone on the machine |
| Extra rule M3.d at the top | 0.114 um2 on sign-off's checked layouts of release 1.0 and run 11 (one marker each, in `u_part0` and `u_part3`), 0.1459 um2 (at least 0.144) in the merged GDS; the checked layout leaves out the partition's via cells (`tool:` row) | none in the design; `make check-drc-markers` stands in and passes on the GDS of runs 11 and 12 |
| Flat current density | 57.2% of the limit on a Metal1 rail of `u_part3` (runs 11 and 12) | met, with 2.8 points to spare |

Sign-off judges DRC by the kit's main rules (`extra_rules = false` in
both configurations), as a release of over 10,000 cells does, and by one of
the kit's recommended rules, TM2.bR (TopMetal2 space beside a line wider than
5 um), which the main rules leave out and which sign-off runs as an own deck
(`signoff/decks/tm2_wide_space.drc`, item `own/tm2_wide_space`;
`runs/tm2_wide_space.rst`). The kit's other recommended rules are not run.
On the GDS of release 1.0, a run of `--only drc` with the extra rules turned on passed on
the partition (no marker, 10,772 s). On the top, seven of the nine deck runs
ended, with one marker, M3.d, that comes from sign-off's checked layout
leaving out the partition's via cells (the `tool:` row; `make
check-drc-markers` measures the piece at 0.1459 um2 in the merged GDS, over
the rule's 0.144); the other two had not ended after 4 h 51 min. On run
11's top, the same seven deck runs ended with one M3.d marker of the same
cause, in `u_part3`, and extra0 and extra4 had not ended after 4 h 58 min
(`runs/extra_drc.rst`). The extra rules were not run on run 12's top. The
kit's density rules are not run, and the flow draws no metal fill.

## RTL freeze

The RTL is frozen. Commit 7023fe1 is the last that changed the RTL's logic:
the register port's repair for a core reset asserted at the acknowledging
edge (`runs/reg_port_reset.rst`, `make check-reg-port-reset`). Since then
only a comment in `rtl/bpa_reg_port.sv` has changed. The flow's input hashes
count the file's content, so `make` lays the top out again from synthesis
after run 11's build; that rebuild gave run 11's DEF and netlist, and a GDS
that differs only in its time stamps (`runs/signoff_make.rst`). A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit message. Coverage of the RTL by the testbench is judged in CI by
`signoff run --only lock,design,bench,coverage,mutants` on both levels.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bpa_pkg.sv` holds `LANES` |
| `tb/` | the self-checking top-level testbench and its reference model, and the benches of the own checks |
| `model/` | the bit-exact Python reference model and the cycle estimate |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | OpenROAD-flow-scripts configurations and hook scripts of both levels, and the top's ECO stage |
| `designs/`, `signoff/` | sign-off descriptions, configurations and the specification's limits |
| `scripts/` | floorplan checks, the own sign-off checks (register port against a core reset, scan shift, memory BIST, four-state reset, flat timing, clock tree, final floorplan, trunk, current density, flat IR, strict antenna rules) with their self-tests, the hand-off collection, and the sine table generator |
| `doc/` | specification, interface, implementation plan, integration notes, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | the project's own stimulus files with the model's expected output, and the own checks' inputs (DRC markers, the register port of the reset bench's self-test) |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3 and the IHP SG13G2 PDK
in `$PDK_ROOT`.

## Use

The test command, which `.ci/run` calls, is

    make -j2 ci

It runs the model's self-test and cycle estimate, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the register port's
reset bench with its self-test and the own DRC deck's self-test, and beside them the
partition through placement with its floorplan check, the partition's
placement-stage timing views, `signoff run --early` on the placed partition,
the top through its floorplan with its floorplan check (the top's own scan
chains, stitched at placement, left out), and `signoff run --early` on the
top's synthesized netlist. The top's early run rests on a partition view with
an ideal clock and estimated wires, so its figures are estimates. A clean
clone of commit 7e17a96 took 9 min 32 s beside the partition's flow
(`runs/ci_time.rst`), within the 20 minutes aimed at. Results go to
`build/`.

The main flow targets are listed below. Each stage reruns only when the
content of its inputs changes.

| Target | Result |
|---|---|
| `make gds-partition` | the partition routed, with its GDS, netlist and parasitics |
| `make abstract-partition` | the partition's LEF and one Liberty view per corner, each in its own session, from the routed database |
| `make gds-top` | the top routed with the partitions' views, the ECO stage on the routed top when `TOP_ECO = 1` (off, see `runs/closure_trials.rst`), its GDS with the partitions merged, and its own views |
| `make -j2 signoff` | both levels to GDS, `signoff run` on each level in `func`, `shift` and `mbist` (the partition's beside the top's flow), the strict antenna deck beside the top's run, then the other own checks; `RECORD=1` renews `runs/signoff.csv`. From an empty `build/` run 9 took 4 h 7 min, the top's sign-off 63 minutes of it; run 11 took 1 h 53 min, the top's sign-off 32 minutes of it; run 12 took 2 h 15 min, the top's sign-off 35 minutes of it |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff/`, listed in its `MANIFEST.txt`, after the stages and sign-off runs that they need (see `doc/integration.rst`) |
| `make check-reg-port-reset` | the top's RTL with a core reset asserted before, at and after the acknowledging edge of a write and a read, with `reg_ack` forced to resolve it late at the edge (`tb/reg_port_reset_tb.sv`) |
| `make check-bist` | memory BIST on the final netlists of both levels, and a run with a stuck SRAM bit that must raise `bist_fail` |
| `make selftest-scan selftest-xprop selftest-bist phys-selftests selftest-antenna-strict selftest-drc-markers selftest-own-decks selftest-reg-port-reset selftest-handoff` | each own check run on a damaged input, passing only when the check fails; `selftest-own-decks` runs sign-off's own DRC deck on drawn cases, which it must mark or pass |
