# Baeza-BPA

Baeza-BPA is a stripmap SAR backprojection accumulator for an automotive radar
SoC, implemented in IHP SG13G2 at 118 MHz. Range profiles arrive on a 64-bit
AXI4-Stream input, each chirp's rotated samples are added to the pixels on
their range-migration curves in a 64 by 128 image window held in a ring of SRAM
columns, and columns that scroll out are sent as 16-bit magnitudes on a 32-bit
AXI4-Stream output. The block is a top level `baeza_bpa` with four placements
of one hardened partition `bpa_partition` and 20 SRAMs.

![Routed top level](runs/baeza_bpa_route.png)

The picture shows the routed top of run 9: the four partitions, the spine's
cells between and around them, the two SRAMs at each end of the spine, the
TopMetal2 straps with the five supply taps of each rail on the north and
south edges, and in orange the clock trunk from the southwest corner with
its branches and the chain to the register pins on the east margin.

## Targets and results

The figures come from run 9 of `make -j2 signoff RECORD=1`, the closing
clean-clone run of commit 4030718 (`runs/signoff_make.rst`), unless a row
names another run. Run 10, the clean run of release 1.0 (commit 9a816fd),
gave every sign-off figure in this table again. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV
and 0.25 ns setup uncertainty, and hold at the fast corner (1.32 V, -40 C)
with 50 ps, in every mode.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock 118 MHz, partition | 8.474 ns | +0.193 ns setup slack, sign-off | run 9, 4030718 |
| Core clock 118 MHz, top | 8.474 ns | +0.426 ns setup slack on the partition views, sign-off | run 9, 4030718 |
| Core clock, flat over both levels | 8.474 ns | +0.194 ns (`make check-flat-timing`) | run 9, 4030718 |
| Register clock 25 MHz, asynchronous | 40 ns | met in every mode; sign-off's crossings check passes | run 9, 4030718 |
| Scan shift 20 MHz | 50 ns | +22.3 ns setup, +0.063 ns hold | run 9, 4030718 |
| Hold, every mode, fast corner | 0 ns with 50 ps uncertainty | partition +0.103 ns; top +0.070 ns (`func`), +0.063 ns (`shift`); flat +0.070 ns | run 9, 4030718 |
| Chirp input, magnitude output, register port budgets | 3.4 ns, 4.2 ns, 45% of 40 ns | met; sign-off's constrained and sdc checks pass at both levels | run 9, 4030718 |
| Partition utilization at the start | 52% | 52.18% at the floorplan, 52.29% placed, 55.80% routed; outline 2,212.01 by 1,108.40 um (goal at most 2,460,000 um2: 2,451,803) | run 9, 4030718 |
| Top outline | 3:2 rectangle, at most 13,950,000 um2 | 4,573.92 by 3,046.68 um (1.501:1), 13,935,271 um2 | run 9, 4030718 |
| Channels between partitions | at most 30 um | 29.59 um north and south (`make check-final-floorplan`) | run 9, 4030718 |
| Clock insertion, every flop and SRAM clock pin | at most 5.1 ns | 3.265 ns flat, the latest sink, slow corner (`make check-clock-tree`) | run 9, 4030718 |
| Clock skew, every flop and SRAM clock pin | at most 0.7 ns | 0.596 ns flat; partition spread 0.159 ns from its pin (budget 0.25 ns) | run 9, 4030718 |
| Clock slew | at most 150 ps | 60.3 ps at the top, 46.4 ps in the partition | run 9, 4030718 |
| Clock trunks | twice the minimum width | met on every trunk segment (`make check-trunk`) | run 9, 4030718 |
| Static IR drop at the peak workload's power | 2% per rail flat; shares 1.0% top, 0.6% partition | flat 1.295% VDD, 1.032% VSS; top 0.801%; partition 0.0293% | run 9, 4030718 |
| Supply current density, every strap and via, at 1.25 times that power | under 60% of the LEF's DC limit | worst 57.3% (a Metal1 rail of `u_part3`, flat); partition Metal1 14.7%, top Metal1 29.7% | run 9, 4030718 |
| Sustained update rate | at least 80% of 4 x LANES a cycle | 96.97% (704 cycles a chirp, LANES = 3) | bench run `test=workload`, run 9 |
| Cells | about 81,000 and 20 SRAMs | 120,626 logic cells over all levels, 175,809 placed, 20 SRAMs | run 9, 4030718 |
| Mutants, partition | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20; 26 and 15 on the main bench alone at `--release` | run 9 and its `--release`, 4030718 |
| Mutants, top | 26 of 30 and 14 of 20 | 23 of 30 and 14 of 20 (open, a proof limit of the command) | run 9, 4030718 |
| Line and branch coverage | 90% | partition 99.65% and 99.61%; top 99.67% and 99.10% | run 9, 4030718 |
| DRC, kit's main rules | no marker | 0 at both levels | run 9, 4030718 |
| LVS | pass | pass at both levels | run 9, 4030718 |
| Strict antenna deck, top with partitions merged | ratio 200 | 1 gate over: 203.0, a top hold delay cell's input (open) | run 9, `make check-antenna-strict` |
| Power at the peak workload window | not a target | partition 84.1 mW, top 380.6 mW in all | run 9, 4030718 |

