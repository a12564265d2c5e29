EPOCH registers, outline goals and a new sign-off of both revisions
===================================================================

A review of the start-record revision (rows R5-1 to R5-3 of the review
table) found that a split start of the chip's two subsystems could not be
seen. Each is armed by its own bus write, so a strobe between the two
writes starts one subsystem an epoch after the other, from start records
written for the earlier strobe, and ``SWAP.pending`` reads the same while
armed and while restarting. A single subsystem could likewise start one
strobe late with nothing reported.

Changes
-------

The specification came first (e88ba27), then the RTL (cc0ead8). ``SWAP``
reads the arm in bit 2, and a new read-only core-domain register ``EPOCH``
at 0x14 holds the count of strobes since the core reset and the count of
the strobe that took the last arm, in one word. The epoch unit at the top
gained 33 flops, and the tile is unchanged. The integration notes give the
start procedure that reads each subsystem's count just after the strobe
before the meant one, arms both, and restarts both from new start records
when either arm was taken late.

The revised pages were reviewed once more from the requirements, the plan,
the interface page and the integration notes alone (rows R6-1 to R6-9).
The first version of the procedure compared the two subsystems only with
each other, so a start that both took late passed (R6-1). The fixes are in
the pages (345b010, f4e4b2d), and none changed the RTL.

The bench gained four lists, written by someone other than the RTL's
author and chained into the twelve runs: ``r5_1_split_start`` (the
procedure through a split, a both-late and an in-step try),
``ds2_full_power`` (all 192 slots at their peak in both signs),
``ds1_swap_window`` (writes in every control cycle of the swap window) and
``r3_5_reset_edges`` (accesses at every offset of each reset edge), and
``dr3_lfsr_wraps`` now takes two navigation steps in engine 2, which
catches the mutant that only the unit bench caught in run 014.

The outline goals joined the locked limits (tile at most 30,700 um2, top
at most 280,500 um2), and the two ``locked-size`` rows left the pending
list, since the locked cell counts are the size check's reference and no
planned size.

With the new registers the top's layout left every hold path of the aging
revision above the ECO's margin, so the top's aging ECO made no edit and
its DEF equals the signed-off top's. The sign-off command's frozen check
then stops with "frozen.start is the final layout itself", and the ECO
goals get no figure. These three items stand in ``signoff/pending`` as
``tool:`` rows, and ``flow/eco_disturbance.py`` (``make
eco-disturbance-top``, run with the aging checks) compares the two DEFs in
their place.

The run
-------

``make -j 3 signoff THREADS=7 SIGNOFF_THREADS=5 SIGNOFF_RECORD=--record`` on
a clean clone of commit f4e4b2d under the workspace, so the lock check
compared the limits, the outline goals included. The tile's layouts came
out identical to run 014's, since the tile's RTL and scripts did not
change.

.. list-table:: Whole sign-off runs
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
   * - ``lugenda_tile``
     - SIGNOFF PASS, 28 passed
     - +50.6 ps
     - +17.2 ps
   * - ``lugenda_tile_aging``
     - SIGNOFF PASS, 29 passed
     - +50.6 ps
     - +12.2 ps (10 ps uncertainty)
   * - ``lugenda_cst``
     - SIGNOFF PASS, 30 passed, levels and goals included
     - +51.3 ps
     - +17.8 ps
   * - ``lugenda_cst_aging``
     - SIGNOFF OPEN, 29 passed, frozen and goals open (``tool:`` rows)
     - +51.3 ps
     - +12.8 ps (10 ps uncertainty)

The verdicts, from the run's log::

    SIGNOFF PASS lugenda_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lugenda_tile_aging: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lugenda_cst: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF OPEN lugenda_cst_aging (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, record

and the open item::

    OPEN  frozen       0 of 1 items passed, 5 s
            error run: frozen.start is the final layout itself [open: tool: ...]

.. list-table:: Before and after (run 014 against this run)
   :header-rows: 1

   * - figure
     - run 014
     - run 015
   * - top cells, synthesis and placed
     - 4,758 and 9,103
     - 4,950 and 9,445
   * - top setup and hold at sign-off
     - +71.5 ps, +17.6 ps
     - +51.3 ps, +17.8 ps
   * - tile setup and hold at sign-off
     - +50.6 ps, +17.2 ps
     - the same (same layout)
   * - flat timing across both levels, setup at SS and hold at FF
     - +50.3 ps, +17.2 ps
     - +50.3 ps, +17.2 ps (revision +12.2 ps)
   * - die area, tile and top (goals 30,700 and 280,500 um2)
     - 30,241 and 276,448 um2
     - the same
   * - SLVT share, tile and top
     - 6.3% and 18.6%
     - 6.3% and 17.2%
   * - hold-buffer area, tile and top
     - 6.87% and 2.77%
     - 6.87% and 2.92%
   * - clock transition at SS, tile and top
     - 61.9 ps and 54.6 ps
     - 61.9 ps and 64.1 ps
   * - top power and IR drop
     - 324.8 mW, 1.44%
     - 324.9 mW, 1.44%
   * - aging ECO edits, tile and top
     - 12 of 1,494 and 3 of 364
     - 12 of 1,494 and 0 of 378
   * - signal nets of 100 to 150 ps at SS, tile and top
     - 11 and 1
     - 11 and 0
   * - mutants caught, tile and top
     - 93% and 90% control, 93% and 100%
     - 93% and 90% control, 93% and 100%
   * - coverage, lines and branches
     - 100% at both
     - 100% at both

The top's setup slack fell by 20 ps with the new placement. Its worst
path now runs inside the output stage's gain multiply
(``u_output_stage.gain_east[7]`` to ``nibble_i[1][17]``, +51.3 ps), where
run 014's ran in the adder chain (+71.5 ps). The flat check still reads
+50.3 ps, because its worst path lies inside a tile.

Not run or not checked
----------------------

The own checks passed on both revisions: flat timing in both modes at SS
and FF, the targets above, the four-state reset simulation on RTL,
synthesized and routed netlists, the scan flush of every routed chain
(9,125 bits a tile, 74,226 at the top) and, for the revision,
``eco-disturbance-top``. ``make eco-readiness`` ran on the run's
parasitics after it: no hold endpoint under 16 ps at either level in
either mode, and 11 and 0 signal nets of 100 to 150 ps at SS in the tile
and the top, against budgets of 1,494 and 378 edits.

This run's bench is that of f4e4b2d. The bench of the release run (016)
plays the revised start procedure in full (commits 2467ca2 and 668cf8f).
The two subsystems are still two passes on one instance.
