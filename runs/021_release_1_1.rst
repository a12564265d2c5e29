Release 1.1: the derivative from a clean clone of the release commit
====================================================================

``make -k -j 2 signoff-e2 THREADS=6 SIGNOFF_THREADS=5 SIGNOFF_RECORD=--release``
on a clean clone of 2220330 (tag ``v1.1``), under a build folder of its own:
the derivative's tile and top from synthesis to GDS and views, the whole
sign-off run of each level with ``--release``, the own checks and the
hand-off. Each level's run compared its figures with the rows that run 019
recorded in ``runs/signoff.csv``.

Verdicts
--------

::

    SIGNOFF PASS lugenda_tile_e2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lugenda_cst_e2: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports carry ``"release": true``. The record check passed at both
levels, and the goals: the tile's die 20,241 um2 against 21,300, the top's
189,864 um2 against 201,000 and its output rate 140.77 MS/s against
140.625.

The layouts equal run 019's: the routed DEFs of both levels are
byte-identical, and so every figure is the same (setup +26.7 and +73.9 ps,
hold +7.1 and +9.8 ps, 27.0 mW a tile, 218.7 mW in all, IR drop 0.49% and
1.27%, mutants and coverage 100% at both levels).

Own checks and hand-off
-----------------------

Every own check passed, with run 019's figures: flat timing in both modes
at SS and FF (setup +25.4 ps, hold +7.1 ps inside the tiles, eight
instances of ``lugenda_tile_e2``), SLVT 7.0% and 15.4%, hold cells 4.30% and
1.85%, clock transition 71.5 and 60.4 ps, the M6 bands, outline,
utilization, channels and chains, the four-state reset check on the RTL, the
synthesized and the routed netlists, and the scan flush of the placed and
routed tile (4 chains, 6,114 bits) and the routed top (32 chains, 50,104
bits). ``make handoff-e2`` gathered 52 files (250 MB) with a manifest that
names commit 2220330, a clean checkout and SIGNOFF PASS on the GDS handed
over at both levels. The run took 98 minutes beside release 1.0's rebuild
and a CI run.

Release 1.0
-----------

Release 1.0 was rebuilt on the same machine from a clean clone of c2db626,
which holds the engine parameter and the product-generic flow (run 020).
