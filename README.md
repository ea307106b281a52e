# Baeza-BPA

Baeza-BPA is a stripmap SAR backprojection accumulator for an automotive radar
SoC, implemented in IHP SG13G2 at 118 MHz. Range profiles arrive on a 64-bit
AXI4-Stream input, each chirp's rotated samples are added to the pixels on
their range-migration curves in a 64 by 128 image window held in a ring of SRAM
columns, and columns that scroll out are sent as 16-bit magnitudes on a 32-bit
AXI4-Stream output. The block is a top level `baeza_bpa` with four placements
of one hardened partition `bpa_partition` and 20 SRAMs.

![Routed top level](runs/baeza_bpa_route.png)

The design is not signed off. `make -j2 signoff` has run end to end on both
levels (`runs/signoff_make.rst`, run 3 at commit 8ed300f). The partition
passes a whole sign-off run (SIGNOFF PASS). The top's run is SIGNOFF OPEN:
every check passes but the mutants (23 of 30, 26 needed). Two own checks fail:
the flat IR check on one top-level Metal1 rail (95.2% of the DC limit against
60%), and the strict antenna deck on six gates, five of them inside SRAMs.
The kit's extra DRC rules have not run to their end on the top. Every open
item stands in `tb/pending` with its figure.

## RTL freeze

The RTL is frozen at commit a43855f, the last that changed `rtl/`. A later
RTL change needs a reason from a report, a review or a failing test, written
in its commit message. Coverage of the RTL by the testbench (99.7% of lines
and 99.1% of branches on the top) is judged in CI by `signoff run --only
lock,design,bench,coverage,mutants` on both levels.

## Targets and results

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
| `scripts/` | floorplan checks, the own sign-off checks (scan shift, four-state reset, flat timing, clock tree, final floorplan, trunk, current density, flat IR, strict antenna rules) with their self-tests, and the sine table generator |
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

    make ci

It runs the model's self-test and cycle estimate, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition to its
routed timing views, the top through placement, the floorplan checks of both
levels, and the early sign-off of both placed levels. Results go to `build/`.

The main flow targets are listed below. Each stage reruns only when the
content of its inputs changes.

| Target | Result |
|---|---|
| `make gds-partition` | the partition routed, with its GDS, netlist and parasitics |
| `make abstract-partition` | the partition's LEF and one Liberty view per corner, from the routed database |
| `make gds-top` | the top routed with the partitions' views, its GDS with theirs merged, and its own views |
| `make -j2 signoff` | both levels to GDS, `signoff run` on each level in `func`, `shift` and `mbist` (the partition's beside the top's flow), then the own checks; `RECORD=1` renews `runs/signoff.csv`. From an empty `build/` the levels take about two hours, DRC included, and the own checks about 45 minutes more |
| `make selftest-scan selftest-xprop phys-selftests selftest-antenna-strict` | each own check run on a damaged input, passing only when the check fails |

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
