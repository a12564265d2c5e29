Top placement against the tile's own views
==========================================

We ran the top again once the tile's flow had written its abstract and
timing views (``build/lugenda_tile/views``). These come from the placed tile
behind a trial clock tree, so they are *estimates* too. The tile is
118.8 x 252.72 um, and its slow view gives a clock insertion of 303 to 398 ps
(``min_clock_tree_path`` and ``max_clock_tree_path`` at a sharp edge) and
585 ps from the clock pin to ``tsum`` before derates. Each run used four
threads, and the figures are setup at the slow corner in the functional mode.

Synthesis and floorplan
-----------------------

With the tile's slow view read, synthesis gave 4,729 standard cells beside the
eight tiles, 1,154 of them registers, and 712.0 um2. The die follows from the
LEF: 530.928 x 517.320 um, channels of 11.664 um, an 11.880 um spine of
6,307 um2 and port strips of 10.368 um. The 188 west pins lie within 40 um of
the spine's centre line and the 33 sample pins within 2 um of it.

Insertion counted twice
-----------------------

The first run kept the negative ideal latency on the tiles' clock pins that
the stand-in view had needed (run 002). The router's ideal timing already
reads the insertion from these views, so the tile pins stood 749 ps before
the top's registers instead of about 400::

   -749.1 -749.1   clock network delay (ideal)
      0.0 -749.1 ^ u_tile4/clk (lugenda_tile)
    596.4 -152.7 v u_tile4/tsum_i[1] (lugenda_tile)

Placement then saw ample time out of the tiles and repaired nothing on the
first stage of the adder chain, a ripple of full adders of about 700 ps.
Behind the trial tree::

   u_adder_chain.pair_i[0][18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1416.2 1825.5 -409.2 (VIOLATED)
   u_adder_chain.pair_q[1][18]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1392.8 1786.2 -393.4 (VIOLATED)
   scan_out[12] (output)                1167.0 1441.4 -274.5 (VIOLATED)

We removed the latency from the placement. Ideal slack after detailed
placement rose from -195.9 to +8.0 ps, and -59.5 ps behind the tree.

Margin for the tree
-------------------

The tree has to clock the tiles about 400 ps ahead of the top's registers, so
the top's registers sit about 730 ps behind the clock port and the tiles'
clock pins about 370 ps. The 5% derates on that longer tree and the 95 ps
spread of the tiles' own registers took 60 to 120 ps from the paths across the
tile pins, which ideal timing cannot see. We let setup repair aim beyond the
ideal clocks, and tried four margins on the same floorplan:

.. list-table::
   :header-rows: 1

   * - setup margin (ps)
     - ideal WNS after placement (ps)
     - clk_core WNS / TNS behind the tree (ps)
     - failing endpoints
   * - 0
     - +8.0
     - -59.5 / -1,372
     - 59
   * - 50
     - +38.2
     - -64.7 / -340
     - 11
   * - 80
     - +16.1
     - -34.0 / -346
     - 23
   * - 100
     - +61.3
     - -57.0 / -539
     - 20
   * - 120
     - +14.1
     - -54.6 / -376
     - 27

Every margin mended the adder chain. On the placement without a margin, the
tree built with its default trade of skew for slack gave -128.3 ps, with an
80 ps bound on skew -84.1 ps, and built without regard to the data paths
-59.5 ps, so the estimate keeps the last.

Slew behind the tree
--------------------

The tile's flow then wrote its views again, and the runs below use the new
ones. With a 60 ps margin the tree estimate read -238.4 ps at the
``ctrl_clk_en`` pins of ``u_tile3`` and ``u_tile7``. The tree builder had
moved ``u_ctrl_gate`` to its registers, so ``ctrl_clk_en_d2``, which also
feeds the gate's enable, now drove a long wire through an ``INVx1``::

   2   37.5  481.5  168.6 1012.1 ^ _05785_/Y (INVx1_ASAP7_75t_L)

The clock tree stage repairs such slews after the tree, so the estimate now
does the same (``repair_design`` and ``detailed_placement`` behind the tree).
Margins of 60, 80, 100, 120 and 150 ps then gave -62.0, -50.9, -54.1, -52.0
and -102.1 ps, and the worst endpoint was ``rst_ctrl_n`` of ``u_tile3`` and
``u_tile7`` every time.

The tiles' early latency
------------------------

The tile's view checks ``rst_ctrl_n`` against its core clock with a 315 ps
setup, because the reset reaches the tile's control registers without a
register at the pin. The top launches it from a control-clock register, so the
path has one core period where the tile's control logic has two. In ideal
timing it still showed +117 ps, and repair left it alone::

   u_tile7/rst_ctrl_n (lugenda_tile)     871.6  905.6  -34.0 (VIOLATED)

Ideal timing clocks a tile's pin ahead of the top's registers by the view's
latest register (398 ps) where the tile launches, and by its earliest (303 ps)
where the tile captures. The tree hangs the pin by the latest in both cases,
so paths into a tile read 95 ps better in placement than behind the tree. The
placement now lowers the tiles' early latency by that difference, read from
the view's ``max_clock_tree_path`` and ``min_clock_tree_path``. With it, an
80 ps margin gave -18.7 ps and a 100 ps margin -45.2 ps, and ``rst_ctrl_n``
met in both (+10.8 ps at 80). We kept 80 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS / TNS (ps)
     - clk_ctrl WNS / TNS (ps)
     - hold, core / ctrl (ps)
   * - insertion counted twice
     - -409.2 / -15,559
     - +241.6 / 0
     - -71.8 / -81.7
   * - latency removed
     - -59.5 / -1,372
     - +269.1 / 0
     - -91.7 / -117.7
   * - 80 ps margin, first views
     - -34.0 / -346
     - +285.2 / 0
     - -101.0 / -117.5
   * - 80 ps margin, new views, slew repaired
     - -50.9 / -1,121
     - +271.3 / 0
     - -82.2 / -120.0
   * - and the tiles' early latency (present flow)
     - -18.7 / -121.5
     - +297.2 / 0
     - -91.4 / -97.1

The placed top has 7,268 cells (1,035 um2) beside 19,281 tap cells (562 um2).
All but 95 of them sit in the spine, which is 16.4% full, and SLVT cells are
13.5% of them. The trial tree spans 345 to 755 ps of latency. In the shift
mode every setup path meets. Behind the tree no slew, capacitance or fanout
limit is broken.

The 16 endpoints that still miss:

- The first multiplier stage of the output stage (-18.7 ps, 9 endpoints),
  from ``gain_east`` into ``partial_low_q`` and its neighbours: a 22 by 8 bit
  product in 17 levels, about 810 ps.
- ``scan_out`` of the column 3 chains (-8.7 ps, 4 endpoints). The functional
  mode times them with the 30% output budget, and their tiles lie 400 um from
  the west edge.
- One bit each of ``rounded_q``, ``chain1_i`` and ``sum_q`` (-4.5 to -1.1 ps).

Not checked
-----------

- Hold was not repaired and was timed at the slow corner only.
- The margin and the tree move the result by 30 ps and more from run to run,
  so the figures above are one draw of each setting.
- The 32 chains were traced from port to tile (36 or 37 top flops each). No
  scan shift simulation was run.
- The early sign-off run passed on this placement with the tile's slow view.
