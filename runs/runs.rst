Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner in the functional mode, hold is the worst hold slack at the fast
corner, overflow is global-routing overflow and DRC the router's count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 001
     - tile, ENGINES 1 to 3
     - synthesis
     - +1 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 13,263 at 3
     - 001_first_synthesis.rst
   * - 002
     - top, stand-in tile view
     - detailed placement, trial tree
     - -16.7 core, +62.1 control (estimate)
     - -0.06
     - not run (-75.8 at slow, unrepaired)
     - not run
     - not run
     - 1,022 without tiles
     - 002_top_placement_stand_in.rst
   * - 003
     - tile, new outline, old placement script
     - detailed placement, trial tree
     - -304.1 core, +122.1 control
     - -3.34
     - not run (-52.8 at slow, unrepaired)
     - not run
     - not run
     - 14,847
     - 003_tile_three_band_outline.rst
   * - 004
     - tile, setup repair, macro clocks, scan enable tree
     - detailed placement, trial tree
     - +1.1 core, +412.6 control
     - 0
     - not run (-64.3 at slow, unrepaired)
     - not run
     - not run
     - 14,859
     - 004_tile_placement_repair.rst
   * - 005
     - top, tile views
     - detailed placement, trial tree
     - -18.7 core, +297.2 control (estimate)
     - -0.12
     - not run (-97.1 at slow, unrepaired)
     - not run
     - not run
     - 1,035 without tiles
     - 005_top_placement_tile_views.rst
   * - 006
     - both, RTL and bench
     - bench, mutants, CI (11 min 52 s)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - none
     - 006_bench_mutants_ci.rst
   * - 007
     - top, tile views
     - detailed placement, trial tree
     - +11.9 core, +315.7 control (estimate)
     - 0
     - not run (-106.9 at slow, unrepaired)
     - not run
     - not run
     - 1,165 without tiles
     - 007_top_placement_after_review.rst
   * - 008
     - both, RTL and bench
     - coverage, mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - none
     - 008_bench_coverage.rst
   * - 009
     - both, own checks (flat timing, targets, reset, scan flush)
     - routed, the route stages' extraction
     - +22.1 flat
     - 0
     - +12.4 flat
     - not run
     - not run
     - 5,798 cells a tile, 1,329 top
     - 009_own_checks.rst
   * - 010
     - top, clock tree, routing, GDS
     - routed and extracted; whole sign-off run not complete
     - +71.1 core, +171.8 control
     - 0
     - +11.6
     - 0 after the first route's 8 tracks
     - 0
     - 1,320 beside the tiles
     - 010_top_clock_tree_route_signoff.rst
   * - 011
     - tile, clock tree, routing, GDS, views
     - sign-off, whole (PASS)
     - +31.0 core, +332.3 control
     - 0
     - +12.4
     - 0
     - 0
     - 5,798 cells
     - 011_tile_route_signoff.rst
   * - 010
     - top, whole sign-off run
     - sign-off, whole (FAIL: routing, levels)
     - +80.1 core, +194.6 control
     - 0
     - +6.9
     - not run
     - 0 beyond the stock rules
     - 1,320 beside the tiles
     - 010_top_clock_tree_route_signoff.rst
   * - 012
     - tile, hold ECO at 16 ps on the routed tile
     - sign-off, whole (PASS), 62 endpoints under 16 ps
     - +31.0 core
     - 0
     - +14.7
     - 0
     - 0
     - 111 delay cells added
     - 012_hold_eco_make_signoff.rst
   * - 012
     - tile, ``make signoff`` from a clean clone, hold ECO at 19.5 ps
     - sign-off, whole (PASS), own checks pass
     - +32.4 core
     - 0
     - +17.8
     - 0
     - 0
     - 5,854 cells
     - 012_hold_eco_make_signoff.rst
   * - 012
     - top, ``make signoff`` from a clean clone, hold ECO at 22 ps
     - sign-off, whole (PASS), flat timing and own checks pass
     - +52.0 core
     - 0
     - +13.8
     - 0 (2 tracks over the adjusted capacity)
     - 0 beyond the stock rules
     - 1,315 beside the tiles
     - 012_hold_eco_make_signoff.rst
   * - 013
     - tile, aging ECO (10 ps hold uncertainty, 100 ps transition)
     - sign-off, whole (PASS), 17 edits, 0 moved
     - +32.4 core
     - 0
     - +10.8
     - 0
     - 0
     - 5,854 cells
     - 013_aging_eco.rst
   * - 013
     - top, aging ECO with the revised tiles
     - sign-off, whole (PASS), 1 edit, 0 moved
     - +52.0 core
     - 0
     - +8.8
     - 0
     - 0 beyond the stock rules
     - 1,315 beside the tiles
     - 013_aging_eco.rst
   * - 014
     - tile, start record and strobe-timed start, ``make signoff`` from a
       clean clone with the aging ECO
     - sign-off, whole (PASS) for the base and the revision, own checks pass
     - +50.6 core
     - 0
     - +17.2 (+12.2 revision)
     - 0 short of tracks (5 over the adjusted capacity)
     - 0
     - 6,002 um2 of cells, 37,354 placed
     - 014_start_record_make_signoff.rst
   * - 014
     - top, the same run
     - sign-off, whole (PASS) for the base and the revision, flat timing
       and own checks pass
     - +71.5 core
     - 0
     - +17.6 (+12.6 revision)
     - 0 short of tracks (17 over the adjusted capacity)
     - 0 beyond the stock rules
     - 1,218 beside the tiles
     - 014_start_record_make_signoff.rst
   * - 015
     - tile, unchanged RTL, ``make signoff`` from a clean clone with the
       aging ECO and the outline goals
     - sign-off, whole (PASS) for the base and the revision, own checks pass
     - +50.6 core
     - 0
     - +17.2 (+12.2 revision)
     - 0 short of tracks
     - 0
     - 6,002 um2 of cells, 37,354 placed
     - 015_epoch_make_signoff.rst
   * - 015
     - top, ``SWAP.armed`` and ``EPOCH``, the same run
     - sign-off, whole (PASS); revision OPEN on the frozen check
       (``tool:`` rows), flat timing and own checks pass
     - +51.3 core
     - 0
     - +17.8 (+12.8 revision, no ECO edit)
     - 0 short of tracks
     - 0 beyond the stock rules
     - 1,254 beside the tiles
     - 015_epoch_make_signoff.rst
   * - 016
     - tile, release 1.0, ``make signoff`` with ``--release`` from a clean
       clone of 1d05fdb
     - sign-off, whole (PASS with ``--release``) for the base and the
       revision, own checks pass
     - +50.6 core
     - 0
     - +17.2 (+12.2 revision)
     - 0 short of tracks
     - 0
     - 6,002 um2 of cells, 37,354 placed
     - 016_release_1_0.rst
   * - 016
     - top, the same run
     - sign-off, whole (PASS with ``--release``); revision FAIL on frozen,
       goals and record, one cause (``tool:`` rows)
     - +51.3 core
     - 0
     - +17.8 (+12.8 revision, no ECO edit)
     - 0 short of tracks
     - 0 beyond the stock rules
     - 1,254 beside the tiles
     - 016_release_1_0.rst
   * - 017
     - tile and top of release 1.0, ``ENGINES`` as a parameter
     - synthesis, compared with run 016's netlists (byte-identical)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 24,516 and 4,958 cells, unchanged
     - 017_engines_parameter.rst
   * - 018
     - derivative tile ``lugenda_tile_e2``, first layout
     - sign-off, layout and timing groups, drc and lvs (pass)
     - +26.7 core
     - 0
     - +7.1 at 10 ps
     - 0 short of tracks
     - 0
     - 4,011 um2 of cells, 26,229 placed
     - 018_derivative_first_layouts.rst
   * - 018
     - derivative top ``lugenda_cst_e2``, first layout
     - sign-off, layout and timing groups, drc and lvs (pass)
     - +73.9 core
     - 0
     - +9.8 at 10 ps
     - 0 short of tracks
     - 0 beyond the stock rules
     - 9,921 placed beside the tiles
     - 018_derivative_first_layouts.rst
   * - 019
     - derivative tile, ``make signoff-e2`` with ``--record`` on a clean
       clone of c2db626
     - sign-off, whole (PASS), own checks pass (scan flush after c7aa2a2)
     - +26.7 core
     - 0
     - +7.1 at 10 ps
     - 0 short of tracks
     - 0
     - 4,135 um2 of cells, 26,229 placed
     - 019_derivative_make_signoff.rst
   * - 019
     - derivative top, the same run
     - sign-off, whole (PASS), levels and faults included
     - +73.9 core
     - 0
     - +9.8 at 10 ps
     - 0 short of tracks
     - 0 beyond the stock rules
     - 9,921 placed beside the tiles
     - 019_derivative_make_signoff.rst
   * - 020
     - tile of release 1.0, ``make signoff`` on a clean clone of c2db626
       (engine parameter and generic flow)
     - sign-off, whole (PASS) for the base and the revision, record passes,
       own checks pass; layout byte-identical to run 016's
     - +50.6 core
     - 0
     - +17.2 (+12.2 revision)
     - 0 short of tracks
     - 0
     - 6,002 um2 of cells, 37,354 placed
     - 020_release_1_0_rebuilt.rst
   * - 020
     - top of release 1.0, the same run
     - sign-off, whole (PASS); revision OPEN on the ``tool:`` rows, record
       passes
     - +51.3 core
     - 0
     - +17.8 (+12.8 revision, no ECO edit)
     - 0 short of tracks
     - 0 beyond the stock rules
     - 1,254 beside the tiles
     - 020_release_1_0_rebuilt.rst
   * - 021
     - derivative tile, release 1.1, ``make signoff-e2`` with ``--release``
       from a clean clone of 2220330
     - sign-off, whole (PASS with ``--release``), own checks pass, hand-off
     - +26.7 core
     - 0
     - +7.1 at 10 ps
     - 0 short of tracks
     - 0
     - 4,135 um2 of cells, 26,229 placed
     - 021_release_1_1.rst
   * - 021
     - derivative top, the same run
     - sign-off, whole (PASS with ``--release``)
     - +73.9 core
     - 0
     - +9.8 at 10 ps
     - 0 short of tracks
     - 0 beyond the stock rules
     - 9,921 placed beside the tiles
     - 021_release_1_1.rst
   * - 022
     - both tops, the swap-arm fix: directed run on the released RTL, patch,
       ECO and sign-off trials on the release builds
     - bench fails on the released RTL (14 errors) and passes with the fix;
       one gate added; trial sign-off runs pass but for the frozen
       exception, a GDS read mid-rebuild and the missing record
     - +62.3 and +48.2 core (router)
     - 0
     - +13.1 and +13.9 at 10 ps (router)
     - 0 short of tracks
     - 0
     - 1 cell added, 0 moved
     - 022_swap_fix_trials.rst
   * - 023
     - release 1.0's fix revision ``lugenda_cst_swap_fix``, ``make signoff`` on a
       clean clone of 50a4211, with 1.0's four levels
     - sign-off, whole (PASS), frozen judging the edit, record written; 1.0's
       levels as run 020, record passes at all four
     - +51.3 core
     - 0
     - +12.8 at 10 ps (new path +12.9)
     - 0 short of tracks
     - 0 beyond the stock rules
     - 1 cell added of 9,453, 0 moved
     - 023_swap_fix_make_signoff.rst
   * - 023
     - the derivative's fix revision ``lugenda_cst_e2_swap_fix``, ``make
       signoff-e2`` on another clean clone of 50a4211, with the derivative's
       levels
     - sign-off, whole (PASS), frozen judging the edit, record written; the
       derivative's levels byte-identical to run 021's, record passes
     - +73.9 core
     - 0
     - +9.8 at 10 ps
     - 0 short of tracks
     - 0 beyond the stock rules
     - 1 cell added of 9,929, 0 moved
     - 023_swap_fix_make_signoff.rst
   * - 024
     - both fix revisions, release 1.2, ``--release`` on clean clones of
       c038d17 with run 023's builds
     - sign-off, whole (PASS with ``--release``), hand-off of every revision
     - +51.3 and +73.9 core
     - 0
     - +12.8 and +9.8 at 10 ps
     - 0 short of tracks
     - 0 beyond the stock rules
     - 1 cell added at each top
     - 024_release_1_2.rst
   * - 025
     - both products, release 1.3 (E5 secondary codes), ``make signoff``
       and ``make signoff-e2`` with ``--record`` on clean clones of
       217d2c4; the first layouts of b8ab7fd failed the 1.0 tile's IR
       (1.22%)
     - sign-off, whole (PASS at all eight levels), own checks, hand-off
     - +29.6 tile, +62.2 top; +36.2 and +93.2 derivative
     - 0
     - +17.3 and +17.0 (5 ps), +8.9 and +12.0 aging (10 ps); +6.5 and +9.7
       derivative
     - 0 short of tracks
     - 0 beyond the stock rules
     - 30,460 and 278,235 die; 20,328 and 190,583 derivative
     - 025_release_1_3_make_signoff.rst
   * - 026
     - both products, release 1.3, ``--release`` on the final bench, on clean
       clones of be55713 (derivative) and e6a113c (1.0 tiles) with run 025's
       layouts
     - sign-off, whole, derivative only (PASS with ``--release`` at all three
       levels, record passing, mutants 100%); release 1.0's tiles stopped
       unfinished (out of memory), its tops not run
     - as run 025
     - 0
     - as run 025
     - 0 short of tracks
     - 0 beyond the stock rules
     - as run 025
     - 026_release_1_3.rst
