Release 1.3: the Galileo E5 secondary codes, both products laid out again
=========================================================================

Review findings R9-1 and R9-2: type 3 put GPS L5's NH20 code on E5a-Q with
a 20-period cycle, and type 4 carried no secondary code. The fix changes the
tile (``lugenda_engine``, ``lugenda_code_generator``, ``lugenda_modulator``),
so both products were laid out again from the tile up and signed off with
``--record`` at every level. R9-3 added the derivative's early checks and
its placed tile's equivalence check to CI.

The new bench list on release 1.2's RTL
---------------------------------------

``e5_secondary_codes`` was written from the interface page and the ICD's
codes by an engineer other than the RTL change's author, with the reference
model and the vectors. It is joined to the ``meet`` run of every bench list
(``meet+e5_secondary_codes``, and ``meet+contexts_and_staging+e5_secondary_codes``
for the derivative), because the sign-off command takes twelve runs at most.
Run alone on release 1.2's RTL, it failed at both products from the first
sample that it checks:

::

    ERROR: ... cycle 20013: write 8300c data fffffff3: bresp 0, expected 2
    ERROR: ... sample 2 (kind 0, 2 after its start, cycle 4717): got fe01fe01, expected sums -511 511
    ERROR: ... sample 11 (kind 1, 2 after its start, cycle 4925): got 0000fe01, expected sums 0 511

The first line is a commit to a type-3 slot, which 1.3 refuses, and the
other two are the worked cases of R9-1 and R9-2: type 3 with CS100_1 gave
0xFE01FE01 where 0xFE0101FF is due, and type 4 0x0000FE01 where 0x000001FF
is. In the joined run the list compared 2,804 samples (192 channels) with
2,082 mismatches. On release 1.3's RTL every bench run of both products
passes (15 of 15 items, 22 s and 16 s of simulation), and so do the code
generator's unit bench (14,800 turns) and both fix revisions' benches.

Every regenerated case that uses type 3 or 4 changed, so the whole bench of
release 1.2 fails on 1.3's vectors. Five cases that wrote type-3 rows by
hand now load a CS100 word first, and ``dr1_commit_phases`` alternates
types that read the code memory (3, 5, 6) with types that do not, so that
it still has commits made and refused side by side (864 and 288 at 192
channels).

First layouts: the tile's IR drop
---------------------------------

Both products were laid out from commit b8ab7fd (RTL only) with the flow of
release 1.2, in about 12 minutes each on this machine. Every stage met its
timing and routed clean. The sign-off runs of the three tiles then passed
every check but one: release 1.0's tile, in both revisions, missed its 1%
static IR limit.

::

    FAIL  ir           0 of 2 items passed, 1903 s
            fail drop/VDD: 1.2167 % (at most 1), 8.52 mV at clkbuf_0__10372_ (54.27, 36.99)
            fail drop/VSS: 1.2466 % (at most 1), 8.73 mV at clkbuf_0__10371_ (54.27, 37.26)

The average drop was 0.27 mV, so the miss was local. The worst nodes were
four clock-tree roots of engine 2's context-bank gates (a BUFx24, a BUFx12
and two more) with the gate beside them, at the east end of the rows west
of the parameter-macro column. Those rows stop at the macros' 2 um halo
(55.19 um), and the last M5 strap pair inside them lies at 51.0 um, so the
cluster drew its current along the 0.018 um M1 and M2 rails from one side,
over 4.1 um. Release 1.2's tile had the same grid but no such cluster
there, and read 0.78%.

The grid script now gives every rail end beside a macro that lies more than
a quarter strap period (1.35 um) from a strap inside the rows a strap pair
of its own, just inside the rows: an end fed from one side behaves as a
span of twice its length, and a quarter period is the middle of an
ordinary span. Release 1.0's tile gets four pairs (at 18.97, 54.78, 65.58
and 101.39 um) and the derivative's two (at 18.97 and 81.52 um).

.. list-table::
   :header-rows: 1

   * - static IR drop (VDD, VSS)
     - before
     - after
   * - ``lugenda_tile``
     - 1.22%, 1.25% (FAIL)
     - 0.29%, 0.58% (both revisions)
   * - ``lugenda_tile_e2``
     - 0.58%, 0.78%
     - 0.31%, 0.33%

The sign-off runs
-----------------

With the grid change (commit 217d2c4, equal in content to eb4ff67), both
products were laid out again from the floorplan on, on clean clones of that
commit whose build folders held the synthesis of the first layouts (its
inputs had not changed), and signed off side by side:

- ``make -k -j 3 signoff THREADS=7 SIGNOFF_THREADS=3 SIGNOFF_RECORD=--record SWAP_FIX_RECORD=--record``
  for the 192-channel product;
- ``make -k -j 2 signoff-e2 THREADS=6 SIGNOFF_THREADS=4 SIGNOFF_RECORD=--record SWAP_FIX_RECORD=--record``
  for the derivative.

::

    SIGNOFF PASS lugenda_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lugenda_tile_aging: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lugenda_cst: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS lugenda_cst_aging: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS lugenda_cst_swap_fix: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS lugenda_tile_e2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lugenda_cst_e2: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS lugenda_cst_e2_swap_fix: 31 passed; not applicable: antenna, rebuilt, record

