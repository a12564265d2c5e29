Release 1.0
===========

Release 1.0 is commit 1d05fdb. It holds the design of run 015 with the
bench that plays the revised start procedure in full (2467ca2, 668cf8f),
the review rows R5-1 to R6-9, and the top's figures of run 015 in
``runs/signoff.csv``, against which a release run compares its own.

The run
-------

``make -k -j 3 signoff THREADS=7 SIGNOFF_THREADS=5 SIGNOFF_RECORD=--release``
on a clean clone of commit 1d05fdb under the workspace, so every level's
whole sign-off run had ``--release`` and the lock check compared the
limits. ``-k`` let the base's own checks run although the top's aging
revision failed, and its own checks and ``make handoff`` were then run by
hand in the same clone. The layouts came out identical to run 015's.

The verdicts, from the run's log::

    SIGNOFF PASS lugenda_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lugenda_tile_aging: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lugenda_cst: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF FAIL lugenda_cst_aging (not signed off): 29 passed; failed: frozen, goals, record; not applicable: antenna, rebuilt

A release allows no open item, so the three ``tool:`` rows of the top's
aging revision fail here. All three failures of that run come from one
cause. The top's aging ECO made no edit, so its layout equals its start,
and the frozen check stops::

    ERROR frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        2 of 4 items passed, 0 s
            error eco_edits: this run measured no figure cells_added; ...
    FAIL  record       18 of 19 items passed, 0 s
            fail measured: 2 recorded figures were not measured: eco_edits, eco_moves

The record failure comes from the ``eco_edits`` and ``eco_moves`` rows
that run 014 had written and that the release commit still held. Run 015's
``--record`` removed them (2ae0145), after the release commit was made.
The own stand-in, ``make eco-disturbance-top``, passed on this run's
layouts: 0 added, 0 resized, 0 moved of 9,453 instances, clock-net cells,
pins and outline equal.

**Release 1.0 is therefore signed off for the tile and the top in the base
revision and for the tile's aging revision, and not for the top's aging
revision.**

.. list-table:: Main figures against runs 014 and 015
   :header-rows: 1

   * - figure
     - run 014
     - run 015
     - run 016
   * - top setup and hold at sign-off
     - +71.5 ps, +17.6 ps
     - +51.3 ps, +17.8 ps
     - +51.3 ps, +17.8 ps
   * - tile setup and hold at sign-off
     - +50.6 ps, +17.2 ps
     - +50.6 ps, +17.2 ps
     - +50.6 ps, +17.2 ps
   * - aging revision hold, tile and top
     - +12.2 ps, +12.6 ps
     - +12.2 ps, +12.8 ps
     - +12.2 ps, +12.8 ps
   * - flat timing, setup at SS and hold at FF
     - +50.3 ps, +17.2 ps
     - +50.3 ps, +17.2 ps
     - +50.3 ps, +17.2 ps (revision +12.2 ps)
   * - top cells, synthesis and placed
     - 4,758 and 9,103
     - 4,950 and 9,445
     - 4,950 and 9,445
   * - power and IR drop, top
     - 324.8 mW, 1.44%
     - 324.9 mW, 1.44%
     - 324.9 mW, 1.44%
   * - aging ECO edits, tile and top
     - 12 and 3
     - 12 and 0
     - 12 and 0
   * - mutants, tile (control) and top (control)
     - 93% (90%), 93% (100%)
     - 93% (90%), 93% (100%)
     - 97% (90%), 93% (100%)
   * - coverage, lines and branches
     - 100% at both
     - 100% at both
     - 100% at both

Hand-off
--------

``make handoff`` gathered 97 files, 338 MB for each revision, into
``build/handoff/``. The head of its manifest::

    # commit 1d05fdbeaae8a4ad5ac392087ca16b80212b4eca
    # checkout clean
    # written 2026-12-20 23:08 UTC
    # base lugenda_tile: sign-off run lugenda_tile, SIGNOFF PASS on this GDS
    # base lugenda_cst: sign-off run lugenda_cst, SIGNOFF PASS on this GDS
    # aging lugenda_tile: sign-off run lugenda_tile_aging, SIGNOFF PASS on this GDS
    # aging lugenda_cst: sign-off run lugenda_cst_aging, SIGNOFF FAIL on this GDS

followed by the SHA256 sum of every file. The aging top's abstract and
Liberty were written by ``make handoff`` itself, one corner a session,
since the aging checks that would have built them first did not run under
``make``.

The own checks passed on both revisions: flat timing (setup +50.3 ps at
SS, hold +17.2 ps at FF, +12.2 ps in the revision), the targets, the
four-state reset simulation, the scan flush of every routed chain (74,226
bits at the top) and, for the revision, ``eco-disturbance-top``.

Not run or not checked
----------------------

- The two subsystems are still played as two passes on one instance, since
  the sign-off command's bench takes one instance of the top.
- CI ran on 668cf8f, whose RTL, bench and scripts equal the release's,
  and passed in 14 min 8 s with a full sign-off run beside it. It did not
  run on 1d05fdb itself.
