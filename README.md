# Baeza-BPA

Baeza-BPA is a stripmap SAR backprojection accumulator for an automotive radar
SoC, implemented in IHP SG13G2 at 118 MHz. Range profiles arrive on a 64-bit
AXI4-Stream input, each chirp's rotated samples are added to the pixels on
their range-migration curves in a 64 by 128 image window held in a ring of SRAM
columns, and columns that scroll out are sent as 16-bit magnitudes on a 32-bit
AXI4-Stream output. The block is a top level `baeza_bpa` with four placements
of one hardened partition `bpa_partition` and 20 SRAMs.

![Placed top level](runs/baeza_bpa_place.png)

The design is not signed off. Both levels are placed; clock trees, routing,
GDS and the full sign-off are the next stage.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, partition, slow corner with OCV | 8.474 ns | +0.488 ns setup slack, placed, ideal clock | `runs/partition_place.rst` | de03f9f |
| Core clock, top, slow corner with OCV | 8.474 ns | +0.389 ns setup slack, placed with scan flops, partition abstract (estimate) | `runs/top_place.rst` | 1155760 |
| Sustained update rate | at least 80% of 4 x LANES a cycle | 97.0% (704 cycles a chirp, LANES = 3) | bench run `test=workload` | d379db1 |
| Starting utilization, partition | 52% | 52.14% | `runs/partition_place.rst` | de03f9f |
| Channels between partitions | at most 30 um | 29.79 um | `runs/top_place.rst` | 3293bc0 |
| Cells, four partitions and top | about 81,000 planned | 95,886 at synthesis | `runs/first_synthesis.rst` | fced884 |
| Mutants caught, top | 26 of 30 and 14 of 20 | 23 of 30 and 14 of 20 (open) | `tb/pending` | d379db1 |
| Line and branch coverage, top | 90% | passed | `signoff run --only coverage` | 302cedd |
| Clock insertion | at most 5.1 ns | not built yet | | |
| Clock skew | at most 0.7 ns | not built yet | | |
| Static IR drop | 1.0% top, 0.6% partition | not run yet | | |
| Current density | under 60% of the DC limit | not run yet | | |
| Hold, fast corner | 0 ns | -0.23 to -0.25 ns before the clock tree | `runs/index.rst` | de03f9f |

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bpa_pkg.sv` holds `LANES` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the bit-exact Python reference model and the cycle estimate |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | OpenROAD-flow-scripts configurations and hook scripts of both levels |
| `designs/`, `signoff/` | sign-off descriptions, configurations and the specification's limits |
| `scripts/` | the floorplan check and the sine table generator |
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
lock,design,bench,mutants` on both levels, both levels through placement with
their floorplan checks, and the early sign-off of both placed levels. `make place-partition` and
`make place-top` build the placed levels. Results go to `build/`.

## Open items

Open items stand in `tb/pending` and `signoff/pending` with their figures.