``record`` is not applicable because every run wrote its figures
(``runs/signoff.csv``). The aging top's ECO made one edit this time, a
buffer on the one signal net over 100 ps at SS, so its frozen check judged
the layout (6 of 6 items) and said of the pending row
``lugenda_cst_aging:frozen``: "nothing fails under the pending row ... in
signoff 1.6d: remove the row if its fault is mended". The three ``tool:``
rows are removed. The fault itself, a check that stops on an ECO with no
edit, was not tried again, since no layout of this run is one.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lugenda_tile``
     - ``lugenda_cst``
     - ``lugenda_tile_e2``
     - ``lugenda_cst_e2``
   * - setup, SS
     - +29.6 ps
     - +62.2 ps
     - +36.2 ps
     - +93.2 ps
   * - hold, FF
     - +17.3 ps (aging +8.9 ps)
     - +17.0 ps (aging and fix +12.0 ps)
     - +6.5 ps
     - +9.7 ps
   * - logic cells, placed cells
     - 25,000, 38,247
     - 4,929, 9,077
     - 16,950, 26,402
     - 4,838, 9,901
   * - outline
     - 30,460 um2 (120.5 x 252.7 um)
     - 278,235 um2 (537.8 x 517.3 um)
     - 20,328 um2 (100.7 x 202.0 um)
     - 190,583 um2 (458.4 x 415.8 um)
   * - power, IR drop
     - 40.5 mW, 0.58%
     - 326.6 mW, 1.33%
     - 27.3 mW, 0.33%
     - 220.8 mW, 1.26%
   * - mutants (control), coverage
     - 97% (95%), 100% and 100%
     - 93% (100%), 100% and 100%
     - 100% (100%), 100% and 100%
     - 97% (100%), 100% and 100%
   * - ECO edits and moves
     - aging: 1 added, 106 resized of 1,530; 0 moved
     - aging: 1 added of 363; fix: 1 added of 363; 0 moved
     - none
     - fix: 3 added of 396 (the gate and two hold buffers); 0 moved

Against release 1.2 (runs 015 and 019), the 192-channel tile lost 21 ps of
setup (+50.6 to +29.6 ps) and grew by 499 logic cells and 218 um2 of
outline, and the derivative's tile gained 9.5 ps (+26.7 to +36.2 ps) and
grew by 237 cells and 87 um2. Both outlines stay inside their goals.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - 192 channels
     - 128 channels
   * - flat timing, both modes, SS and FF
     - pass; base setup +29.2 ps, hold +17.1 ps; aging and fix hold +8.9 ps
     - pass; setup +34.1 ps, hold +6.5 ps
   * - SLVT share, hold cells, clock transition (tile, top)
     - 7.6% and 16.9%; 6.97% and 2.83%; 71.6 ps and 58.2 ps
     - 6.3% and 21.8%; 3.86% and 2.02%; 55.3 ps and 56.3 ps
   * - floorplan on the routed layouts
     - pass, tile 1:2.10 at 51.1%, channels 11.66 um, spine 11.88 um
     - pass, tile 1:2.01 at 51.7%, the same channels and spine
   * - reset check, scan flush
     - pass; 9,170 bits in the tile, 74,586 at the top
     - pass; 6,144 bits in the tile, 50,344 at the top
   * - aging top and fix revision: disturbance, equivalence
     - 1 added of 363, 0 moved, 1,231 registers and 3,863 clock-net cells
       unchanged, pins and outline equal; the fix's netlist equals the
       patched RTL and the netlist without the fix differs
     - 3 added of 396, 0 moved, 1,197 registers and 4,047 clock-net cells
       unchanged; the same equivalence results

Mutants
-------

The tile's survivors are release 1.0's 14 and 98, and mutant 23 was set
aside in both tile runs, so the tile reads 97% (95% control). The 192-channel
tops read 93% and 100%, with release 1.0's survivors 19 and 26. The derivative's
tile reads 100% and 100%.

The derivative's top and its fix revision left one new survivor, mutant 3:
bit 7 of reload state 0 of slot 2 in engine 0 of tile 4 stuck at 1. The
reload states in the command lists are random, and that bit was 1 in every
list that wraps the slot. The new command list ``reload_complement``
restarts every LFSR slot of the workload with each used reload state
inverted, so every used reload bit of every LFSR slot is loaded at both
values. With the bit forced to 1 from the bench, only the run that holds the
new list fails (11 mismatches in 324 samples, the first ``sample 217 ...
got dfd11115, expected sums -10133 10536``), and it passes without the
force. The list is joined to ``r4_1_start_phase+ds2_full_power``, so the
workload, whose cycles and activity the record and the power analysis
take, is unchanged. It came after this run, and run 026 runs it.

Time
----

The derivative's make took 92 minutes and release 1.0's 3 h 38 min, side by
side with the release runs of run 026 for the last two hours. Release 1.0's
tile mutants took 70 minutes of it (3 threads on a loaded machine).

CI
--

``make test THREADS=4`` from an empty build folder, one job at a time, took
1,275 s on the RTL of release 1.2 with the derivative's early checks and
equivalence check added; those three steps took 172 s. Each failed once on a
bad input: 9 ps of hold uncertainty in the derivative's tile and top
constraints (``fail uncertainty/func: clk_core hold, clk_ctrl hold: 0.009 ns
(above 0 and at least 0.01)``), and one cell of the placed netlist changed
from AND2x2 to OR2x2 (NOT-EQUIVALENT, exit 1).

Not run
-------

- The fault of the frozen check on an unchanged layout was not tried again.
- ``make sim`` (the four-state simulator over every bench run) was not
  run.
- The hand-offs of this run name 217d2c4 with ``runs/signoff.csv`` changed,
  which the run wrote.
