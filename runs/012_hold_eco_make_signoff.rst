Hold ECO on the routed layouts and make signoff from a clean checkout
=====================================================================

Both levels were rebuilt from a clean clone of commit 74af0e8 with
``make -j 2 signoff THREADS=6 SIGNOFF_THREADS=7 SIGNOFF_RECORD=--record``:
the tile's flow to GDS and its views, the tile's whole sign-off run, the
top's flow to GDS and its views beside it, the top's whole run, and the
project's own checks on the netlists and parasitics of the two runs. The
clone was brought to commit ad0b3ed, which changes only ``signoff/pending``,
before the top's run began. The flows ran on six threads, each sign-off run
on seven.

Hold after routing
------------------

Repair on global routes aims at 16 ps of hold at the fast corner (DR-6), but
detailed routing and extraction moved the tile's worst endpoint to +12.4 ps
with 95 endpoints under 16 ps, and sign-off's own extraction of that layout
(run 011) read 169 under 16 ps. A new stage after detailed routing
(``make eco-tile``, ``make eco-top``) repairs hold on the routed database:
fillers out, repair on the router's extracted parasitics, the new delay
cells placed with every other cell locked and routed, extraction again,
fillers back, then a count of router markers, opens and antenna faults,
each of which stops the stage.

The first version aimed at 16 ps. The tile then read +16.0 ps with no
endpoint under 16 ps on the router's extraction, but the tile's whole
sign-off run on that layout read +14.7 ps with 62 endpoints under 16 ps.
Compared endpoint by endpoint (hold under 20 ps at FF), sign-off's
extraction reads hold worse than the router's:

.. list-table:: Router's extraction minus sign-off's, hold at FF (ps)
   :header-rows: 1

   * - level
     - endpoints
     - median
     - 90th percentile
     - 99th percentile
     - worst
   * - tile
     - 1,096
     - 0.5
     - 1.2
     - 2.1
     - 3.7
   * - top
     - 45
     - 1.0
     - 4.8
     - 6.1
     - 6.1

The repair now aims at 19.5 ps in the tile and 22 ps at the top, so that
sign-off reads at least 16 ps.

.. list-table:: Tile, core clock setup at SS and hold at FF (ps)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - hold under 16 ps
   * - clock tree and repair, placement wires
     - +23.8
     - +16.0
     - 0
   * - global routes, before repair
     - +12.0
     - -2.5
     - 393
   * - global routes, after two rounds of repair
     - +16.5
     - +13.5
     - 34
   * - detailed routes, extracted
     - +22.1
     - +12.4
     - 95
   * - hold ECO at 16 ps (commit 6b5693c), extracted
     - +22.1
     - +16.0
     - 0
   * - the same layout at sign-off
     - +31.0
     - +14.7
     - 62
   * - hold ECO at 19.5 ps, extracted
     - +24.3
     - +19.5
     - 0
   * - the same layout at sign-off
     - +32.4
     - +17.8
     - 0

The ECO at 19.5 ps added 963 delay cells (``HB1xp67``) in rounds of repair,
routing and extraction, and left 0 router markers and 0 opens. Setup rose
by 2 ps, from the new extraction of the nets around the new cells.

At the top, repair on global routes left +11.4 ps at FF with 31 endpoints
under 16 ps, and the routed top read +10.3 ps with 13 at the start of the
ECO. The ECO added 109 delay cells. The routed top, timed after it one mode
and one corner a session as sign-off times it, reads:

.. list-table:: Top after the hold ECO, router's extraction (ps)
   :header-rows: 1

   * - mode and corner
     - core setup
     - control setup
     - hold
     - hold under 16 ps
   * - func, SS
     - +36.4
     - +182.2
     - +36.5
     - 0
   * - func, FF
     - +247.4
     - +518.0
     - +22.1
     - 0
   * - shift, SS
     - +6,344.3
     - +836.2
     - +36.5
     - 0
   * - shift, FF
     - +6,641.2
     - +930.3
     - +22.1
     - 0

Other changes
-------------

- The top's synthesis read the tile's slow view only where it existed when
  make started, so a clean build synthesized the top without the tiles'
  timing and a rebuild with it. The view is now a prerequisite. The top
  built before this change met +1.5 ps after routing, and the one after it
  +36.4 ps.
- The top's configuration names the abstract with its M5 obstruction
  opened at the pins (``build/lugenda_cst/tile/lugenda_tile.lef``), against
  which the top is routed. A whole run of the top on commit 9cb10cf then
  found 0 routing markers, and failed the check only on the stale pending
  row. That run was stopped after its routing check, since the tile's ECO
  margin had changed.
- Both GDS files are written without dates, so a rebuild from the same DEF
  gives the same bytes.
- ``make handoff`` gathers each level's GDS, LEF, Liberty at three corners,
  the sign-off run's netlist and parasitics at three corners and the
  constraints, with checksums. The top has its own abstract and timing
  views now (``make views-top``), written one corner a session.

Sign-off
--------

