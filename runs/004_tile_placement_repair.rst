Tile placement with setup repair, macro clocks and a scan enable tree
=====================================================================

This run takes up the flow matters that run 003 found, on the same netlist
and outline. The figures are at the slow corner behind the trial clock tree,
as in run 003, with four threads.

Changes
-------

- Setup is repaired at placement (``repair_timing -setup`` after
  ``repair_design``), because the tile's timing views are written from this
  placement. It rebuffered the long control-bus nets along the placement.
- The target density is 0.45 in place of 0.6. The cells take 29% of the room
  that the macros leave, and the lower target spreads them towards the pin
  edges of the code macros.
- The macro clocks are judged as the clock tree step will set them. After the
  trial tree, every macro clock pin that leads its registers' mean arrival by
  more than 50 + 15 ps gets a chain of buffers at the pin
  (``flow/macro_clocks.tcl``). Each code macro took one buffer.
- The scan enable gets a tree of its own after placement
  (``flow/scan_enable_tree.tcl``). The buffers that placement had put on it
  are removed, and its 9,037 loads are split by place into clusters of at
  most 24, whose buffers are clustered again by eight: 584 buffers on three
  levels behind the port buffer.
- The scan enable's paths have two core periods in the flow
  (``set_max_delay`` from the port). It is constant in func and changes only
  between shift cycles of 10 ns, so one core period asked more of it than
  sign-off ever does.
- Buffers that placement or repair put behind a register of the pin strip
  leave the strip's group. Otherwise detailed placement pulled them into the
  strip: seven buffers of ``request_data`` nets moved up to 190.9 um, and the
  core clock went from +41 ps after repair to -197 ps after legalization.
- The M6 bands for the top cover 29 tracks each in place of 28, so that the
  46 bands make 85.38 um of the 252.72 um (33.8%). The last strap period at
  the north edge has no room for a band, and 28 tracks made 32.6%.

Tried and dropped
-----------------

- A region for each engine band, holding the engine's registers. The router
  closes a region that holds cells to all other cells, so the unnamed logic
  between the registers had no room left and global placement stopped.
- A multicycle path of two for the scan enable. On paths into ``clk_ctrl`` it
  moved the hold check by a whole control period (-853.8 ps).
- Hanging the macro clock pins straight on nets of the trial tree. The 25 fF
  of a macro pin on a tree net gave slews of 295 to 445 ps there, and the
  registers behind those nets came out 215 ps late. Dedicated buffers fed
  from a net chosen by its arrival did not settle within four rounds.

Result
------

::

   ideal clocks
   clk_core   setup WNS    34.1 ps  TNS       0.0 ps
   clk_ctrl   setup WNS   456.5 ps  TNS       0.0 ps
   clocks propagated through a trial tree
   clk_core   setup WNS     1.1 ps  TNS       0.0 ps
   clk_ctrl   setup WNS   412.6 ps  TNS       0.0 ps
   worst slack min -64.3

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 004
   * - setup WNS, core clock, trial tree (ps)
     - -304.1
     - +1.1
   * - setup TNS, core clock (ps)
     - -3,343.8
     - 0
   * - setup WNS, control clock, trial tree (ps)
     - +122.1
     - +412.6
   * - hold WNS, slow corner, unrepaired (ps)
     - -52.8
     - -64.3
   * - standard cells without taps
     - 29,214
     - 28,923
   * - design area with macros (um2), utilization
     - 14,847, 49%
     - 14,859, 49%
   * - scan enable buffers, levels to a flop
     - 891, 3 to 14
     - 584, 3 (and the port buffer)

The code macros lead their registers by 26 to 44 ps with one buffer each.
The parameter macros came out of the tree at -18 to +59 ps, with no buffer.
The trial can only delay a clock, so their planned lead of 50 ps is left to
the clock tree step. The picture is ``build/lugenda_tile/place/lugenda_tile.png``.

Views and equivalence
---------------------

The abstract and the three timing views were written from this placement
(``make views-tile``), each view in a session with one corner loaded, from a
copy of the constraints without ``set_driving_cell``. The clock to
``tsum_i[0]`` reads 489 ps at the slow corner, 348 at the typical and 267 at
the fast one, with the trial tree's insertion in it. The abstract closes M1
to M6 over the tile but for the 46 M6 bands, and has the supply pins on M6.

The netlist of this placement, with its chains stitched and without the scan
outputs, was proved equal to the RTL with ``scan_en`` held at 0
(``make equivalence-tile``): 21 s of the checker on four threads, 25 s for
the target. The proof lets off the check for glitches on clocks and resets,
and pairs no registers one to one. A copy of the netlist with one AND2 turned
into an OR2 failed as it should. The early sign-off run on the placed DEF
(``make early-tile``) gave SIGNOFF PARTIAL, with lock, placement (taps),
exceptions, constrained and sdc passing.

Paths that remain close
-----------------------

.. list-table::
   :header-rows: 1

   * - paths
     - worst (ps)
     - what it is
   * - ``u_carrier_rotation.rotated_i`` to ``u_power_scale.scaled_i``
     - +1.1
     - 26 cells of logic in one cycle (the power multiply), with 60 ps of the
       trial tree's skew against it
   * - ``rst_core_n`` to ``addr_in`` of ``u_code_e1b``
     - +14.4
     - port to macro through the commit logic, 410 ps after the input budget
   * - ``rst_core_n`` to the context banks
     - +39.1
     - reset gating of the bank data
   * - bank clock gate enables
     - +44.9
     - enable against the gate's early clock

The reset path is an RTL matter, reported with its start, end and depth:
``rst_core_n`` reaches ``addr_in``, ``ce_in`` and ``we_in`` of both code
macros of every engine through ``fire`` and ``refuse`` of
``lugenda_code_commit`` and the address select of ``lugenda_engine``, four
gates deep (OA331, OR3, OR3, AO32) plus buffering, with no register between the
pin and the macro. A register of ``rst_core_n`` at the tile pins, in the
strip as for the control bus, would give the path a whole cycle.

The hold misses are on the pin registers (``cbus_*`` to ``request_*``,
``ctrl_clk_en`` to ``ctrl_phase_delayed``), whose clock arrives later than
the mean that the port budgets count from, and on scan links. Hold is
not repaired at placement. Not run here: the fast corner, routing and
sign-off's slack.
