# Lugenda-CST

Lugenda-CST is the signal-synthesis subsystem of a GNSS constellation
simulator. Eight identical tiles each run three engines, every engine serves
eight satellite channel slots in rotation, and the top adds the tile sums,
applies the output gain and rounds to one stream of 16-bit I/Q samples at
140.625 MS/s for the DAC interface block. That is 192 channels (GPS C/A and L5,
Galileo E5a, E5 AltBOC and E1 BOC(1,1) or CBOC), programmed over AXI4-Lite.
The block is implemented in ASAP7 at 1.125 GHz as a hardened tile
(`lugenda_tile`) placed eight times and a top (`lugenda_cst`), in two
revisions: the base, closed at 5 ps of hold uncertainty, and the aging
revision, an ECO of the base closed at 10 ps and a 100 ps transition limit.

The same RTL builds a second product, the 128-channel derivative, at two
engines a tile: 80 SRAMs, its own tile cell `lugenda_tile_e2` and the top
`lugenda_cst_e2`, closed at 10 ps of hold uncertainty and a 100 ps
transition limit from the start. Each product's top also has a swap-fix
revision, a functional ECO of its signed-off top that corrects the arming
of a swap (review finding R8-1), and that revision is the top to integrate.

![routed tile](doc/images/lugenda_tile_routed.png)

The specification is in [doc/](doc/index.rst): the plan with its floorplan
and clocking, the [interface](doc/interface.rst) with the register map and
the bit-exact sample arithmetic, the constraints, integration notes, the
hand-off, the review table and the verification plan.

## Releases

| release | commit | what it brought | runs |
|---|---|---|---|
| 1.0 | 1d05fdb (`v1.0`) | the 192-channel product, base and aging revisions | 015, 016 |
| 1.1 | 2220330 (`v1.1`) | the 128-channel derivative | 019, 021 |
| 1.2 | c038d17 (`v1.2`) | the swap-arm fix, an ECO on each product's signed-off top | 022 to 024 |
| 1.3 | tag `v1.3` | the Galileo E5 secondary codes in the tile (R9-1, R9-2); both products laid out again from the tile up, and the swap fix made again on each new top | 025, 026 |

Release 1.3 replaces the earlier ones in both products. The figures of
earlier releases are in their run records ([runs/](runs/runs.rst)).

## Release 1.3

Release 1.3 gives every Galileo component the secondary code of the Galileo
OS SIS ICD (review findings R9-1 and R9-2):

- Type 3 runs a 100-period cycle. E5a-Q carries the slot's own CS100 code,
  which software loads as word 0 of the slot's E1-C code memory, and E5a-I
  carries CS20 at the code period modulo 20, so an E5a-I symbol still lasts
  20 code periods.
- Type 4 carries CS20 on E5a-I and CS4 (1110) on E5b-I.
- A code-memory commit to a slot that is type 3 in the active page is
  refused, as for the memory types, because the slot's turns read the word.

The change lies in the tile (`lugenda_engine`, `lugenda_code_generator`,
`lugenda_modulator`); the top's RTL is unchanged. The bench's new command
list `e5_secondary_codes` fails on release 1.2's RTL and passes on 1.3's
(run 025, verification plan). The tile's power grid gives every rail end
beside a macro that lies more than a quarter strap period from a strap an
M5 strap pair of its own (run 025). CI also runs the derivative's early
sign-off checks and the equivalence check of its placed tile (R9-3).

Both products were laid out again from the tile up with the unchanged flow,
constraints and limits, and the swap fix was made again by its ECO script on
each new top. The revisions delivered are:

| product | revision | tile | top | bars |
|---|---|---|---|---|
| 192 channels | base | `lugenda_tile` | `lugenda_cst` | 5 ps hold uncertainty, 150 ps transition |
| 192 channels | aging | `lugenda_tile_aging` | `lugenda_cst_aging` | 10 ps, 100 ps |
| 192 channels | swap fix, to integrate | `lugenda_tile_aging` | `lugenda_cst_swap_fix` | 10 ps, 100 ps |
| 128 channels | base | `lugenda_tile_e2` | `lugenda_cst_e2` | 10 ps, 100 ps |
| 128 channels | swap fix, to integrate | `lugenda_tile_e2` | `lugenda_cst_e2_swap_fix` | 10 ps, 100 ps |

