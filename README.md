# Lugenda-CST

Lugenda-CST is the signal-synthesis subsystem of a GNSS constellation
simulator. Eight identical tiles each run three engines, every engine serves
eight satellite channel slots in rotation, and the top adds the tile sums,
applies the output gain and rounds to one stream of 16-bit I/Q samples at
140.77 MS/s for the DAC interface block. That is 192 channels (GPS C/A and L5,
Galileo E5a, E5 AltBOC and E1 BOC(1,1) or CBOC), programmed over AXI4-Lite.
The block is implemented in ASAP7 at 1.125 GHz as a hardened tile
(`lugenda_tile`) placed eight times and a top (`lugenda_cst`).

![placed tile](doc/images/lugenda_tile_placed.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan
and clocking, the [interface](doc/interface.rst) with the register map and
the bit-exact sample arithmetic, the constraints, integration notes, the
review table and the verification plan.

## Targets and results

Figures come from the runs named in the last column (records in
[runs/](runs/runs.rst)). Timing before the clock tree is judged behind a
trial tree at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainties; placement figures are estimates until routing.

| target | specification | result | run |
|---|---|---|---|
| core clock, tile | 0.888 ns, setup slack not below -44 ps at placement | +1.1 ps (placed, trial tree) | 004 |
| control clock, tile | 1.776 ns, not below -89 ps at placement | +412.6 ps | 004 |
| core clock, top | 0.888 ns, not below -44 ps at placement | +11.9 ps (placed, trial tree, tile views) | 007 |
| control clock, top | 1.776 ns, not below -89 ps at placement | +315.7 ps | 007 |
| output rate | at least 140.625 MS/s | 140.77 MS/s, all 192 channels active | 006 |
| tile size | about 29,000 cells planned, corrected to 23,600 | 23,561 cells at three engines (23,747 after the pin registers) | 001, 004 |
| tile outline | about 2:1, 50% utilization | 118.8 x 252.7 um, 1:2.13, 49.5% placed | 004 |
| top channels and spine | at most 12 um | 11.664 um channels, 11.880 um spine | 007 |
| SLVT share | at most 25% of cells | 7.0% tile (synthesis), 13.5% top (placed) | 004, 005 |
| signal and clock transition | 150 ps and 75 ps | no violation at placement | 004, 005 |
| hold | 5 ps uncertainty, repaired to 16 ps | not repaired yet | |
| hold-buffer area | under 8% of cell area | not run | |
| static IR drop | 1% tile, 2% top | not run | |
| mutants | 85% of 30, 70% of 20 control | top 90% and 100%, tile 96.7% and 95% | 006 |
| coverage | 90% lines and branches | not run | |
| sign-off | SIGNOFF PASS at every level | lock, design, bench, mutants, faults and the early checks pass; the whole run is not run | 006 |

## Status

The figures above come from commit 733b6f0 and the runs it names; the CI
run of `make test` on commit b800a6c passed from a clean clone in 11 min 32 s.
The design is **not signed off**.

Closed:

- The full-size RTL of both levels (three engines, 15 macros a tile, 120 in
  all), the specification in `doc/`, the reference model, the review table
  and the self-checking testbench of eleven runs, which passes in Verilator
  and in the four-state simulator.
- The sign-off command's lock, design, bench, mutant and fault checks pass at
  both levels, and its early constraint checks pass on the placed tile and
  the top's netlist.
- Synthesis of both levels and placement of both levels on the designed
  floorplan, with scan flops swapped and chains stitched, within 5% of the
  period at the slow corner behind a trial clock tree. The placed tile
  netlist is proved equal to the RTL.

Open:

- Clock trees, hold repair to 16 ps, routing, GDS and the whole sign-off run
  at both levels, with the hand-off views (GDS, LEF, Liberty per corner,
  netlist, SPEF, SDC) built from the routed databases.
- The project's own scripts for flat timing, hold-buffer area, clock
  transition, the four-state reset simulation and the scan shift
  simulation, and power and IR drop.
- Coverage, which is not in CI yet.
- Two locked limits state twice the requirements' planned sizes (tile 58,000
  against 29,000 cells, top 24,000 against 12,000); they stand as pending
  rows in `signoff/pending`.
- The tile's tallest band stack sets its aspect at 1:2.13 against the
  specification's about 1:2.

## Using it

The test command, which CI runs (`.ci/run`):

    make test

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the code generator's unit bench, synthesis and the tile through
placement, the equivalence check of the placed tile against the RTL, the
sign-off command's early constraint checks at both levels, and the floorplan
and scan check with its self-test. Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make synth-tile`, `make floorplan-tile`, `make place-tile` | tile synthesis, floorplan with scan swap, placement with scan stitching |
| `make views-tile` | the placed tile's abstract and timing views for the top |
| `make synth-top`, `make floorplan-top`, `make place-top` | the same for the top, with the tiles as hardened blocks |
| `make equivalence-tile` | proves the placed tile's netlist equal to the RTL |
| `make early-tile`, `make early-top` | the sign-off command's early checks on the placed layouts |
| `make check-floorplan` | floorplan and scan targets of the placed tile, and the check's self-test |

Build results go to `build/`, which may be a link to a cache disk. Stages are
redone when the content of their inputs changes.

## Tools

The project needs the sign-off command `signoff`, the synthesis tool, the
router, the simulator and the equivalence checker named in
[tools/README.rst](tools/README.rst), OpenROAD (pictures and the floorplan
check), Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the tile and the top, one module per file (`rtl/files.f` gives the order) |
| `tb/` | top-level testbench, AXI4-Lite monitor, the macros' behavioural models and the unit bench |
| `model/` | reference model and the generators of the bench vectors and the sine table |
| `tests/cases/` | generated bench vectors; `tests/faults/` planted faults for the sign-off command |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, scan and check scripts, and their make fragments |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | the specification (reStructuredText) |
