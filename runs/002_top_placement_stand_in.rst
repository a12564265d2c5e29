Top placement against a stand-in tile view
==========================================

We took the top from synthesis through detailed placement with the tiles as
fixed macros, and timed it at the slow corner behind a trial clock tree. The
tile's own abstract did not exist yet, so the top ran against a stand-in view
kept outside the repository: a LEF of 119.232 x 252.72 um with the tile's
135 pins on the south edge (19-bit ``tsum_i`` and ``tsum_q``, four scan
chains) and the M6 bands open, and a slow Liberty whose arcs are the tile
budgets of the constraints page with 330 ps of clock insertion (the trial
tree of the placed tile gave 310 to 370 ps). Every figure here is therefore an
*estimate* that rests on that view. Each run used four threads.

Synthesis and floorplan
-----------------------

Synthesis keeps ``lugenda_tile`` as a black box. Without a tile view it gave
4,748 cells, 1,154 of them registers, and 713.8 um2. With the stand-in view,
which lets it see the paths to and from the tile pins, it gave 4,924 cells and
726.4 um2 of standard cells.

The die follows from the tile outline: 532.656 x 517.320 um, with channels of
11.664 um between the tiles, an 11.880 um spine and port strips of 10.368 um.
The 188 west pins lie within 40 um of the spine's centre line and the 33
sample pins within 3 um of it on the east edge.

Scan enable in the placement
----------------------------

The first placement released the case analysis on ``scan_en``, as the tile
flow does. Setup repair then led with the enable's own path into every tile,
which runs only at the shift clock, and stopped with it unmended::

   ideal clocks, scan enable free
   wns max -307.5
   tns max -11168.9

The worst path ran from the ``scan_en`` port to ``u_tile7/scan_en``: a 266 ps
input budget, the spine wire, and the tile's own setup at that pin. That path
is constant in the functional mode and has 10 ns in the shift mode. The top
placement now keeps the functional case analysis, as sign-off reads that mode,
gives ``scan_en`` its port buffer with ``insert_buffer`` and lets
``repair_design -case_ports`` size the enable's tree.

The tiles' clock insertion
--------------------------

With ideal clocks the tile's clock pin and the top's registers tick together,
but the tree must clock each tile early by its insertion delay, so that the
tile's registers and the top's column registers line up. The stand-in view
gave its ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs a related
pin, and the router's ideal timing did not read them. It then saw 330 ps too
much time on every path into a tile and 330 ps too little on every path out
of one, and left ``ctrl_clk_en_d2``, which feeds all eight tiles, at the west
edge. Behind the trial tree::

   u_tile7/ctrl_clk_en (lugenda_tile)    857.1 1230.6 -373.5 (VIOLATED)
   u_tile3/ctrl_clk_en (lugenda_tile)    857.1 1230.0 -373.0 (VIOLATED)
   u_tile6/ctrl_clk_en (lugenda_tile)    862.8 1114.5 -251.6 (VIOLATED)

For these runs the placement read the insertion from the view and set it as a
negative ideal latency on the tiles' clock pins. The register then moved from
x = 6 um to x = 228 um, near the middle of the spine, and the paths into the
tiles met. The tile's own views, written by the router without a related pin,
are read by its ideal timing directly, so that latency counted the insertion
twice and was taken out again (run 005).

The trial tree
--------------

Built with its default trade of skew for slack, the trial tree clocked
``u_tile0`` and ``u_tile4``, the tiles nearest the root, 83 ps later than the
other six, in favour of the paths into them. The tile sums of column 0 into
the adder chain lost those 83 ps::

   u_adder_chain.pair_q[0][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1372.1 1423.6  -51.5 (VIOLATED)

A bound on skew (80 ps) gave -26.4 ps and a tree built without regard to the
data paths gave -16.7 ps, with all eight tile pins within 6 ps of each other.
The estimate builds its tree that way since. The final clock tree stage is
still to choose its own settings.

Results
-------

Setup and hold at the slow corner in the functional mode, with propagated
clocks through the trial tree and wires estimated from the placement.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS / TNS (ps)
     - clk_ctrl WNS / TNS (ps)
     - hold, core / ctrl (ps)
   * - scan enable free (ideal clocks only)
     - -307.5 / -11,169 (both clocks)
     -
     - not timed
   * - no insertion offset
     - -373.5 / -19,707
     - +88.4 / 0
     - -74.8 / -84.0
   * - both fixes, default tree
     - -51.5 / -857
     - +21.1 / 0
     - -66.9 / -88.2
   * - both fixes, tree without data paths
     - -16.7 / -63.5
     - +62.1 / 0
     - -60.0 / -75.8

In the last row the eleven failing endpoints are all tile
sums into the first stage of the adder chain (``pair_i`` and ``pair_q`` of
columns 0, 2 and 3): 778 ps from the tile's clock pin to ``tsum`` (the
411 ps budget plus the insertion, derated), then about 330 ps of 20-bit adder.
The stand-in view takes the tile's whole budget, so a real view will move
these paths.

The placed top has 7,132 cells (1,022 um2), 6,904 of them in the spine, which
is 15.9% full. SLVT cells are 22.7% of them. Ideal-clock setup slack after
detailed placement is +47.3 ps. No slew, capacitance or fanout limit is broken
behind the trial tree.

Not checked
-----------

- Hold was not repaired. The misses are input ports with a zero minimum delay
  into registers clocked later than the reference register, and registers
  behind the AXI4-Lite slave's second clock gate. They belong to the clock tree
  stage and were timed at the slow corner only.
- The shift mode shows no setup miss, but the timer leaves registers behind a
  gate held open by its test enable untimed.
- The 32 chains were traced from port to tile after placement (36 or 37 top
  flops each, every chain ending in chain i of ``u_tile{t}`` for
  ``scan_in[4t+i]``). No scan shift simulation was run.
- The early sign-off run passed on the synthesized netlist and on this
  placement, with the tile judged as a black box.
