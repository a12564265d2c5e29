Top clock tree, routing and first whole sign-off run
====================================================

We took the top from placement to GDS with two new stages, ``make cts-top``
and ``make route-top`` (``flow/top/cts.tcl``, ``flow/top/route.tcl``), and
ran the sign-off command whole on the result. The tiles are the views of the
routed tile (``build/lugenda_tile/views``, from the tile's route stage), and
the top's GDS holds the tile's own GDS
(``build/lugenda_tile/final/lugenda_tile.gds``). Every stage ran with four
threads, the sign-off run with five.

The top was synthesized again for the change of the functional scan budget
(5% of the period, ``constraints/lugenda_cst.func.sdc``): 5,190 cells, 1,322
of them registers.

Stages
------

- Clock tree. ``clock_tree_synthesis`` with a bound of 30 ps on skew and
  buffers at most 80 um apart, on the placed top, with the slow and fast
  corners and the tile's slow and fast views. The builder hangs each tile's
  clock pin ahead of the top's registers by the view's insertion. Then the
  SDC is read again with ``::clock_tree_built`` set, setup is repaired, and
  hold is repaired to 16 ps at both corners, first in the functional mode and
  then in the shift mode, with the kit's delay cells allowed for hold alone.
- Routing. Global route on M2 to M7 with a fifth of every layer held back,
  repair of setup and two rounds of hold in both modes on the global routes,
  fill and decap cells, detailed route, antenna check, extraction. Each mode
  and corner is then timed in a session of its own
  (``flow/top/routed_timing.tcl``).
- GDS. The routed DEF is streamed with the kit's cells and the tile's cell is
  filled from the tile's GDS (``flow/top/merge_tile_gds.py``). Standard cells
  that both layouts take from the kit are shared, and the tile's own vias go
  in under names of their own, because the top's grid makes vias of the same
  names and other sizes.

Tree
----

The tree has 128 buffers on up to 18 levels, and reaches the sinks 311 to
702 ps after the clock port at the slow corner. The tiles' clock pins come
about 370 ps before the top's registers, which is the view's latest
insertion::

   slow corner, ps                     count    min   mean    max  port worst off mean
     registers clk_core                  871  675.8  678.0  688.2    49    2.3
     registers clk_ctrl                  451  669.1  673.7  679.8   106    4.6
     tiles: clock pin, pin + insertion 178.7 to 373.6, late end against the core mean
       u_tile0   306.1   484.8 to  679.7    +1.7
       u_tile3   304.4   483.1 to  678.0    +0.1
   fast corner
       u_tile3   175.8   298.2 to  383.3   +14.0

The port registers stand within 6.4 ps of their clock's mean at both corners
(sign-off allows 44 ps), and the largest transition at a register clock pin
is 54.4 ps at the slow corner. Hold repair put 382 buffers in. Of the last
buffer before each endpoint, 254 drive scan inputs of the top's flops and 57
data inputs, and 66 of the buffers lie behind input ports. A port's input
delay counts from the early arrival at the mean register and the capture
from the late one, with no common path credited, so the 5% derates on a
680 ps tree take about 70 ps of hold at every input port.

Fixes
-----

The first routes and sign-off trials failed in six ways. Each fix went into the next run.

- *Overflow at the output stage.* At a placement density of 0.6 the gain
  multiply gathered in 80 um of the spine of column 2, and the first global
  route ended 133 tracks over the adjusted capacity on M2, M4 and M6. At 0.3
  it spreads over about twice the length (``flow/top/place.tcl``). The rest
  sat beside the M7 straps, whose via stacks down to the rails close about a
  third of the spine's horizontal tracks, so global routing holds back a
  fifth of each layer in place of a quarter.
- *Clock trunk transition.* Trunks of 120 um between buffers came to 90 to
  120 ps on the global routes, over the clock limit of 75 ps. The trunks now
  take M6 and M7 (``set_routing_layers -clock M6-M7`` in
  ``flow/top/layers.tcl``), and the builder keeps buffers at most 80 um
  apart. No clock pin is over the limit after that.
- *No way into the tile pins.* The tile's abstract covers its M5 pins with
  its M5 obstruction, which reaches 23 nm past the tile's edge. The router
  came down onto the pins from M7 and left 1,721 violations, nearly all
  shorts against the tiles at their pin edges. The top now reads a copy of
  the abstract with a window in the M5 obstruction at each signal pin
  (``flow/top/tile_abstract.py``, ``build/lugenda_cst/tile/lugenda_tile.lef``)
  and closes M7 over a strip along each tile's pin edge. Windows that kept
  48 nm beside the pin left 1,941 violations, because M5 needs 72 nm to wide
  metal. Opening M6 as well gave the router a lane along the tile edge, and
  358 violations of vias on neighbouring pins. With 72 nm on M5 alone the
  route closed with none.
- *Slew on the scan enable.* The first sign-off trial failed ``electrical``
  with 285 pins over 150 ps at SS, the worst at 334 ps, all on the scan
  enable's tree. The enable is constant in both modes, so repair passed over
  it, and sizing had put a delay cell (``HB1xp67``) on a net of nine loads.
  Repair now sees the tree with the enable free, and the delay cells serve
  hold repair alone. ``electrical`` then passed.
- *Scan chain order.* ``equiv`` and ``rtl`` failed on the tiles' ``scan_in``
  pins, which the top's flops drove after stitching. The chains now run from
  ``scan_in`` into the tile and from the tile through the top's flops to
  ``scan_out`` (``flow/top/scan_stitch.tcl``), so every tile pin keeps the
  driver that synthesis gave it. Both checks then passed. The floorplan check
  traces 32 chains of at most 2,282 flops, none ending on a synchronizer.
- *Mirrored tiles in the GDS.* ``lvs`` found the four lower tiles 252.72 um
  below their places. The stream places a macro by the outline of the view
  that it draws, and the tile's view is empty there. The merge now places
  every tile again from the DEF and the abstract's size, and ``lvs`` passed.

Results
-------

.. list-table:: Top, slow corner setup and worst hold, in ps
   :header-rows: 1

   * - stage
     - core setup
     - control setup
     - hold, slow
     - hold, fast
   * - run 007, placement and trial tree
     - +11.9
     - +315.7
     - -106.9 (not repaired)
     - not run
   * - placement and trial tree
     - +98.6
     - +266.2
     - -99.3 (not repaired)
     - not run
   * - clock tree, repaired
     - +45.2
     - +261.2
     - +27.2
     - +16.0
   * - global routes, repaired
     - +33.5
     - +165.3
     - +31.5
     - +14.1
   * - routed, extracted, func
     - +71.1
     - +171.8
     - +31.8
     - +11.6
   * - routed, extracted, shift
     - +6,329.6
     - +842.5
     - +31.8
     - +11.6

The first global route went 8 tracks over the adjusted capacity on as many
gcell edges, and no gcell edge was short of tracks. The detailed route left
no violation, and the check found no antenna violation (the kit states no
antenna rules). The top holds 9,917 cells of 1,320 um2 beside the tiles, the
taps and the fill. Hold buffers take 2.7% of that area and SLVT cells are
15.4% of the cells.

ECO readiness
-------------

The counts are from the sign-off run's own extraction (``parasitics/FF.spef``
and ``SS.spef`` of ``build/signoff/cst_full``), read with the routed top by
``flow/top/routed_timing.tcl``. The route stage's extraction gave 6 and 0
endpoints and one net in the band.

