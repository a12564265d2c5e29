The derivative's first layouts
==============================

The first runs of ``lugenda_tile_e2`` and of ``lugenda_cst_e2`` on the
product-generic flow (the tile's flow as merged in 43d7972, the top's as
merged in c115685), at eight threads, each stage judged before the next. They set the
derivative's outline and its hold targets. The figures come from the flow's
reports and from sign-off runs of the layout and timing groups on the same
databases; the function groups were run separately (bench, coverage and
mutants on the derivative's own vectors).

Tile
----

The floorplan takes the height from the 1:2 outline where the two engine
bands stack lower. The 33.4 um that the bands leave become two macro-free
rows of 15.12 um, one between the bands and one along the spine edge, which
holds the pin strip.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lugenda_tile_e2``
   * - die
     - 100.224 x 201.960 um = 20,241 um2 (goal at most 21,300), 1:2.02
   * - utilization
     - 50.6% placed, 51.7% routed
   * - cells
     - 16,723 synthesized (6,114 registers), 26,229 placed
   * - setup at SS, placement / tree / global route / routed / sign-off
     - +44.0 / +31.7 / +10.9 / +18.1 / +26.7 ps
   * - hold at FF with 10 ps uncertainty, tree / routed / ECO / sign-off
     - +6.1 / +3.8 / +8.0 / +7.1 ps
   * - hold cells
     - 177.9 um2, 4.30% of the cell area (at most 8%, about 330 um2)
   * - SLVT share
     - 7.0%
   * - transitions at SS
     - 85.9 ps signals (limit 100), 70.0 ps clock by the own check (75)
   * - floorplan check
     - pass, 4 chains, 6,114 of 6,114 flops, longest 1,529
   * - power and IR drop (own vectors)
     - 27.0 mW, 0.49% VDD and 0.42% VSS (limit 1%)

Hold target. Before detailed routing the margin over the constraints' 10 ps
is 6 ps, the flat-timing loss that release 1.0 saw inside a tile. After
routing the ECO aims at 6 ps plus the router-to-sign-off correlation. A
first pass with release 1.0's 3.5 ps (9.5 ps in all) added 466 delay cells
(193.0 um2, 4.65%) and gave +8.1 ps at sign-off. Over the 3,743 endpoints
under 20 ps, sign-off's extraction read hold worse than the router's by
0.5 ps at the median, 1.7 ps at the 99th percentile and 2.0 ps at worst, so
the derivative's correlation is 2.0 ps and the ECO aims at 8.0 ps.

Top
---

The die follows from the tile's abstract: two mirrored rows of four tiles
about an 11.88 um spine, 11.664 um channels and 10.368 um port strips. The
supply bumps are placed for this die, 72 a rail.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lugenda_cst_e2``
   * - die
     - 456.624 x 415.800 um = 189,864 um2 (goal at most 201,000)
   * - cells
     - 4,829 synthesized, 9,921 placed, 19.4% of the spine
   * - setup at SS, placement / tree / global route / routed / sign-off
     - +116.2 / +69.0 / +44.4 / +62.3 / +73.9 ps
   * - hold at FF with 10 ps uncertainty, tree / routed / ECO / sign-off
     - +6.5 / +5.8 / +13.1 / +9.8 ps
   * - hold cells
     - 1.85% of the cell area
   * - SLVT share
     - 15.4%
   * - transitions at SS
     - 92.6 ps signals, 60.4 ps clock
   * - flat timing, both levels
     - pass in both modes at SS and FF, +7.1 ps hold inside the tiles

Hold target. The margin before routing is the 6 ps flat-timing loss. On the
first routed top, sign-off's extraction read hold worse than the router's by
0.8 ps at the median, 4.4 ps at the 99th percentile and 7.1 ps at worst over
317 endpoints under 20 ps, so the routed repair aims at 6 + 7 = 13 ps. On
the final top the worst difference was 5.5 ps.

Release 1.0 on the same flow
----------------------------

With the defaults, the flow's commands for release 1.0 differ only by the
hold margins that are now written out (16 ps, with 3.5 ps of correlation in
the tile and 6 ps at the top). Rebuilt at seven threads (tile) and four
(top, against run 016's tile views), every DEF, SPEF, netlist, GDS and view
of both levels was byte-identical to run 016's.