Tile, ``build/signoff/lugenda_tile``::

   SIGNOFF PASS lugenda_tile: 26 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, goals, faults, record

Top, ``build/signoff/lugenda_cst``, where drc took 54 minutes (the deck on
562 of the die's 2,808 windows)::

   PASS  routing      6 of 6 items passed, 283 s
   PASS  ir           2 of 2 items passed, 517 s
   PASS  drc          3 of 3 items passed, 3242 s
           note: 303508 markers lie in 16 rules that stock blocks break too,
           and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS lugenda_cst: 29 passed; not applicable: lock, frozen,
   antenna, rebuilt, record

The lock check had nothing to compare in the clone, which lies outside the
project's workspace. ``signoff run ... --only lock`` at both levels in the
project's checkout passed (2 of 2 items each).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup, SS, func
     - +32.4 ps
     - +52.0 ps
   * - hold, FF, func and shift
     - +17.8 ps
     - +13.8 ps
   * - clock skew, port skew, clock slew at TT
     - 24.5 ps, 8.0 ps, 38.1 ps
     - 21.7 ps, 6.9 ps, 38.3 ps
   * - placed cells, cell area
     - 35,432, 5,854 um2
     - 9,934, 1,315 um2 beside the tiles
   * - power, of it macros and tiles
     - 39.9 mW, 23.4 mW
     - 321.7 mW, 319.0 mW
   * - static IR drop
     - 0.69% (4.83 mV)
     - 1.47% (10.3 mV)
   * - DRC, router violations
     - 0, 0
     - 0, 0

The top's one endpoint under 16 ps is a scan link from the core reset
tree into the control bus (``u_core_reset_tree.pad0_n[2]`` to
``u_cbus_master.column_wdata[56]/SI``). The router's extraction gives it
+22.4 ps. Sign-off's extraction puts the capturing control clock 17.5 ps
later and the launching core clock 9.8 ps later, so the difference lies in
the clock trees' wires, and a larger margin on data paths would not follow
it reliably.

Own checks
----------

``make own-checks`` ran on the two runs' netlists and parasitics, and every
item passed. Flat timing, with the tile's netlist and parasitics read for
each of the eight instances, one mode and corner a session:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, SS
     - hold, FF
   * - func
     - +32.1 ps (``u_tile4``, power scaling), 0 failing
     - +13.8 ps (the top's scan link above), inside the tiles +17.8 ps
   * - shift
     - +8,731.8 ps
     - +13.8 ps, inside the tiles +17.8 ps

.. list-table::
   :header-rows: 1

   * - check
     - tile
     - top
   * - SLVT share (at most 25%)
     - 6.2% (2,185 of 35,432)
     - 17.6% (1,752 of 9,934)
   * - hold-buffer area (under 8%)
     - 5.59% (5,545 cells, 327.4 um2)
     - 3.64% (668 cells, 47.9 um2)
   * - clock-net transition at SS (75 ps)
     - 71.5 ps
     - 60.0 ps
   * - utilization, aspect
     - 50.9%, 1:2.12
     -
   * - M6 bands free, routing layers
     - 46 bands, 0 shapes in them, M2 to M6
     - M2 to M7
   * - channels, spine
     -
     - 11.66 um, 11.88 um
   * - scan chains
     - 4 chains of 2,239 flops, none ending on a synchronizer
     - 32 chains of 2,280 to 2,281 flops
   * - scan flush of the routed netlists
     - 8,956 bits compared
     - 72,970 bits compared
   * - four-state reset simulation
     - RTL, synthesized and routed netlists: 8 control outputs known
     - (both levels in one run)

``make handoff`` then gathered both levels' views into ``build/handoff``.

ECO readiness
-------------

``make eco-readiness``, from the sign-off runs' FF parasitics for hold and SS
parasitics for transitions. Both modes give the same counts.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - hold endpoints under 16 ps at FF
     - 0
     - 1
   * - of them context write-back
     - 0
     - none at this level
   * - hold endpoints under 10 ps at FF
     - 0
     - 0
   * - signal nets over 100 ps and up to 150 ps at SS
     - 14
     - 1
   * - ECO budget, 4% of the instances without taps and fill
     - 1,417 of 35,447
     - 397 of 9,942

With hold uncertainty raised by 5 ps, and the 4 to 6 ps that flat timing
takes from a block, endpoints under about 11 ps would fail: there are none
at either level. The slow nets need a resize or a buffer each, so the ECO's
expected edits are about 15 at the tile and 1 at the top, and even two edits
a net stay far under half the budget (708 and 198). The base flow's 150 ps
transition target therefore stays.

Open
----

- One top endpoint has +13.8 ps of hold at sign-off, under the 16 ps that
  the base flow repairs to, after two attempts (a 16 ps and a 22 ps
  margin). It is listed as ``hold-repair-top`` in ``signoff/pending``.
- The tile's hold ECO added 963 delay cells. Hold-buffer area rose from
  4.7% to 5.6%, still under 8%.
- Not run: the ECO revision (10 ps hold uncertainty, 100 ps transitions).
