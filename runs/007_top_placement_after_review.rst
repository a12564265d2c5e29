Top placement after the gain split and the review's fixes
=========================================================

The top was synthesized and placed again on commit f89c6e0: the output gain
multiply takes 22 by 4 bit products in its first stage, the AXI4-Lite slave
takes its resets one stage after the column, and the scan ports have no
outside budget in the functional mode. The tiles are the views of the placed
tile (``make views-tile``, estimates from placement with its trial tree).
Four threads, slow corner, trial clock tree, 5% OCV.

::

   Note: [FLOW-040] 5215 cells, 1322 of them registers ...
   die um                  530.928 x 517.320
   channels between tiles  11.664 um (6)
   spine                   11.880 um (4)
   spine utilization 18.0% of 6307.4 um2 (logic 17.7%)
   func mode, slow corner, clock tree estimate
   group      check    worst ps     total ps    failing
   clk_core   setup        11.9          0.0          0
   clk_core   hold        -88.9       -213.8          3
   clk_ctrl   setup       315.7          0.0          0
   clk_ctrl   hold       -106.9      -5954.8         72

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 007
   * - setup WNS, core clock, trial tree (ps)
     - -18.7
     - +11.9
   * - setup TNS, core clock (ps)
     - -121.5
     - 0
   * - setup WNS, control clock (ps)
     - +297.2
     - +315.7
   * - top cells (synthesis)
     - 4,729
     - 5,215

The gain multiply no longer leads; the worst path now runs along the adder
chain (``chain1_i`` to ``chain2_i``). The cell count grew by 486, the nibble
products and the slave's reset registers. Hold is not repaired at this
stage; the misses are on the control-clock paths into the tile pins, whose
clocks the tree has not balanced yet. Not run: hold repair, the fast
corner, routing.
