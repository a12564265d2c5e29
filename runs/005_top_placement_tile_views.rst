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
clock pins about 370 ps. The 5% derates on
that longer tree and the 95 ps spread of the tiles' own registers took 60 to
120 ps from the paths across the tile pins, which ideal timing cannot see. We
let setup repair aim beyond the ideal clocks, and tried four margins on the
same floorplan:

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

Every margin mended the adder chain. What is left moves with the tree from run
to run: the control reset into the tiles, the scan outputs and the output
stage. We kept 80 ps, the best of the four. On the placement without a margin,
the tree built with its default trade of skew for slack gave -128.3 ps, with
an 80 ps bound on skew -84.1 ps, and built without regard to the data paths
-59.5 ps, so the estimate keeps the last.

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
   * - 80 ps setup margin (present flow)
     - -34.0 / -346
     - +285.2 / 0
     - -101.0 / -117.5

The placed top has 7,407 cells (1,046 um2) beside 19,281 tap cells (562 um2).
All but 57 of them sit in the spine, which is 16.8% full, and SLVT cells are
14.2% of them. The trial tree spans 349 to 743 ps of latency. In the shift
mode every setup path meets.

The 23 endpoints that still miss:

- ``rst_ctrl_n`` of ``u_tile3`` and ``u_tile7`` (-34.0 ps). The tile's view
  checks this pin against its core clock with a 315 ps setup, because the
  reset reaches the tile's control registers without a register at the pin.
  The top launches it from a control-clock register, so the path gets one core
  period where the tile's control logic has two. The other six tiles meet it
  with less wire.
- ``scan_out`` of the column 3 chains (-32.1 ps). The functional mode times
  them with the 30% output budget, and their tiles lie 400 um from the west
  edge.
- The first multiplier stage of the output stage (-29.2 ps), from
  ``gain_east`` into ``partial_low_i`` and its neighbours.

Not checked
-----------

- Hold was not repaired and was timed at the slow corner only.
- Behind the trial tree the enable pins of ``u_ctrl_gate`` and of the gain
  register's gate see 247 and 210 ps of slew against 150, because the tree
  builder moved the gates to their registers. The clock tree stage must repair
  them.
- The 32 chains were traced from port to tile (36 or 37 top flops each). No
  scan shift simulation was run.
- The early sign-off run passed on this placement with the tile's slow view.