.. list-table:: Routed top
   :header-rows: 1

   * - mode
     - hold endpoints under 16 ps, FF
     - under 10 ps, FF
     - signal nets at 100 to 150 ps, SS
   * - func
     - 13
     - 1
     - 0
   * - shift
     - 13
     - 1
     - 0

The worst is a scan link from ``u_cbus_master.chain_rdata[114]`` into
``u_output_stage.rounded_q[2]`` at +7.0 ps, where the capturing register is
clocked 67 ps after the launching one. The ECO may add or resize 4% of the
top's 9,925 instances (taps and fill aside), 397 edits. At 10 ps of hold
uncertainty one endpoint fails, and no net is over 100 ps. If every endpoint
under 16 ps takes two buffers, for the 4 to 6 ps that a block loses in flat
timing, the ECO needs about 26 edits, 7% of its budget. New tile views after
the tile's own ECO will move the paths across the tile pins, which this
count does not foresee.

Sign-off
--------

``signoff run signoff/lugenda_cst.toml -j 5 --record --out
build/signoff/cst_full`` ran whole in 1 h 47 min, most of it in drc, whose
deck ran on 562 of the die's 2,808 windows::

   PASS  slack        36 of 36 items passed, 145 s
   PASS  clocks       16 of 16 items passed, 391 s
   PASS  lvs          7 of 7 items passed, 804 s
   FAIL  routing      5 of 7 items passed, 674 s
           fail rules/Metal_Spacing/M5: 2 ... inst:u_tile2 and net1266 at 320.076 264.546 um ...
           fail rules/Short/M5: 1073 ... _01323_ and inst:u_tile0 at 58.380 264.589 um ...
   PASS  drc          3 of 3 items passed, 6056 s
           note: 303556 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail lugenda_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL lugenda_cst (not signed off): 28 passed; failed: routing, levels

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack, SS / TT / FF (ps)
     - +80.1 / +203.7 / +255.1
     - +826.9 / +846.4 / +855.4
   * - hold slack, SS / TT / FF (ps)
     - +31.2 / +21.0 / +6.9
     - +31.2 / +21.0 / +6.9
   * - port registers off their mean, clock skew, clock slew
     - 9.3 ps, 16.5 ps, 34.8 ps
     -
   * - IR drop
     - 0.70% (4.9 mV)
     -
   * - drc markers beyond the stock rules
     - 0
     -

Both failures come from outside the layout:

- ``routing``: the configuration names the tile's own abstract under
  ``[[macro]] lugenda_tile``, and the router's checker reads that one. Every
  marker lies at a tile pin, where the top's wire crosses the obstruction
  that the top's copy of the abstract opens. With ``lef =
  "build/lugenda_cst/tile/lugenda_tile.lef"`` the same check passed on this
  layout (``--only routing,macros``, 0 markers).
- ``levels``: the tile's GDS was streamed again without dates after the
  tile's whole run, from the same DEF, and only drc, lvs and routing have run
  on the new file (run 011). The tile's views did not change, and the top
  merges the new file. The top's own GDS is now written without dates too,
  from the same DEF.

An earlier whole run, on the previous tile GDS, passed
``levels`` and counted each tile with the 39.87 mW of its own run (321.8 mW
in all). This run counts the tiles by their Liberty views only, so its power
(2.8 mW) and IR drop leave them out. Both rows stand in ``signoff/pending``.

Not run or not checked
----------------------

- Hold was repaired to 16 ps on the global routes, and no repair ran on the
  routed top. After extraction 13 endpoints are under 16 ps at FF: 12 scan
  links, most from control-clock flops of the bus master into core-clock
  flops, and the AXI4-Lite input ``s_axi_araddr[12]`` at +15.5 ps.
- Flat timing across both levels was not run here.
- The drc deck ran on a fifth of the windows, as the command draws them.
