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
| sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS**, every mode and check | 012 |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, every mode and check, the tile's run passed on the same GDS | 012 |
| core clock | 0.888 ns | setup +32.4 ps tile, +52.0 ps top (SS); flat across both levels +32.1 ps | 012 |
| hold | 5 ps uncertainty, base flow repaired to 16 ps | +17.8 ps tile, +13.8 ps top (FF); one top endpoint under 16 ps, none under 10 ps | 012 |
| output rate | at least 140.625 MS/s | 140.77 MS/s, all 192 channels active | 006, 012 |
| tile size | about 29,000 cells planned, corrected to 23,600 | 24,186 logic cells, 35,432 placed with taps and buffers | 012 |
| tile outline | about 2:1, 50% utilization | 119.2 x 252.7 um, 1:2.12, 50.9% routed | 012 |
| top channels and spine | at most 12 um | 11.66 um channels, 11.88 um spine | 012 |
| SLVT share | at most 25% of cells | 6.2% tile, 17.6% top | 012 |
| hold-buffer area | under 8% of cell area | 5.59% tile, 3.64% top | 012 |
| clock transition | 75 ps at SS | 71.5 ps tile, 60.0 ps top | 012 |
| static IR drop | 1% tile, 2% top | 0.69% tile, 1.47% top, macros counted once | 012 |
| power | reported, macros at the specification's figures | 39.9 mW a tile, 321.7 mW in all | 012 |
| mutants | 85% of 30, 70% of 20 control | top 93% and 100%, tile 97% and 95% | 012 |
| coverage | 90% lines and branches | top 99.7% and 99.7%, tile 99.6% and 99.7% | 012 |
| aging ECO, tile | SIGNOFF PASS at 10 ps hold uncertainty, 100 ps transition | **SIGNOFF PASS**, setup +32.4 ps, hold +10.8 ps | 013 |
| aging ECO, top | the same | **SIGNOFF PASS**, setup +52.0 ps, hold +8.8 ps, with the revised tiles | 013 |
| ECO edits | at most 4% added or resized, 2% moved | tile 17 of 1,417, 0 moved; top 1 of 397, 0 moved | 013 |

## Status

The base figures above come from `make signoff` on a clean clone of commit
74af0e8, brought to ad0b3ed (which changes only `signoff/pending`) before the
top's run, and the runs it names. **Both levels give SIGNOFF PASS**, and the
project's own checks pass on the netlists and parasitics of those runs. The
base runs' lock check had nothing to compare in the clone; run in this
checkout it passes at both levels.

The aging ECO revision's figures come from its scripts at commit 82e62f2,
run target by target on those databases (run 013). **It gives SIGNOFF PASS
at both levels**, lock included, and the own checks pass on it. `make
signoff` now includes the ECO, and has not yet been run whole with it.

**RTL freeze** is declared at commit f89c6e0, the last change to `rtl/`.
After it, every RTL change names its reason: a report, a review finding or
a failing test.

Closed:

- The full-size RTL of both levels (three engines, 15 macros a tile, 120 in
  all), the specification in `doc/`, the reference model, the review table
  and the self-checking testbench of eleven runs, which passes in Verilator
  and in the four-state simulator.
- Both levels from synthesis through scan, clock tree, routing and a hold
  ECO on the routed layout to GDS, with abstracts and timing views per
  corner, whole sign-off runs that pass, and the hand-off views
  (`make handoff`).
- The project's own checks (flat timing in both modes at SS and FF, SLVT
  share, hold-buffer area, clock transition, M6 reservation, outline,
  channels, four-state reset simulation, scan flush of every routed chain),
  each seen to fail on a bad input.
- The ECO readiness counts: 0 tile and 1 top hold endpoints under 16 ps,
  none under 10 ps, and 14 and 1 signal nets between 100 and 150 ps,
  against budgets of 1,417 and 397 edits.
- The aging ECO (10 ps hold uncertainty, 100 ps transition) on both
  signed-off databases, with its own sign-off configurations
  (`signoff/*_aging.toml`): SIGNOFF PASS at both levels, 17 edits in the
  tile and 1 at the top, no cell moved, and the own checks passing on the
  revision.

Open (`signoff/pending`):

- One top hold endpoint reads +13.8 ps at sign-off, under the base flow's
  16 ps repair target (DR-6), because sign-off's extraction makes the clock
  trees slower than the router's does.
- Two locked limits state twice the requirements' planned sizes (tile 58,000
  against 29,000 cells, top 24,000 against 12,000).
- `make signoff` with the ECO included has not been run whole.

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
