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
[runs/](runs/runs.rst)). Placement figures are judged behind a trial clock
tree; routed figures come from the sign-off command's own extraction at SS
(0.63 V, 100 C) and FF with 5% OCV and the specification's uncertainties.

| target | specification | result | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS**, every mode and check | 011 |
| sign-off, top | SIGNOFF PASS | not passed, see Status | 010 |
| core clock, tile | 0.888 ns | setup +31.0 ps (SS), routed | 011 |
| hold, tile | 5 ps uncertainty, base flow repaired to 16 ps | +12.4 ps (FF), 169 endpoints under 16 ps, none under 10 ps | 011 |
| core clock, top | 0.888 ns | +11.9 ps placed (trial tree); routed figures in run 010 | 007, 010 |
| output rate | at least 140.625 MS/s | 140.77 MS/s, all 192 channels active | 006, 011 |
| tile size | about 29,000 cells planned, corrected to 23,600 | 24,186 logic cells, 34,469 placed with taps and buffers | 011 |
| tile outline | about 2:1, 50% utilization | 118.8 x 252.7 um, 1:2.13, 50.7% routed | 009, 011 |
| top channels and spine | at most 12 um | 11.664 um channels, 11.880 um spine | 007, 009 |
| SLVT share | at most 25% of cells | 6.3% tile, 22.0% top (routed) | 009 |
| hold-buffer area | under 8% of cell area | 4.68% tile, 2.73% top | 009 |
| clock transition | 75 ps at SS | 70.6 ps tile, 53.9 ps top | 009 |
| static IR drop, tile | 1% | 0.69% (4.83 mV), macros counted once at 23.4 mW | 011 |
| flat timing | both modes, SS and FF | setup +22.1 ps, hold +12.4 ps on the route stages' netlists and extraction | 009 |
| mutants | 85% of 30, 70% of 20 control | top 93% and 100%, tile 97% and 95% | 008 |
| coverage | 90% lines and branches | top 99.7% and 99.7%, tile 99.6% and 99.7% | 008 |

## Status

The figures above come from commit 5733a48 and the runs it names. The tile is
signed off (SIGNOFF PASS, run 011); the top has reached GDS, and its whole
sign-off run is not complete, so **the block is not signed off**.

**RTL freeze** is declared at commit f89c6e0, the last change to `rtl/`.
After it, every RTL change names its reason: a report, a review finding or
a failing test.

Closed:

- The full-size RTL of both levels (three engines, 15 macros a tile, 120 in
  all), the specification in `doc/`, the reference model, the review table
  and the self-checking testbench of eleven runs, which passes in Verilator
  and in the four-state simulator.
- The sign-off command's lock, design, bench, coverage, mutant and fault
  checks at both levels, in CI, with its early constraint checks.
- The tile from synthesis to GDS, with its abstract and timing views from the
  routed layout, and SIGNOFF PASS at the tile in every mode and check.
- The top through clock tree and routing to a GDS with the tiles merged in,
  meeting setup and hold at both corners after extraction.
- The project's own checks (flat timing, SLVT share, hold-buffer area, clock
  transition, M6 reservation, channel widths, four-state reset simulation,
  scan flush), each seen to fail on a bad input, passing on the routed
  layouts of both levels.

Open:

- The top's whole sign-off run, and the own checks on the sign-off command's
  own netlists and parasitics (`signoff/pending` lists them).
- `make signoff` from a clean checkout to GDS at both levels has not been run
  in one piece.
- Hold at the fast corner stops at +12.4 ps in the tile and +11.6 ps in the
  top after extraction, under the base flow's 16 ps repair target (DR-6);
  169 tile endpoints lie under 16 ps and none under 10 ps.
- Two locked limits state twice the requirements' planned sizes (tile 58,000
  against 29,000 cells, top 24,000 against 12,000); they stand as pending
  rows in `signoff/pending`.
- The ECO revision (10 ps hold uncertainty, 100 ps transition) is not started.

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