The sustained update rate comes from the testbench's workload run, whose
geometry is not the nominal one (Baeza-BPA specification, Sizing). Its chirps
use `R0` = 200, `Y0` = 198, `PITCH` = 0, `DCOL` = 0x100, `B0` = 0 and
`NS` = 128, with the antenna 32 to 34 columns ahead of the ring base, so about
100 of a chirp's 8,192 samples fall outside the window's rows.

## Status

The design is not signed off. `bpa_partition` is: SIGNOFF PASS in runs 4 to
10, with the same layout since run 6. `baeza_bpa` is SIGNOFF OPEN in runs 9 and 10:
every check passes but `mutants`, whose row in `tb/pending` starts with
`tool:` (the command's proofs stop at 20 s of CPU whatever the patience; a
fifth run of the mutants at patience 15 showed the same limit). Of the project's own checks,
all pass in run 9 but the strict antenna deck, which reads one gate at
203.0 against its ratio of 200 at the top with the partitions merged; the
kit's main antenna rules, which sign-off runs, pass, and sign-off's antenna
check now sees the partition's inputs through the gate areas in its
abstract.

Closed in run 9: the strict antenna deck's two gates of run 7 (259.5 behind
a partition pin, 200.1 on a long top net). Closed in run 7 and held in run
9: the top's electrical limits, clock slew, shift-mode hold, flat skew and
flat timing, the top's DRC and LVS, the 3:2 outline, the peak-window power,
IR drop and current density at both levels and flat, and every floorplan,
trunk, scan and four-state check. The memory BIST of run 9's top netlist
passes (`runs/netlist_sims.rst`). CI on a clean clone took 18 min 33 s
(`runs/ci_time.rst`).

