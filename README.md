# Lugenda-CST

Lugenda-CST is the signal-synthesis subsystem of a GNSS constellation
simulator. Eight identical tiles each run three engines, every engine serves
eight satellite channel slots in rotation, and the top adds the tile sums,
applies the output gain and rounds to one stream of 16-bit I/Q samples at
140.625 MS/s for the DAC interface block. That is 192 channels (GPS C/A and L5,
Galileo E5a, E5 AltBOC and E1 BOC(1,1) or CBOC), programmed over AXI4-Lite.
The block is implemented in ASAP7 at 1.125 GHz as a hardened tile
(`lugenda_tile`) placed eight times and a top (`lugenda_cst`).

The same RTL builds a second product, the 128-channel derivative, at two
engines a tile: 80 SRAMs, its own tile cell `lugenda_tile_e2` and the top
`lugenda_cst_e2`, closed at 10 ps of hold uncertainty and a 100 ps
transition limit from the start (release 1.1, [below](#the-128-channel-derivative)).
Release 1.2 corrects the arming of a swap in both products' tops by a
functional ECO on each signed-off top ([below](#release-12-the-swap-arm-fix)).

![routed tile](doc/images/lugenda_tile_routed.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan
and clocking, the [interface](doc/interface.rst) with the register map and
the bit-exact sample arithmetic, the constraints, integration notes, the
review table and the verification plan.

## Targets and results

**Release 1.0 is commit 1d05fdb.** Figures come from the runs named in the
last column (records in [runs/](runs/runs.rst)). Run 015 is `make signoff`
on a clean clone of f4e4b2d, which recorded the figures, and run 016 is the
release run on a clean clone of 1d05fdb, with `--release` at every level.
Both built the same layouts. Routed figures come from the sign-off
command's own extraction at SS (0.63 V, 100 C) and FF with 5% OCV and the
specification's uncertainties.

| target | specification | result | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, every mode and check | 016 |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, every mode and check, the tile's run passed on the same GDS | 016 |
| core clock | 0.888 ns | setup +50.6 ps tile, +51.3 ps top (SS); flat across both levels +50.3 ps | 015, 016 |
| hold | 5 ps uncertainty, base flow repaired to 16 ps | +17.2 ps tile, +17.8 ps top (FF); flat +17.2 ps | 015, 016 |
| output rate | at least 140.625 MS/s | one sample every 8 cycles with all 192 channels active, 140.77 MS/s at the constrained 0.888 ns, so 140.625 MS/s at 1.125 GHz | 015, 016 |
| tile size | about 29,000 cells at two engines; `ENGINES` = 3 was the accepted value nearest to it at first synthesis (run 001), and the plan corrected the tile to 23,600 | 24,501 logic cells, 37,354 placed with taps and buffers | 015, 016 |
| top size, own cells | about 12,000 cells, corrected in the plan to 5,000 from its synthesis | 4,950 logic cells, 9,445 placed | 015, 016 |
| whole block | about 244,000 placed cells and 80 SRAMs at two engines | 8 x 37,354 + 9,445 = about 308,000 placed cells and 120 SRAMs at three engines | 015, 016 |
| outline goals | tile at most 30,700 um2, top at most 280,500 um2 | 30,241 um2 (119.7 x 252.7 um), 276,448 um2 (534.4 x 517.3 um) | 015, 016 |
| tile outline | about 2:1, 50% utilization | 1:2.11, 51.2% routed | 015, 016 |
| top channels and spine | at most 12 um | 11.66 um channels, 11.88 um spine | 015, 016 |
| SLVT share | at most 25% of cells | 6.3% tile, 17.2% top | 015, 016 |
| hold-buffer area | under 8% of cell area | 6.87% tile, 2.92% top | 015, 016 |
| clock transition | 75 ps at SS | 61.9 ps tile, 64.1 ps top | 015, 016 |
| static IR drop | 1% tile, 2% top | 0.78% tile, 1.44% top, macros counted once, each tile at its own run's power | 015, 016 |
| power | reported, macros at the specification's figures | 40.3 mW a tile, 324.9 mW in all | 015, 016 |
| mutants | 85% of 30, 70% of 20 control | top 93% and 100%, tile 97% and 90% (93% or 97% between runs of the same inputs, see below) | 016 |
| coverage | 90% lines and branches | 100% and 100% at both levels | 015, 016 |
| aging ECO, tile | SIGNOFF PASS at 10 ps hold uncertainty, 100 ps transition | **SIGNOFF PASS** with `--release`, setup +50.6 ps, hold +12.2 ps | 016 |
| aging ECO, top | the same | **not signed off**: SIGNOFF FAIL with `--release` (OPEN in run 015) on the frozen check, the ECO goals and the record, all because the frozen check cannot judge a layout equal to its start (see below); every other check passes, setup +51.3 ps, hold +12.8 ps | 016 |
| ECO edits | at most 4% added or resized, 2% moved | tile 12 of 1,494, 0 moved; top 0 of 378, 0 moved | 015, 016 |

The tile's mutant score depends on how busy the machine is. One of its 30
mutants, an equivalent one in the code length of an off slot, is set aside
only when the sign-off command's analysis of it ends within that analysis's
limit of 13 s of CPU time. The analysis took 11.2 s and 7.6 s in the two
runs of that hour in run 016 and did not end in time in the later runs on a
busier machine, so the tile reads 97% or 93% (29 or 28 of 30) from the same
RTL and bench. The analyses that decide every other uncaught mutant, at
either level, take under 0.2 s, and the top reads 93% and 100% in every
run. Since release 1.0 the
list `commit_at_core_reset` catches one more control mutant of the tile,
which then reads 95%. The survivors and the reason for each are in the
[verification plan](doc/verification.rst).

## Status

**Release 1.0 (commit 1d05fdb) is signed off for the tile and the top in
the base revision and for the tile's aging revision. It is not signed off
for the top's aging revision.** Run 016 rebuilt both levels and both
revisions from a clean clone of the release commit and ran the whole
sign-off run of each with `--release`: SIGNOFF PASS for `lugenda_tile`,
`lugenda_tile_aging` and `lugenda_cst`, the lock check and the outline
goals included, and SIGNOFF FAIL for `lugenda_cst_aging`, on the one cause
below. The project's own checks pass on both revisions, and `make handoff`
gathered both revisions with a manifest of the commit, the verdicts and
every file's checksum. Run 015, on f4e4b2d, gave the same layouts and
figures without `--release`, with `lugenda_cst_aging` OPEN.

**RTL freeze** is declared at commit c16ccb4. The one RTL change since,
cc0ead8, adds `SWAP.armed` and the `EPOCH` register at the top for review
finding R5-1 and leaves the tile unchanged. Every RTL change names its
reason: a report, a review finding or a failing test.

Closed:

- The full-size RTL of both levels (three engines, 15 macros a tile, 120 in
  all), the specification in `doc/`, the reference model, the review table
  with its rows closed by tests or runs, and the self-checking testbench of
  twelve runs, which passes in Verilator and in the four-state simulator.
- Per-slot start records: a channel starts at a chosen chip, code phase,
  carrier phase, symbol and navigation word, and changes satellite exactly
  at a swap. The engines start at the first swap after a core reset, timed
  from its strobe, and `EPOCH` shows which strobe took each arm, so software
  can start the chip's two subsystems in step and see when they are not.
- Both levels from synthesis through scan, clock tree, routing and a hold
  ECO on the routed layout to GDS, with abstracts and timing views per
  corner, whole sign-off runs that pass, and the hand-off of both
  revisions (`make handoff`, see [doc/handoff.rst](doc/handoff.rst)).
- The project's own checks (flat timing in both modes at SS and FF, SLVT
  share, hold-buffer area, clock transition, M6 reservation, outline,
  channels, four-state reset simulation, scan flush of every routed chain),
  each seen to fail on a bad input.
- The aging ECO (10 ps hold uncertainty, 100 ps transition) on both base
  databases, with its own sign-off configurations (`signoff/*_aging.toml`):
  12 edits in the tile and none at the top, no cell moved, and the own
  checks passing on the revision.

Open (`signoff/pending`):

- `lugenda_cst_aging`: the top's aging ECO needs no edit, because every hold
  path keeps +12.8 ps at 10 ps of uncertainty and no net is over 100 ps.
  Its layout therefore equals the signed-off top's, and the sign-off
  command's frozen check stops with "frozen.start is the final layout
  itself" instead of judging it, which also leaves the ECO goals without a
  figure. This is a fault of the command, listed as three `tool:` rows. Our
  own `make eco-disturbance-top` stands in (0 added, 0 resized, 0 moved of
  9,453 instances, clock-net cells, pins and outline equal), and it fails a
  copy with a clock buffer resized and moved. Under `--release` the rows
  count as failures, and the record check also fails on the ECO figures
  that run 014 had recorded and that the frozen check no longer measures
  (run 015's record has removed them since). The top's aging revision is
  therefore **not signed off**.

## The 128-channel derivative

**Release 1.1 is commit 2220330 (tag `v1.1`).** The derivative is the same design
at `ENGINES` = 2, set with its tile's cell name by the macros of its design
files (`designs/lugenda_cst_e2.json`, `designs/lugenda_tile_e2.json`), with
its own constraints (`constraints/*_e2.*.sdc`), vectors (`tests/cases/e2`),
sign-off configurations and build folders. `make signoff-e2` builds and
signs it off from a clean checkout and gathers its hand-off in
`build/handoff_e2`. Run 019 is that target on a clean clone of c2db626 with
`--record`, and run 021 is the release run on a clean clone of 2220330 with
`--release` at both levels, which built the same layouts. Routed figures are the sign-off command's, as for
release 1.0.

![routed derivative top](doc/images/lugenda_cst_e2_routed.png)

| target | specification | result | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, every mode and check | 019, 021 |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, every mode and check, the tile's run passed on the same GDS | 019, 021 |
| core clock | 0.888 ns | setup +26.7 ps tile, +73.9 ps top (SS); flat across both levels +25.4 ps | 019 |
| hold | 10 ps uncertainty from the start | +7.1 ps tile, +9.8 ps top (FF); flat +7.1 ps | 019 |
| output rate | at least 140.625 MS/s | 140.77 MS/s at the constrained 0.888 ns with all 128 channels active, so 140.625 MS/s at 1.125 GHz | 019 |
| channels, SRAMs | 128 channels, 80 SRAMs | 8 tiles x 2 engines x 8 slots; 10 SRAMs a tile, 80 in all | 019 |
| tile size | about 24,000 placed cells in the plan (25,300 from the trial synthesis) | 16,713 logic cells, 26,229 placed with taps and buffers | 019 |
| top size, own cells | about 9,400 placed | 4,829 logic cells, 9,921 placed | 019 |
| whole block | about 244,000 placed cells and 80 SRAMs | 8 x 26,229 + 9,921 = 219,753 placed cells and 80 SRAMs | 019 |
| outline goals | tile at most 21,300 um2, top at most 201,000 um2 | 20,241 um2 (100.2 x 202.0 um), 189,864 um2 (456.6 x 415.8 um) | 019 |
| tile outline | about 2:1, 50% utilization | 1:2.02, 51.7% routed | 019 |
| top channels and spine | at most 12 um | 11.66 um channels, 11.88 um spine | 019 |
| SLVT share | at most 25% of cells | 7.0% tile, 15.4% top | 019 |
| hold-buffer area | under 8% of cell area | 4.30% tile (177.9 um2), 1.85% top | 019 |
| transitions | 100 ps signals, 75 ps clock at SS | clock 71.5 ps tile, 60.4 ps top (own check); no signal over 100 ps | 019 |
| static IR drop | 1% tile, 2% top | 0.49% tile, 1.27% top | 019 |
| power | reported, macros at the specification's figures | 27.0 mW a tile, 218.7 mW in all | 019 |
| mutants | 85% of 30, 70% of 20 control | 100% and 100% at both levels | 019 |
| coverage | 90% lines and branches | 100% and 100% at both levels | 019 |

Hold repair aims at the constraints' 10 ps plus the flat-timing loss (6 ps)
and the router-to-sign-off correlation measured on the derivative's own
trees (2.0 ps in the tile, 7 ps at the top, run 018). There is no aging ECO:
the base is closed at those bars.

**Status.** Release 1.1 (commit 2220330) is signed off at both of the
derivative's levels: SIGNOFF PASS with `--release` for `lugenda_tile_e2` and
`lugenda_cst_e2` in run 021, the lock check, the record and the outline
goals included, with the own checks passing and the hand-off's manifest
naming the release commit on a clean checkout. Run 019 gave the same
layouts and recorded the figures.

Release 1.0's four configurations still build to their recorded figures.
The engine parameter left its synthesized netlists byte-identical (run
017), and run 020 rebuilt it from a clean clone on the product-generic flow:
the routed layouts and the top's GDS are byte-identical to run 016's, the
verdicts are run 015's (PASS for `lugenda_tile`, `lugenda_tile_aging` and
`lugenda_cst`, OPEN for `lugenda_cst_aging` on its `tool:` rows), and the
record check passes at all four levels. No figure moved.

Still open:

- The two subsystems of a chip are shown, as in 1.0, as two passes on one
  instance.
- Release 1.0's tile bench still takes 40 to 42 s for its twelve runs,
  around the sign-off command's 40 s advisory; the derivative's take about
  21 s.
- The tile-sum reset value and load enable (1.0's tile mutants 14 and 98)
  are seen only at the tile's own pins and stay survivors there, as the
  verification plan explains.
- The derivative's placed tile was not run through `make equivalence-tile`
  for release 1.1. Run 022 then proved it equal to the RTL (11 s).
- Placement's setup repair hangs one pin-strip scan input of the
  derivative's tile up to 30 cells deep behind buffers and clock inverters.
  The chains work and flush, and the floorplan check and the scan flush now
  trace links 64 cells deep; reordering the chains would be cleaner.

## Release 1.2: the swap-arm fix

**Release 1.2 is commit c038d17 (tag `v1.2`).** It corrects review finding
R8-1 in both products. In releases 1.0
and 1.1 an arming write of `SWAP` accepted at the last control edge before
`SWAP.pending` clears is answered OKAY and still arms a swap (the erratum and its software rule are
on the [interface page](doc/interface.rst)). The slave now registers an
arming write only while pending reads 0 at acceptance. The fix is one AND
gate in front of the `arm_write` register, delivered as a functional ECO on
each product's signed-off top with the tiles unchanged:

| product | revision | start | tile | constraints |
|---|---|---|---|---|
| 192 channels | `lugenda_cst_swap_fix` | `lugenda_cst`'s aging revision | `lugenda_tile` aging revision | aging (10 ps hold uncertainty, 100 ps transition) |
| 128 channels | `lugenda_cst_e2_swap_fix` | `lugenda_cst_e2` | `lugenda_tile_e2` | the derivative's (10 ps, 100 ps) |

The released RTL, bench, vectors, constraints and scripts are unchanged,
and `make signoff` and `make signoff-e2` still build releases 1.0 and 1.1.
The RTL fix and the bench's new run `r8_1_swap_arm` are
[eco/swap_fix.patch](eco/swap_fix.patch), which make applies to a copy of
the sources in `build/swap_fix`. The copy is resynthesized as each fix
revision's reference netlist, and [flow/top/swap_fix.tcl](flow/top/swap_fix.tcl)
makes the ECO on the routed top: it finds the `arm_write` and
`swap_pending` registers by name, adds the gate beside `arm_write` with every
other cell locked, routes the three changed nets again, reads setup and hold
through the gate, and repairs only if they miss their margin (they did
not). Each `make` target that signs a product off now runs its fix revision
beside the rest, with the tile run that its `levels` check needs.

Run 023 is `make signoff` and `make signoff-e2` on clean clones of 50a4211
with the fix revisions recording their figures, and run 024 is the release
run of both fix revisions with `--release` on clean clones of c038d17,
whose build folders were copies of run 023's. Routed figures are the
sign-off command's, at SS and FF with each revision's constraints, and the
own checks are named as such.

![the derivative's fix, cells around the new gate](doc/images/lugenda_cst_e2_swap_fix_detail.png)

| target | specification | `lugenda_cst_swap_fix` (192 channels) | `lugenda_cst_e2_swap_fix` (128 channels) | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** with `--release`, every mode and check, `frozen` 7 of 7 with `logic` kept, the tile's run passed on the same GDS | **SIGNOFF PASS** with `--release`, the same | 023, 024 |
| core clock | 0.888 ns | setup +51.3 ps (SS); flat across both levels +50.3 ps | setup +73.9 ps (SS); flat +25.4 ps | 023 |
| hold | 10 ps uncertainty | +12.8 ps (FF), the new path +12.9 ps; flat +12.2 ps | +9.8 ps (FF); flat +7.1 ps | 023 |
| transitions | 100 ps signals, 75 ps clock at SS | no signal over its limit; clock 64.1 ps (own check) | no signal over its limit; clock 60.4 ps (own check) | 023 |
| SLVT share | at most 25% of cells | 17.2% (1,623 of 9,446) | 15.4% (1,528 of 9,922) | 023 |
| hold-buffer area | under 8% of cell area | 2.92% | 1.85% | 023 |
| ECO edits | at most 4% added or resized | 1 added, 0 resized, of 378 allowed | 1 added, 0 resized, of 397 allowed | 023 |
| ECO moves | at most 2% | 0 of 189 | 0 of 198 | 023 |
| frozen | clock trees, macros, pins, grid, every flip-flop | every register, clock-net cell, pin and the outline unchanged (own check), 3 nets routed again | the same | 023 |
| power | reported | 324.9 mW in all | 218.7 mW in all | 023 |
| static IR drop | 2% at the top | 1.44% | 1.27% | 023 |
| equivalence | the ECO netlist equals the patched RTL | proved (own check, and the sign-off command's `equiv` and `rtl`); the released netlist differs | the same | 023 |
| mutants, coverage | 85% of 30, 70% of 20 control; 90% | 93% and 100%; 100% and 100% | 100% and 100%; 100% and 100% | 023 |
| output rate | at least 140.625 MS/s | 140.77 MS/s | 140.77 MS/s | 023 |

The directed run fails on the released RTL at the last control edge before
the clearing of pending, in both control phases (run 022), and the sign-off
command's fault check plants the same revert in both fix revisions.

**Status.** Release 1.2 (commit c038d17) is signed off for both fix
revisions: SIGNOFF PASS with `--release` for `lugenda_cst_swap_fix` and
`lugenda_cst_e2_swap_fix` in run 024, the record, the levels check, the
planted fault and the goals on edits and moves included, and `make handoff`
and `make handoff-e2` gathered each fix revision with a manifest that names
the release commit on a clean checkout. Run 023 gave the same layouts, with
the frozen check judging their edit, the record written and their own
checks passing. Integrate release 1.2: each fix revision's top with the
tile of the revision that it starts from ([doc/handoff.rst](doc/handoff.rst)).
Releases 1.0 and 1.1 still build to their figures: the record check passed
at all six released levels, the derivative's layouts are byte-identical to
release 1.1's, and release 1.0's aging layouts to run 020's.

Still open:

- `lugenda_cst_aging`, release 1.0's aging top, is still not signed off by
  itself: its frozen check stops with "frozen.start is the final layout
  itself" (run 023, signoff 1.6d), and its three `tool:` rows stay. Its
  layout is the start of `lugenda_cst_swap_fix`, whose frozen check judges
  the fix's edit against it and passes.
- The fix revisions' bench reaches every core cycle from 10 before the
  clearing to 9 after it only by combining the two control phases, and
  puts no strobe, second arming write, reset or scan shift in the
  acceptance cycle (verification plan).
- The `levels` check compares a tile run's own files, not the top's copy
  of the tile's RTL; `make swap-fix-sources` stands in by refusing a copy
  that differs from the released sources outside the slave and the bench.

## Using it

The test command, which CI runs (`.ci/run`):

    make test

It runs the sign-off command's lock, design, bench, coverage, mutant and
fault checks at both levels, the code generator's unit bench, the tile's
flow through routing, its hold ECO and its timing views (which the top's
synthesis reads), the equivalence check of the placed tile against the RTL,
the sign-off command's early constraint checks at both levels, and the
floorplan and scan check with its self-test. For the derivative it runs the
lock, design and bench checks at both levels, the same tile flow to the
timing views and the top's synthesis, the floorplan check with its
self-test and the equivalence check on the placed tile, and the early
checks at both levels. For release 1.2 it makes the patched copy of the
sources, with its check that only the slave and the bench differ, and runs
the lock, design and bench checks of both fix revisions on it. CI leaves to
the sign-off runs (`make signoff`, `make signoff-e2`) the tiles' GDS, the
top layouts, the fix's ECO, the whole sign-off runs, the derivative's and
the fix revisions' coverage, mutants and faults, and the own checks on
routed layouts. From an empty build folder, `make test THREADS=4` took 21
minutes (1,275 s) one job at a time, of which the mutant runs took 12
minutes and the derivative's tile flow past placement, equivalence check
and early checks took 3. Other targets:

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each, the own checks and the hand-off, for every revision of release 1.0 and its swap fix |
| `make signoff-e2` | the same for the derivative and its swap fix, with its hand-off in `build/handoff_e2` |
| `make swap-fix-sources` | the patched copy of the sources in `build/swap_fix`, which may differ from the released ones in the slave and the bench alone |
| `make swap-fix`, `make views-swap-fix` | the swap fix's ECO on the product's signed-off top, with its timing, pictures and GDS; the fix revision's abstract and timing views |
| `make signoff-swap-fix`, `make swap-fix-checks` | the fix revision's whole sign-off run; with its own checks |
| `make equivalence-swap-fix` | proves the fix's routed netlist equal to the patched RTL, and finds the released netlist different from it |
| `make swap-fix-disturbance` | the fix's edits and moves against the signed-off top, with every register, clock-net cell, pin and the outline unchanged |
| `make test-swap-fix` | the lock, design and bench checks of both fix revisions, as CI runs them |
| `make function-e2`, `make test-e2` | the derivative's lock, design and bench checks; with its placed tile's floorplan and equivalence checks and the early checks at both levels |
| `make ... TILE_CELL=lugenda_tile_e2 TOP_NAME=lugenda_cst_e2 TOP_DESIGN=designs/lugenda_cst_e2.json` | any flow target for the derivative |
| `make cases` | regenerates the bench vectors of both products from the reference model, release 1.0's in `tests/cases/e3` and the derivative's in `tests/cases/e2` |
| `make synth-tile`, `make place-tile`, `make cts-tile`, `make route-tile`, `make eco-tile` | tile synthesis, placement with scan stitching, clock tree, routing to GDS, hold ECO on the routed tile |
| `make views-tile`, `make views-top` | abstract and timing views of each corner, one corner a session |
| `make synth-top`, `make place-top`, `make cts-top`, `make route-top`, `make eco-top` | the same for the top, with the tiles as hardened blocks |
| `make signoff-tile`, `make signoff-top` | one level's flow and whole sign-off run |
| `make flat-timing`, `make check-targets`, `make reset-check`, `make scan-flush` | the own checks, on the sign-off runs' netlists and parasitics |
| `make eco-readiness` | hold endpoints and slow nets that the ECO will meet, per level and mode |
| `make handoff` | both revisions' GDS, LEF, Liberty per corner, netlist, SPEF, SDC and ECO scripts, with a manifest, in `build/handoff` |
| `make eco-disturbance-top` | compares the top's aging revision with the signed-off top, in place of the frozen check |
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
| `tests/cases/` | generated bench vectors, one folder for each product; `tests/faults/` planted faults for the sign-off command |
| `eco/` | the swap-arm fix of release 1.2, a patch to the RTL and the bench that make applies to a copy |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, hold ECO, view and check scripts, and their make fragments |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | the specification (reStructuredText) |
