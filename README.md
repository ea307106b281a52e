# Baeza-BPA

Baeza-BPA is a stripmap SAR backprojection accumulator for an automotive radar
SoC, implemented in IHP SG13G2 at 118 MHz. Range profiles arrive on a 64-bit
AXI4-Stream input, each chirp's rotated samples are added to the pixels on
their range-migration curves in a 64 by 128 image window held in a ring of SRAM
columns, and columns that scroll out are sent as 16-bit magnitudes on a 32-bit
AXI4-Stream output. The block is a top level `baeza_bpa` with four placements
of one hardened partition `bpa_partition` and 20 SRAMs.

![Routed top level](runs/baeza_bpa_route.png)

The picture shows the routed top of run 4: the four partitions, the spine's
cells between and around them, the TopMetal2 straps with the five supply taps
of each rail on the north and south edges, and the clock trunk from the
southwest corner.

## Targets and results

The figures come from the clean-clone runs of `make -j2 signoff` recorded in
`runs/signoff_make.rst`: run 4 (commit 76de313) and run 5 (commit 1ea895f,
the same flow with the top's ECO stage on). The partition gave the same
figures in both. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns
setup uncertainty, and hold at the fast corner with 50 ps, in every mode.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 118 MHz, partition | 8.474 ns | +0.174 ns setup slack, sign-off, routed | runs 4 and 5 |
| Core clock 118 MHz, top | 8.474 ns | +0.305 ns on the partition views (run 4); -0.010 ns after the ECO (run 5, open) | runs 4 and 5 |
| Core clock, flat over both levels | 8.474 ns | +0.174 ns | run 4, `make check-flat-timing` |
| Register clock 25 MHz, asynchronous | 40 ns | met in every mode; the crossings pass sign-off's crossings check | runs 4 and 5 |
| Scan shift 20 MHz | 50 ns | +22.5 ns setup; hold +0.083 ns (run 5); -0.0076 ns in run 4 (open) | runs 4 and 5 |
| Hold, every mode, fast corner | 0 ns with 50 ps uncertainty | partition +0.104 ns; top +0.081 ns (run 5); flat +0.075 ns (run 4) | runs 4 and 5 |
| Chirp input, magnitude output, register port budgets | 3.4 ns, 4.2 ns, 45% of 40 ns | met; sign-off's constrained and sdc checks pass at both levels | runs 4 and 5 |
| Partition utilization at the start | 52% | 52.33% at placement, 55.68% routed; outline 2,212 by 1,108 um (goal at most 2,460,000 um2: 2,451,803) | run 5 |
| Top outline | 3:2 rectangle, at most 13,950,000 um2 | 4,573.92 by 3,046.68 um (1.501:1), 13,935,271 um2 | run 5 |
| Channels between partitions | at most 30 um | 29.59 um north and south | `make check-final-floorplan`, run 4 |
| Clock insertion, every flop and SRAM clock pin | at most 5.1 ns | 3.814 ns flat, the latest sink, at the slow corner | run 4, `make check-clock-tree` |
| Clock skew, every flop and SRAM clock pin | at most 0.7 ns | 1.106 ns flat (open), from four registers at the south pins; partition spread 0.156 ns from its pin (budget 0.25 ns) | run 4 |
| Clock trunks | twice the minimum width | met on every trunk segment | `make check-trunk`, run 4 |
| Static IR drop at 1.25 times the peak workload's power | 2% per rail flat; shares 1.0% top, 0.6% partition | flat 1.311% VDD, 1.071% VSS; top 0.817%; partition 0.0293% | run 4 (flat), run 5 (levels) |
| Supply current density, every strap and via | under 60% of the LEF's DC limit | worst 57.5% (a top Metal1 rail, flat); partition Metal1 14.6%, top 31.6% | run 4, `make check-flat-ir`, `make check-current-density` |
| Sustained update rate | at least 80% of 4 x LANES a cycle | 97.0% (704 cycles a chirp, LANES = 3) | bench run `test=workload`, run 5 |
| Cells | about 81,000 and 20 SRAMs | 120,626 logic cells over all levels, 171,501 placed, 20 SRAMs | run 4 |
| Mutants, partition | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20; 26 and 15 on the main bench alone at `--release` | run 5 |
| Mutants, top | 26 of 30 and 14 of 20 | 23 of 30 and 14 of 20 (open, a proof limit of the command) | run 5 |
| Line and branch coverage | 90% | partition 99.65% and 99.61%; top 99.67% and 99.10% | run 5 |
| DRC, kit's main rules | no marker | partition 0; top 0 in run 4, 9 in run 5 after the ECO (open) | runs 4 and 5 |
| LVS | pass | pass at both levels | runs 4 and 5 |
| Strict antenna deck, top with partitions merged | ratio 200 | 2 gate shapes at 201.9 (run 4, open); 6 at up to 720.1 after the ECO (run 5) | `make check-antenna-strict` |
| Power at the peak workload window | not a target | partition 84.1 mW, top 382.2 mW | run 5 |

## Status

The design is not signed off. `bpa_partition` is: SIGNOFF PASS in runs 4, 5
and 6, and `signoff run --release` passes (30 checks, run 5). `baeza_bpa` was
SIGNOFF FAIL in runs 4 and 5 (electrical, a shift-mode hold of 7.6 ps and
the clock slew of four registers at the south register pins in run 4; the
ECO stage of run 5 traded these for routing and DRC markers), and run 6
(commit 88cec1b) stopped in the top's global route on a fault of the late
design repair, fixed in commit 7f2a863.

Since run 5 the flow gives the top's own clock sinks outside the spine
chains of their own, puts the shift-mode delay cells ahead of the read data
registers at the tree, repairs slew, capacitance and wires over 1,000 um once
more after global route's hold buffers, and adds diodes beside gates on the
partition's nets over 600 um; the ECO stage stays off. A scratch build of the
top with that flow and run 5's partition views (`runs/closure_trials.rst`),
not a clean run of `make signoff`, passed sign-off's routing, antenna,
slack, clocks and electrical checks (setup +0.715 ns, hold +0.0923 ns, clock
slew 65.9 ps) and the flat timing and clock-tree checks (flat setup
+0.174 ns, hold +0.099 ns, skew 0.557 ns). Run 6's partition,
with the long-net diodes, passed the strict antenna deck on its own, and the
scratch top added no gate over the deck's ratio. The rows of the misses that
the scratch builds cleared are out of `tb/pending`; that rests on those
builds until a clean run shows it. The next clean run of `make signoff` is
the closing run of this flow.
Release 1.0 is not marked: the release's own clean run and `signoff run
--release` on the top have not been made, and the top is not signed off.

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
placement-stage timing views, the top placed on those views with its
floorplan check, and `signoff run --early` on both placed levels. The top's
placement rests on a partition view with an ideal clock and estimated wires,
so its early figures are estimates. A clean clone took 33 min 54 s while a
whole `make signoff` ran beside it (`runs/ci_time.rst`), against the 20
minutes aimed at. Results go to `build/`.

The main flow targets are listed below. Each stage reruns only when the
content of its inputs changes.

| Target | Result |
|---|---|
| `make gds-partition` | the partition routed, with its GDS, netlist and parasitics |
| `make abstract-partition` | the partition's LEF and one Liberty view per corner, each in its own session, from the routed database |
| `make gds-top` | the top routed with the partitions' views, the ECO stage on the routed top, its GDS with the partitions merged, and its own views |
| `make -j2 signoff` | both levels to GDS, `signoff run` on each level in `func`, `shift` and `mbist` (the partition's beside the top's flow), the strict antenna deck beside the top's run, then the other own checks; `RECORD=1` renews `runs/signoff.csv`. From an empty `build/` run 5 took about five and a half hours, the top's sign-off 80 minutes of it |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff/`, listed in its `MANIFEST.txt`, after the stages and sign-off runs that they need (see `doc/integration.rst`) |
| `make check-bist` | memory BIST on the final netlists of both levels, and a run with a stuck SRAM bit that must raise `bist_fail` |
| `make selftest-scan selftest-xprop selftest-bist phys-selftests selftest-antenna-strict selftest-handoff` | each own check run on a damaged input, passing only when the check fails |

## Open items

Open items stand in `tb/pending` with their figures. Rows keyed by a make
target (for example `check-clock-tree`) are misses of the project's own
checks, and the row `drc-extra-rules` is the kit's extra DRC rules, which
sign-off leaves out here. The main ones, with the next step for each:

| Item | Figure | Next step |
|---|---|---|
| Top electrical, clock slew, flat skew, shift hold; strict antenna gate | met in the scratch builds of commit 7f2a863's flow and the wire limit, the antenna gate on run 6's partition alone; run 4: 7 SRAM input slews and 378 fF, 967 ps, 1.106 ns, -0.0076 ns, 201.9 | a clean run of `make signoff` to show them at the top |
| Top mutants | 23 of 30 | a fault of the command's proof limit (`tool:` row) |
| Kit's extra DRC rules on the top | not run to the end | a run of several hours of `--only drc` with them on |

Sign-off judges DRC by the kit's main rules only (`extra_rules = false` in
both configurations), as a release of over 10,000 cells does. The extra rules
passed on the partition's GDS of commit 8ed300f, in a run of `--only drc`
with them turned on, and have not run to their end on the top. The kit's
density rules are not run, and the flow draws no metal fill.
