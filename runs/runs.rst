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
     - -34.0 core, +285.2 control (estimate)
     - -0.35
     - not run (-117.5 at slow, unrepaired)
     - not run
     - not run
     - 1,046 without tiles
     - 005_top_placement_tile_views.rst