Release 1.0 is commit 9a816fd, tagged `v1.0`. Its clean run, run 10 of
`make -j2 signoff RECORD=1` from a fresh clone with an empty `build/`
(`runs/signoff_make.rst`), rebuilt both levels to the same databases as
run 9 (equal checksums of the final DEF, netlist and top database) and gave
every sign-off figure of both levels equal to run 9's, so the figures above
stand for the release; only the RTL simulation's wall time differed. Its
verdicts are those of run 9: `bpa_partition` SIGNOFF PASS, `baeza_bpa`
SIGNOFF OPEN on the mutants' `tool:` row, and every own check passing but
the strict antenna deck at 203.0. Later commits change records and the rows
of `tb/pending`, and add the own check `make check-drc-markers` to the list
that `make signoff` runs (`runs/extra_drc.rst`; it passes on run 10's GDS);
no input of the design or the flow has changed.

After run 9, `signoff run --release` on the partition gave SIGNOFF PASS (30
checks; 26 of 30 and 15 of 20 mutants, lines 99.30% and branches 98.44% on
the main bench alone). On the top it gave SIGNOFF FAIL on `mutants` alone
(23 of 30, the check that the `tool:` row holds open in the runs that are
not a release), and 30 checks passed, DRC and LVS among them
(`runs/signoff_make.rst`; a first attempt also failed `record`, because its
clone's run table had been put back to run 7's figures during the run).

`signoff run --release` on run 10's build gave the same: SIGNOFF PASS on the
partition, and on the top SIGNOFF FAIL on `mutants` alone with 30 checks
passed.

Release 1.0 is therefore not signed off. The open items are listed below.

## Open items

Open items stand in `tb/pending` with their figures. Rows keyed by a make
target are misses of the project's own checks, and the rows `drc-extra-rules`
and `drc-extra-m3d` are the kit's extra DRC rules, which sign-off leaves out
here.

| Item | Figure | Next step |
|---|---|---|
| Top mutants | 23 of 30 and 14 of 20 (26 and 14 needed) | a fault of the command's proof limit (`tool:` row); better tests for the survivors where the specification allows them. No own check stands in: the row gives for each survivor why no port shows it, by reasoning and, for 7 and 18, a search with the cycle model, which is not a proof |
| Strict antenna deck at the top | 203.0 at the input of the top's hold delay cell `hold10203` on `u_scroll_ctrl.retire_waiting`, a 152 um net without a diode | a diode beside each hold delay cell's input, or long-net diodes from a shorter span; a rebuild of the top from global route |
| Kit's extra DRC rules on the top | release 1.0: seven of nine deck runs ended, one marker; extra0 and extra4 not ended after 4 h 51 min (`runs/extra_drc.rst`) | a longer run of `--only drc` with them on, alone on the machine |
| Extra rule M3.d at the top | 0.114 um2 on sign-off's checked layout, 0.1459 um2 (at least 0.144) in the merged GDS; the checked layout leaves out the partition's via cells (`tool:` row) | none in the design; `make check-drc-markers` stands in and passes |
| Flat current density | 57.3% of the limit on a Metal1 rail of `u_part3` | met, with 2.7 points to spare |

Sign-off judges DRC by the kit's main rules only (`extra_rules = false` in
both configurations), as a release of over 10,000 cells does. On the GDS of
release 1.0, a run of `--only drc` with the extra rules turned on passed on
the partition (no marker, 10,772 s). On the top, seven of the nine deck runs
ended, with one marker, M3.d, that comes from sign-off's checked layout
leaving out the partition's via cells (the `tool:` row; `make
check-drc-markers` measures the piece at 0.1459 um2 in the merged GDS, over
the rule's 0.144); the other two had not ended after 4 h 51 min
(`runs/extra_drc.rst`). The kit's
density rules are not run, and the flow draws no metal fill.

## RTL freeze

The RTL is frozen at commit a43855f, the last that changed `rtl/`. A later
RTL change needs a reason from a report, a review or a failing test, written
in its commit message. Coverage of the RTL by the testbench is judged in CI by
`signoff run --only lock,design,bench,coverage,mutants` on both levels.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bpa_pkg.sv` holds `LANES` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the bit-exact Python reference model and the cycle estimate |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | OpenROAD-flow-scripts configurations and hook scripts of both levels, and the top's ECO stage |
| `designs/`, `signoff/` | sign-off descriptions, configurations and the specification's limits |
| `scripts/` | floorplan checks, the own sign-off checks (scan shift, memory BIST, four-state reset, flat timing, clock tree, final floorplan, trunk, current density, flat IR, strict antenna rules) with their self-tests, the hand-off collection, and the sine table generator |
| `doc/` | specification, interface, implementation plan, integration notes, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | the project's own stimulus files with the model's expected output |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3 and the IHP SG13G2 PDK
in `$PDK_ROOT`.

## Use

The test command, which `.ci/run` calls, is

    make -j2 ci

It runs the model's self-test and cycle estimate and `signoff run --only
lock,design,bench,coverage,mutants` on both levels, and beside them the
partition through placement with its floorplan check, the partition's
placement-stage timing views, `signoff run --early` on the placed partition,
the top through its floorplan with its floorplan check (the top's own scan
chains, stitched at placement, left out), and `signoff run --early` on the
top's synthesized netlist. The top's early run rests on a partition view with
an ideal clock and estimated wires, so its figures are estimates. A clean
clone of commit 711d69c took 18 min 33 s while a whole `make signoff` ran
beside it (`runs/ci_time.rst`), within the 20 minutes aimed at. Results go to
`build/`.

The main flow targets are listed below. Each stage reruns only when the
content of its inputs changes.

| Target | Result |
|---|---|
| `make gds-partition` | the partition routed, with its GDS, netlist and parasitics |
| `make abstract-partition` | the partition's LEF and one Liberty view per corner, each in its own session, from the routed database |
| `make gds-top` | the top routed with the partitions' views, the ECO stage on the routed top when `TOP_ECO = 1` (off, see `runs/closure_trials.rst`), its GDS with the partitions merged, and its own views |
| `make -j2 signoff` | both levels to GDS, `signoff run` on each level in `func`, `shift` and `mbist` (the partition's beside the top's flow), the strict antenna deck beside the top's run, then the other own checks; `RECORD=1` renews `runs/signoff.csv`. From an empty `build/` run 9 took 4 h 7 min, the top's sign-off 63 minutes of it |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff/`, listed in its `MANIFEST.txt`, after the stages and sign-off runs that they need (see `doc/integration.rst`) |
| `make check-bist` | memory BIST on the final netlists of both levels, and a run with a stuck SRAM bit that must raise `bist_fail` |
| `make selftest-scan selftest-xprop selftest-bist phys-selftests selftest-antenna-strict selftest-drc-markers selftest-handoff` | each own check run on a damaged input, passing only when the check fails |