Run 025 is `make signoff` and `make signoff-e2` with `--record` on clean
clones of 217d2c4, which built every layout and view from the committed
files. Run 026 repeats the derivative's sign-off with `--release` on a clean
clone of be55713 with run 025's layouts (records in [runs/](runs/runs.rst)). Routed figures are the sign-off command's own
extraction at SS (0.63 V, 100 C) and FF with 5% OCV and each revision's
uncertainties, and the own checks are named as such.

### 192 channels

| target | specification | result | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS**, every mode and check | 025 |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, every mode and check, the tile's run passed on the same GDS | 025 |
| core clock | 0.888 ns | setup +29.6 ps tile, +62.2 ps top (SS); flat across both levels +29.2 ps | 025 |
| hold, base | 5 ps uncertainty, repaired to 16 ps | +17.3 ps tile, +17.0 ps top (FF); flat +17.1 ps | 025 |
| output rate | at least 140.625 MS/s | one sample every 8 cycles with all 192 channels active, 140.77 MS/s at the constrained 0.888 ns, so 140.625 MS/s at 1.125 GHz | 025 |
| tile size | about 29,000 cells at two engines, corrected in the plan to 23,600 at `ENGINES` = 3 | 25,000 logic cells, 38,247 placed with taps and buffers | 025 |
| top size, own cells | about 12,000 cells, corrected in the plan to 5,000 | 4,929 logic cells, 9,077 placed | 025 |
| whole block | about 244,000 placed cells and 80 SRAMs at two engines | 8 x 38,247 + 9,077 = about 315,000 placed cells and 120 SRAMs at three engines | 025 |
| outline goals | tile at most 30,700 um2, top at most 280,500 um2 | 30,460 um2 (120.5 x 252.7 um), 278,235 um2 (537.8 x 517.3 um) | 025 |
| tile outline | about 2:1, 50% utilization | 1:2.10, 51.1% routed | 025 |
| top channels and spine | at most 12 um | 11.66 um channels, 11.88 um spine | 025 |
| SLVT share | at most 25% of cells | 7.6% tile, 16.9% top | 025 |
| hold-buffer area | under 8% of cell area | 6.97% tile, 2.83% top | 025 |
| clock transition | 75 ps at SS | 71.6 ps tile, 58.2 ps top | 025 |
| static IR drop | 1% tile, 2% top | 0.58% tile, 1.33% top | 025 |
| power | reported, macros at the specification's figures | 40.5 mW a tile, 326.6 mW in all | 025 |
| mutants | 85% of 30, 70% of 20 control | tile 97% and 95%, top 93% and 100% | 025 |
| coverage | 90% lines and branches | 100% and 100% at both levels | 025 |
| aging ECO, tile | SIGNOFF PASS at 10 ps hold uncertainty, 100 ps transition | **SIGNOFF PASS**, setup +29.6 ps, hold +8.9 ps; 1 cell added and 106 resized of 1,530 allowed, none moved | 025 |
| aging ECO, top | the same | **SIGNOFF PASS**, setup +62.2 ps, hold +12.0 ps; 1 cell added of 363 allowed, none moved, the frozen check judging it | 025 |
| swap fix | SIGNOFF PASS at the aging bars | **SIGNOFF PASS**, `frozen` 7 of 7 with `logic` kept; 1 cell added of 363 allowed, none moved; setup +62.2 ps, hold +12.0 ps, the new path +17.0 ps by the router's extraction | 025 |

### 128 channels

