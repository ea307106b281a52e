# Baeza-BPA

Baeza-BPA is a stripmap SAR backprojection accumulator for an automotive radar
SoC, implemented in IHP SG13G2 at 118 MHz. Range profiles arrive on a 64-bit
AXI4-Stream input, each chirp's rotated samples are added to the pixels on
their range-migration curves in a 64 by 128 image window held in a ring of SRAM
columns, and columns that scroll out are sent as 16-bit magnitudes on a 32-bit
AXI4-Stream output. The block is a top level `baeza_bpa` with four placements
of one hardened partition `bpa_partition` and 20 SRAMs.

![Routed top level](runs/baeza_bpa_route.png)

The design is not signed off. Run 4 of `make -j2 signoff`, from a clean clone
of commit 76de313 (`runs/signoff_make.rst`), gives SIGNOFF PASS on the
partition, and `signoff run --release` on it passes too. The top's run is
SIGNOFF FAIL: slew at 7 SRAM inputs and one net's capacitance, a shift-mode
hold miss of 7.6 ps, and the clock slew of four registers that the placer
left in the margins, with the mutants open (23 of 30, a proof limit of the
command). The own checks pass but the flat clock skew (1.106 ns, the same four
registers) and the strict antenna deck (2 shapes, worst ratio 201.9). An ECO
stage on the routed top (`flow/baeza_bpa/eco.tcl`) addresses the first three
and routed clean once, but has not been through sign-off. Every open item
stands in `tb/pending` with its figure. Release 1.0 is not marked.

## RTL freeze

The RTL is frozen at commit a43855f, the last that changed `rtl/`. A later
RTL change needs a reason from a report, a review or a failing test, written
in its commit message. Coverage of the RTL by the testbench (99.7% of lines
and 99.1% of branches on the top) is judged in CI by `signoff run --only
lock,design,bench,coverage,mutants` on both levels.

## Targets and results

The table gives run 3's figures (commit 8ed300f) where no later run is named. Run 4's figures are in `runs/signoff_make.rst`, `runs/power_integrity.rst` and `runs/netlist_sims.rst`: partition setup +0.174 ns and hold +0.104 ns, top setup +0.305 ns, flat fast hold +0.075 ns, flat IR 1.311% VDD and 1.071% VSS with the worst Metal1 at 57.5%, top power 382.4 mW at the peak window.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, partition, slow corner with OCV | 8.474 ns | +0.296 ns setup slack, routed, sign-off | `runs/signoff_make.rst` | 8ed300f |
| Hold, partition, every corner | 0 ns | +0.007 ns at the fast corner, sign-off | `runs/signoff_make.rst` | 8ed300f |
| Core clock, top, slow corner with OCV | 8.474 ns | +0.825 ns setup slack, routed, sign-off on the partition's views; +0.296 ns flat | `runs/signoff_make.rst` | 8ed300f |
| Hold, top, every mode | 0 ns | +0.071 ns sign-off; +0.011 ns flat at the fast corner | `runs/signoff_make.rst` | 8ed300f |
| Partition clock insertion and spread | 2.4 ns, 0.25 ns | 1.614 ns from the pin, 0.187 ns, flat | `runs/signoff_make.rst` | 8ed300f |
| Top clock skew, `clk` and `reg_clk` | at most 0.7 ns | 0.625 ns and 0.438 ns, flat over every sink | `runs/signoff_make.rst` | 8ed300f |
| Clock insertion, whole chip | at most 5.1 ns | 3.32 ns, flat | `runs/signoff_make.rst` | 8ed300f |
| Trunk width | twice the minimum | met on every trunk segment | `make check-trunk` | 8ed300f |
| Sustained update rate | at least 80% of 4 x LANES a cycle | 97.0% (704 cycles a chirp, LANES = 3) | bench run `test=workload` | d379db1 |
| Channels between partitions | at most 30 um | 29.79 um | `runs/top_place.rst` | 3293bc0 |
| Cells, four partitions and top | about 81,000 planned | 95,886 at synthesis | `runs/first_synthesis.rst` | fced884 |
| Mutants caught, partition | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | `signoff run --only mutants` | 5361093 |
| Mutants caught, top | 26 of 30 and 14 of 20 | 23 of 30 and 14 of 20 (open) | `tb/pending` | 5361093 |
| Line and branch coverage, top | 90% | 99.7% and 99.1% | `signoff run --only coverage` | a43855f |
| Static IR drop, partition | 0.6% | 0.0255% VDD, 0.026% VSS, supply over every TopMetal1 pin | `runs/signoff_make.rst` | 8ed300f |
| Static IR drop, top, and current density | 1.0%, 60% of the DC limit | 0.776% VDD, 0.453% VSS; worst strap 44.2%, worst via 25.5% | `runs/signoff_make.rst` | 8ed300f |
| Static IR drop and current density, both levels flat | 1.6%, 60% of the DC limit | 1.221% VDD, 0.922% VSS; one top Metal1 rail at 95.2% (open) | `runs/signoff_make.rst` | 8ed300f |
| DRC, kit's main rules, both levels | no marker | 0 and 0 | `runs/signoff_make.rst` | 8ed300f |

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bpa_pkg.sv` holds `LANES` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the bit-exact Python reference model and the cycle estimate |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | OpenROAD-flow-scripts configurations and hook scripts of both levels |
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
| `make abstract-partition` | the partition's LEF and one Liberty view per corner, from the routed database |
| `make gds-top` | the top routed with the partitions' views, its GDS with theirs merged, and its own views |
| `make -j2 signoff` | both levels to GDS, `signoff run` on each level in `func`, `shift` and `mbist` (the partition's beside the top's flow), then the own checks; `RECORD=1` renews `runs/signoff.csv`. From an empty `build/` the levels take about two hours, DRC included, and the own checks about 45 minutes more |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff/`, listed in its `MANIFEST.txt` (see `doc/integration.rst`) |
| `make check-bist` | memory BIST on the final netlists of both levels, and a run with a stuck SRAM bit that must raise `bist_fail` |
| `make selftest-scan selftest-xprop selftest-bist phys-selftests selftest-antenna-strict` | each own check run on a damaged input, passing only when the check fails |

## Open items

Open items stand in `tb/pending` with their figures. Rows keyed by a make
target (for example `check-flat-ir`) are misses of the project's own checks,
and the row `drc-extra-rules` is the kit's extra DRC rules, which sign-off
leaves out here.

Sign-off judges DRC by the kit's main rules only (`extra_rules = false` in
both configurations), as a release of over 10,000 cells does. The extra rules
passed on the partition's GDS of commit 8ed300f, in a run of `--only drc`
with them turned on, and have not run to their end on the top. The kit's density rules are not run, and the flow
draws no metal fill.
