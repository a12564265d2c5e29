The derivative's first whole sign-off, with its figures recorded
================================================================

``make -j 2 signoff-e2 THREADS=6 SIGNOFF_THREADS=5 SIGNOFF_RECORD=--record``
on a clean clone of c2db626, under a build folder of its own: the
derivative's tile and top from synthesis to GDS and views, the whole
sign-off run of each level with ``--record``, and the own checks. The lock
check compared the four locked limits files. It took 86 minutes, most of it
the two sign-off runs beside a rebuild of release 1.0 on the same machine.

Verdicts
--------

::

    SIGNOFF PASS lugenda_tile_e2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lugenda_cst_e2: 30 passed; not applicable: frozen, antenna, rebuilt, record

``record`` is not applicable in a run that writes the record. The run's
rows are the ``lugenda_tile_e2`` and ``lugenda_cst_e2`` rows of
``runs/signoff.csv``. The top's ``levels`` check passed on the tile's run of
the same GDS, and its ``faults`` check caught both planted faults
(``ctrl_phase_moved`` and ``engines_mixed``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``lugenda_tile_e2``
     - ``lugenda_cst_e2``
   * - die
     - 100.224 x 201.960 um, 20,241 um2 (goal 21,300)
     - 456.624 x 415.800 um, 189,864 um2 (goal 201,000)
   * - cells
     - 16,713 synthesized, 26,229 placed, 4,135 um2
     - 4,829 synthesized, 9,921 placed, 1,301 um2
   * - setup, SS
     - +26.7 ps
     - +73.9 ps
   * - hold, FF, 10 ps uncertainty
     - +7.1 ps
     - +9.8 ps
   * - clock skew, clock slew
     - 15.9 ps, 38.2 ps
     - 13.2 ps, 36.7 ps
   * - power, workload at TT
     - 27.0 mW, 15.6 mW of it macros
     - 218.7 mW with the tiles
   * - static IR drop
     - 0.49%
     - 1.27%
   * - coverage, mutants
     - 100% / 100%, 100% and 100% control
     - 100% / 100%, 100% and 100% control
   * - output rate
     - 140.77 MS/s at 0.888 ns
     - 140.77 MS/s at 0.888 ns

The whole block is 8 x 26,229 + 9,921 = 219,753 placed cells and 80 SRAMs
(the sign-off command's ``all_levels_cells``, which counts logic cells
without taps and fill, is 138,481).

Own checks
----------

- Flat timing over both levels passes in both modes at SS and FF: setup
  +25.4 ps (inside a tile), hold +7.1 ps inside the tiles and +12.3 ps at
  the top's own endpoints, eight instances of ``lugenda_tile_e2`` and no
  other tile cell.
- Targets: SLVT 7.0% (tile) and 15.4% (top), hold cells 4.30% and 1.85% of
  the cell area, clock transition 71.5 and 60.4 ps, the M6 bands 34.0% of
  the tile's height with no shape in them, channels 11.66 um and spine
  11.88 um.
- The floorplan check passes at both levels: 1:2.02, 51.7% routed, chains
  of 1,528 and 1,529 flops, the longest top chain 1,567.
- The four-state reset check passes on the RTL, the synthesized and the
  routed netlists.
- The scan flush failed in this run on the placed tile: its chain tracer
  stopped 24 cells deep, and placement's setup repair hangs one scan input
  of the pin strip 30 cells deep behind buffers and clock inverters. The
  routed tile's flush passed (4 chains, 6,114 bits). After c7aa2a2 raised
  the depth to 64, as the floorplan check already allows, the flush was run
  again on this run's layouts and passed: the placed and routed tile (4
  chains, 6,114 bits compared, longest 1,529 flops) and the routed top (32
  chains, 50,104 bits, longest 1,567 flops).

Hand-off
--------

``make handoff-e2`` then gathered 52 files (250 MB) into
``build/handoff_e2``, each level's sign-off run judged as SIGNOFF PASS on
the GDS handed over.