| target | specification | result | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | **SIGNOFF PASS**, and with `--release` | 025, 026 |
| sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, every mode and check, the tile's run passed on the same GDS, and with `--release` | 025, 026 |
| core clock | 0.888 ns | setup +36.2 ps tile, +93.2 ps top (SS); flat across both levels +34.1 ps | 025 |
| hold | 10 ps uncertainty from the start | +6.5 ps tile, +9.7 ps top (FF); flat +6.5 ps | 025 |
| output rate | at least 140.625 MS/s | 140.77 MS/s at the constrained 0.888 ns with all 128 channels active, so 140.625 MS/s at 1.125 GHz | 025 |
| channels, SRAMs | 128 channels, 80 SRAMs | 8 tiles x 2 engines x 8 slots; 10 SRAMs a tile, 80 in all | 025 |
| tile size | about 24,000 placed cells in the plan | 16,950 logic cells, 26,402 placed with taps and buffers | 025 |
| top size, own cells | about 9,400 placed | 4,838 logic cells, 9,901 placed | 025 |
| whole block | about 244,000 placed cells and 80 SRAMs | 8 x 26,402 + 9,901 = 221,117 placed cells and 80 SRAMs | 025 |
| outline goals | tile at most 21,300 um2, top at most 201,000 um2 | 20,328 um2 (100.7 x 202.0 um), 190,583 um2 (458.4 x 415.8 um) | 025 |
| tile outline | about 2:1, 50% utilization | 1:2.01, 51.7% routed | 025 |
| top channels and spine | at most 12 um | 11.66 um channels, 11.88 um spine | 025 |
| SLVT share | at most 25% of cells | 6.3% tile, 21.8% top | 025 |
| hold-buffer area | under 8% of cell area | 3.86% tile, 2.02% top | 025 |
| transitions | 100 ps signals, 75 ps clock at SS | clock 55.3 ps tile, 56.3 ps top (own check); no signal over 100 ps | 025 |
| static IR drop | 1% tile, 2% top | 0.33% tile, 1.26% top | 025 |
| power | reported, macros at the specification's figures | 27.3 mW a tile, 220.8 mW in all | 025 |
| mutants | 85% of 30, 70% of 20 control | tile 100% and 100%, top 97% and 100% in run 025 and 100% and 100% in run 026 | 025, 026 |
| coverage | 90% lines and branches | 100% and 100% at both levels | 025 |
| swap fix | SIGNOFF PASS | **SIGNOFF PASS**, `frozen` 7 of 7 with `logic` kept; 3 cells added of 396 allowed (the gate and two hold buffers on its path), none moved, and with `--release` | 025, 026 |

### Status

**Release 1.3 (tag `v1.3`) is signed off at every level of both
products by run 025.** Run 025 is `make signoff` and `make signoff-e2` with
`--record` on clean clones of 217d2c4, which built every layout from the
committed files: SIGNOFF PASS for `lugenda_tile`, `lugenda_tile_aging`,
`lugenda_cst`, `lugenda_cst_aging`, `lugenda_cst_swap_fix`,
`lugenda_tile_e2`, `lugenda_cst_e2` and `lugenda_cst_e2_swap_fix`, with
the own checks passing on every revision and both hand-offs gathered. The
aging top's ECO made one edit, which the frozen check judged, so
`signoff/pending` is empty.

The bench gained one command list after run 025 (`reload_complement`, for
a surviving mutant). Run 026 signed the derivative off with `--release` on
the final bench: SIGNOFF PASS for `lugenda_tile_e2`, `lugenda_cst_e2` and
`lugenda_cst_e2_swap_fix`, the record check included, with the mutant
caught and the top at 100% and 100%. **The 192-channel product's levels
have no `--release` run on the final bench.** Their tile runs were stopped
unfinished when the machine ran out of memory with too many runs side by
side; `lugenda_tile` had passed the final bench (15 of 15), coverage and
most physical checks by then. Their tops' final bench runs in CI.

Still open:

- The tile-sum reset value and load enable (release 1.0's tile mutants 14
  and 98) are seen only at the tile's own pins and stay survivors there, as
  the verification plan explains.
