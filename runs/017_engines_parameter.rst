The engine count as a parameter, and the frozen check tried again
=================================================================

The derivative needs the tile and the top at two engines from the same RTL,
so ``ENGINES`` became a parameter of the top, set with the tile's cell name
by two macros of the product's design file (commit cddc982). This run shows
that release 1.0 is not touched by it, and tries the sign-off command's
frozen check on the top's aging revision again with the command's current
version.

Release 1.0's netlists
----------------------

The tile and the top of release 1.0 were synthesized from cddc982 with the
project's synthesis script at four threads, the top against run 016's slow
view of the tile, and compared with run 016's synthesized netlists
(``build/lugenda_tile/synth/lugenda_tile.v`` and
``build/lugenda_cst/synth/lugenda_cst.v`` of the clean clone of 1d05fdb).
Synthesis gives the same netlist, byte for byte, for the same inputs at any
thread count.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - sha256, run 016 and cddc982
   * - ``lugenda_tile``
     - 24,516
     - 9d0b0411812e41d1541a78a57bf29858b14feab807aed33e34a4db4d01fb5543, equal
   * - ``lugenda_cst``
     - 4,958
     - bdb6b0dce76b7c6cecfaa3574a93f6a486f7dd1fff1c79f2fbacb9bcd0242cf2, equal

The files are identical, so the change proves equal with no equivalence run.
Every later stage of release 1.0 starts from these netlists.

A trial synthesis of ``lugenda_tile_e2`` from the same commit gave 16,566
cells, 6,114 of them registers, and 8,906 um2 with the macros, at an
estimated 0 ps to spare on the 888 ps clock.

The frozen check of the aging top
---------------------------------

``signoff run signoff/lugenda_cst_aging.toml --only frozen,goals`` on run
016's build, with the sign-off command at version 1.6d, stops as before with
"frozen.start is the final layout itself": the aging ECO of the top made no
edit, so its layout is the signed-off top's. With ``frozen.start`` pointed at
the routed database instead, the command's layout reader still refuses the
router's database (schema 0.139 against 0.129). The three ``tool:`` rows of
``signoff/pending`` stay, and ``make eco-disturbance-top`` still stands in.
