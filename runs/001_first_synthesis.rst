First synthesis and the choice of ENGINES
=========================================

We synthesized the tile at each accepted value of ``ENGINES`` from the same
RTL (the first complete RTL of both levels), with the project's synthesis
script, the slow-corner libraries in all three flavours and the tile's
functional SDC, four threads per run. Counts are the synthesis tool's own
cell count, registers and area; the macros' area is their Liberty area.

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - cells
     - registers
     - area (um2)
     - standard-cell area (um2)
     - estimated slack at 0.888 ns
   * - 1
     - 8,136
     - 3,036
     - 4,448
     - 1,449
     - +1 ps
   * - 2
     - 15,927
     - 5,998
     - 8,863
     - 2,865
     - +2 ps
   * - 3
     - 23,561
     - 8,960
     - 13,263
     - 4,265
     - +1 ps

The standard-cell area is the total less the macros' Liberty area
(1,376 um2 for each code macro and 82 um2 for each parameter macro).

The planned tile is about 29,000 cells. Two engines give 15,927, 45% under,
and three give 23,561, 19% under, which is the nearest. We set
``ENGINES = 3`` in ``lugenda_pkg``. The block then has 8 x 3 x 8 = 192
channels and 120 macros, and the planned size in the specification is
corrected to about 23,600 cells per tile. We add or remove no function to
move the count.

The logic is smaller than planned because the datapath stages are narrow.
The carrier rotation and power scaling take about a third of the engine's
cells, the 198-bit context select and write-back another third, and the
registers are 38% of the cells at every size.

What follows from three engines:

- The tile outline grows to three 84 um engine bands (see the plan).
- Each tile holds about 9,000 flops, so four tile chains of about 2,240
  flops can no longer be joined in pairs under the 3,000-flop limit of a top
  chain. The top therefore has 32 scan ports, one for each tile chain.
- The tile sum is 19 bits and the top sum 22 bits.

Not run here: placement, the clock tree and scan insertion, which add
buffers and change the area. The slack is the synthesis estimate only.