- The two subsystems of a chip are shown as two passes on one instance.
- The `frozen` check of the sign-off command cannot judge an ECO that
  leaves the layout equal to its start ("frozen.start is the final layout
  itself", signoff 1.6d). Release 1.3's aging ECO of the 192-channel top
  made one edit (a buffer on the one net over 100 ps), so the check judged
  it and passed; an ECO with no edit would again need our own
  `make eco-disturbance-top` in its place.
- The `levels` check compares a tile run's own files, not the top's copy of
  the tile's RTL; `make swap-fix-sources` stands in by refusing a copy that
  differs from the sources outside the slave and the bench.
- The fix revisions' bench reaches every core cycle from 10 before the
  clearing of pending to 9 after it only by combining the two control
  phases, and puts no strobe, second arming write, reset or scan shift in
  the acceptance cycle (verification plan).
- The bench checks the CS100 chip of the current and of the next code
  period just after a restart, at every position of the cycle; longer
  stretches inside one period are checked through the model's vectors
  alone (verification plan).

## The revisions

**Aging revision (192 channels).** The revised aging guidance asks for 10 ps
of hold uncertainty and a 100 ps transition limit. The aging ECO reads each
base database with the revised constraints, repairs hold and slow nets with
every other cell locked, and routes the changed nets again
(`signoff/*_aging.toml`, `constraints/aging/`). Its edits and moves are
judged against the 4% and 2% goals by the frozen check.

**The 128-channel derivative.** The same design at `ENGINES` = 2, set with
its tile's cell name by the macros of its design files
(`designs/lugenda_cst_e2.json`, `designs/lugenda_tile_e2.json`), with its
own constraints (`constraints/*_e2.*.sdc`), vectors (`tests/cases/e2`),
sign-off configurations and build folders. Hold repair aims at the
constraints' 10 ps plus the flat-timing loss (6 ps) and the router-to-sign-off
correlation measured on its own trees (2.0 ps in the tile, 7 ps at the top,
run 018). There is no aging ECO: the base is closed at those bars.

**Swap-fix revisions.** In releases 1.0 and 1.1 an arming write of `SWAP`
accepted at the last control edge at which `SWAP.pending` reads 1 is
answered OKAY and still arms a swap (the erratum and its software rule are
on the [interface page](doc/interface.rst)). The slave registers an arming
write only while pending reads 0 at acceptance: one AND gate in front of the
`arm_write` register, delivered as a functional ECO on each product's
signed-off top. The RTL fix and the bench's run `r8_1_swap_arm` are
[eco/swap_fix.patch](eco/swap_fix.patch), which make applies to a copy of
the sources in `build/swap_fix`. The copy is resynthesized as each fix
revision's reference netlist, and [flow/top/swap_fix.tcl](flow/top/swap_fix.tcl)
makes the ECO on the routed top: it finds the `arm_write` and
`swap_pending` registers by name, adds the gate beside `arm_write` with
every other cell locked, routes the changed nets again, reads setup and
hold through the gate, and repairs only if they miss their margin.
The 192-channel fix needed no repair (hold +17.0 ps through the gate
against a 9 ps margin). The derivative's path had +4.1 ps against 13 ps, so
the script added two hold buffers on it. Each fix revision's own checks
(disturbance, equivalence with the patched RTL, reset and scan) pass (run
025).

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
checks at both levels. For the swap-fix revisions it makes the patched copy of the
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
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each, the own checks and the hand-off, for the 192-channel product's base, aging and swap-fix revisions |
| `make signoff-e2` | the same for the derivative and its swap fix, with its hand-off in `build/handoff_e2` |
| `make swap-fix-sources` | the patched copy of the sources in `build/swap_fix`, which may differ from the sources in the slave and the bench alone |
| `make swap-fix`, `make views-swap-fix` | the swap fix's ECO on the product's signed-off top, with its timing, pictures and GDS; the fix revision's abstract and timing views |
| `make signoff-swap-fix`, `make swap-fix-checks` | the fix revision's whole sign-off run; with its own checks |
| `make equivalence-swap-fix` | proves the fix's routed netlist equal to the patched RTL, and finds the netlist without the fix different from it |
| `make swap-fix-disturbance` | the fix's edits and moves against the signed-off top, with every register, clock-net cell, pin and the outline unchanged |
| `make test-swap-fix` | the lock, design and bench checks of both fix revisions, as CI runs them |
| `make function-e2`, `make test-e2` | the derivative's lock, design and bench checks; with its placed tile's floorplan and equivalence checks and the early checks at both levels |
| `make ... TILE_CELL=lugenda_tile_e2 TOP_NAME=lugenda_cst_e2 TOP_DESIGN=designs/lugenda_cst_e2.json` | any flow target for the derivative |
| `make cases` | regenerates the bench vectors of both products from the reference model, the 192-channel product's in `tests/cases/e3` and the derivative's in `tests/cases/e2` |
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
| `eco/` | the swap-arm fix, a patch to the RTL and the bench that make applies to a copy |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, hold ECO, view and check scripts, and their make fragments |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | the specification (reStructuredText) |
