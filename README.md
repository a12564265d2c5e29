# Lugenda-CST

Lugenda-CST is the signal-synthesis subsystem of a GNSS constellation
simulator. Eight identical tiles each run three engines, every engine serves
eight satellite channel slots in rotation, and the top adds the tile sums,
applies the output gain and rounds to one stream of 16-bit I/Q samples at
140.77 MS/s for the DAC interface block. That is 192 channels (GPS C/A and L5,
Galileo E5a, E5 AltBOC and E1 BOC(1,1) or CBOC), programmed over AXI4-Lite.
The block is implemented in ASAP7 at 1.125 GHz as a hardened tile
(`lugenda_tile`) placed eight times and a top (`lugenda_cst`).

![routed tile](doc/images/lugenda_tile_routed.png)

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
| sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS**, every mode and check | 014 |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, every mode and check, the tile's run passed on the same GDS | 014 |
| core clock | 0.888 ns | setup +50.6 ps tile, +71.5 ps top (SS); flat across both levels +50.3 ps | 014 |
| hold | 5 ps uncertainty, base flow repaired to 16 ps | +17.2 ps tile, +17.6 ps top (FF); no endpoint under 16 ps | 014 |
| output rate | at least 140.625 MS/s | 140.77 MS/s, all 192 channels active | 014 |
| tile size | about 29,000 cells planned, corrected to 23,600 | 24,501 logic cells, 37,354 placed with taps and buffers | 014 |
| tile outline | about 2:1, 50% utilization | 119.2 x 252.7 um, 1:2.11, 51.2% routed | 014 |
| top channels and spine | at most 12 um | 11.66 um channels, 11.88 um spine | 014 |
| SLVT share | at most 25% of cells | 6.3% tile, 18.6% top | 014 |
| hold-buffer area | under 8% of cell area | 6.87% tile, 2.77% top | 014 |
| clock transition | 75 ps at SS | 61.9 ps tile, 54.6 ps top | 014 |
| static IR drop | 1% tile, 2% top | 0.78% tile, 1.44% top, macros counted once, each tile at its own run's power | 014 |
| power | reported, macros at the specification's figures | 40.3 mW a tile, 324.8 mW in all | 014 |
| mutants | 85% of 30, 70% of 20 control | top 93% and 100%, tile 93% and 90% | 014 |
| coverage | 90% lines and branches | 100% and 100% at both levels | 014 |
| aging ECO, tile | SIGNOFF PASS at 10 ps hold uncertainty, 100 ps transition | **SIGNOFF PASS**, setup +50.6 ps, hold +12.2 ps | 014 |
| aging ECO, top | the same | **SIGNOFF PASS**, setup +71.5 ps, hold +12.6 ps, with the revised tiles | 014 |
| ECO edits | at most 4% added or resized, 2% moved | tile 12 of 1,494, 0 moved; top 3 of 364, 0 moved | 014 |

## Status

The figures above come from one `make signoff` on a clean clone of commit
612cd8f (run 014), which rebuilt both levels, ran the aging ECO on them,
ran the whole sign-off run of each level and revision, and the project's
own checks. **Every level gives SIGNOFF PASS in both revisions**, the lock
check included, and the own checks pass.

**RTL freeze** is declared at commit c16ccb4, the last change to `rtl/`.
It follows the second review of the plan (rows R4-1 to R4-5 of the review
table), which changed how the engines start after a reset, how a restart
loads a slot and how the rotation is timed. After the freeze, every RTL
change names its reason: a report, a review finding or a failing test.

Closed:

- The full-size RTL of both levels (three engines, 15 macros a tile, 120 in
  all), the specification in `doc/`, the reference model, the review table
  and the self-checking testbench of twelve runs, which passes in Verilator
  and in the four-state simulator.
- Per-slot start records: a channel starts at a chosen chip, code phase,
  carrier phase, symbol and navigation word, and changes satellite exactly
  at a swap. The engines start at the first swap after a core reset, timed
  from its strobe, so the chip's two subsystems run in step.
- Both levels from synthesis through scan, clock tree, routing and a hold
  ECO on the routed layout to GDS, with abstracts and timing views per
  corner, whole sign-off runs that pass, and the hand-off views
  (`make handoff`).
- The project's own checks (flat timing in both modes at SS and FF, SLVT
  share, hold-buffer area, clock transition, M6 reservation, outline,
  channels, four-state reset simulation, scan flush of every routed chain),
  each seen to fail on a bad input.
- The ECO readiness counts: no hold endpoint under 16 ps at either level,
  and 11 and 1 signal nets between 100 and 150 ps, against budgets of 1,494
  and 364 edits.
- The aging ECO (10 ps hold uncertainty, 100 ps transition) on both base
  databases, with its own sign-off configurations (`signoff/*_aging.toml`):
  SIGNOFF PASS at both levels, 12 edits in the tile and 3 at the top, no
  cell moved, and the own checks passing on the revision.

Open (`signoff/pending`):

- Two locked limits state twice the requirements' planned sizes (tile 58,000
  against 29,000 cells, top 24,000 against 12,000).

## Using it

The test command, which CI runs (`.ci/run`):

    make test

It runs the sign-off command's lock, design, bench, coverage, mutant and
fault checks at both levels, the code generator's unit bench, the tile's
flow through routing, its hold ECO and its timing views (which the top's
synthesis reads), the equivalence check of the placed tile against the RTL,
the sign-off command's early constraint checks at both levels, and the
floorplan and scan check with its self-test. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each, the own checks and the hand-off |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the reference model |
| `make synth-tile`, `make place-tile`, `make cts-tile`, `make route-tile`, `make eco-tile` | tile synthesis, placement with scan stitching, clock tree, routing to GDS, hold ECO on the routed tile |
| `make views-tile`, `make views-top` | abstract and timing views of each corner, one corner a session |
| `make synth-top`, `make place-top`, `make cts-top`, `make route-top`, `make eco-top` | the same for the top, with the tiles as hardened blocks |
| `make signoff-tile`, `make signoff-top` | one level's flow and whole sign-off run |
| `make flat-timing`, `make check-targets`, `make reset-check`, `make scan-flush` | the own checks, on the sign-off runs' netlists and parasitics |
| `make eco-readiness` | hold endpoints and slow nets that the ECO will meet, per level and mode |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in `build/handoff` |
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
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, hold ECO, view and check scripts, and their make fragments |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | the specification (reStructuredText) |
