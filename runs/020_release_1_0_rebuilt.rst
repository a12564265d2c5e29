Release 1.0 rebuilt on the product-generic flow
===============================================

``make -k -j 2 signoff THREADS=7 SIGNOFF_THREADS=3`` on a clean clone of
c2db626, which holds the engine parameter (cddc982), the flow that takes the
tile's cell name and the top's sign-off name from variables, the bench
vectors moved to ``tests/cases/e3`` and the new bench runs. It ran at low
priority beside runs 019 and 021, without ``--record``, so each level's
record check compared its figures with run 015's rows in
``runs/signoff.csv``.

Verdicts
--------

::

    SIGNOFF PASS lugenda_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lugenda_tile_aging: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lugenda_cst: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF OPEN lugenda_cst_aging (not signed off): 30 passed; open: frozen, goals; not applicable: antenna, rebuilt

These are release 1.0's verdicts of run 015. ``lugenda_cst_aging`` stays
open on the ``tool:`` rows of ``signoff/pending`` only. The record check
passed at all four levels.

Figures
-------

The engine parameter and the generic flow moved no figure. The routed DEFs
of both levels and the top's GDS are byte-identical to run 016's, and the
sign-off figures equal the recorded ones: setup +50.6 ps in the tile and
+51.3 ps at the top, hold +17.2 and +17.8 ps (+12.2 and +12.8 ps in the
aging revision), 40.3 mW a tile and 324.9 mW in all, IR drop 0.78% and
1.44%.

The mutant scores moved as the README explains. The tile read 97% in its
base run and 93% in its aging run, on the same RTL and bench in the same
hour, because the analysis of equivalent mutant 23 ended within its limit in
one run and not in the other. Control mutants of the tile read 95% in both,
one more caught than in run 016 by ``commit_at_core_reset``. The top read
93% and 100%.

Own checks and hand-off
-----------------------

The own checks passed on both revisions: flat timing in both modes at SS
and FF, the targets and floorplan checks, the four-state reset check, the
scan flush of the placed and routed tile (4 chains, 9,125 bits) and the
routed top (32 chains, 74,226 bits), and ``make eco-disturbance-top`` with
its self-test. ``make handoff`` gathered 97 files with a manifest naming
c2db626 on a clean checkout. The run took 3 h 50 min at low priority.
