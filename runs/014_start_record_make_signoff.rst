Start record, strobe-timed start and a new sign-off of both revisions
====================================================================

A second review of the plan (rows R4-1 to R4-5 of the review table) found
that the sample stream of a freshly reset subsystem could not be set up as a
simulator needs it:

- The engines ran from the release of ``rst_n`` on page 0, which the bus
  never writes in reset, and a restart cleared both phases, so no channel's
  code or carrier phase could be chosen (R4-1).
- The LFSR start states had one set of registers, reloaded at every wrap,
  so a change of satellite took effect at a wrap and not at the epoch
  (R4-3).
- Each subsystem started its rotation from its own synchronized reset, so
  the chip's two subsystems could run one core cycle apart and take a swap
  one rotation apart (R4-5).

R4-2 was wrong: the sign-off command feeds each tile at its own run's power
(39.87 mW an instance in run 012). R4-4 was already settled on the interface
page.

Changes
-------

The specification came first (commit fb07aba), then the RTL (c16ccb4). The
engines now stay idle after a core reset until the first swap, which starts
the rotation two cycles after ``epoch_swap``, so the first sample comes 32
cycles after the strobe whatever edge the reset synchronizer took. A restart
takes the slot's first two turns after the swap and loads chip, LFSR states
and reload states, then code and carrier phase, symbol and navigation word,
from a per-slot start record in rows 16 to 31 of the parameter macros. The
phase adders pass the record's rows to S3 by adding them to cleared phases,
so the record costs no extra pipeline registers. The reload states moved
into the core domain, loaded only by a restart. Signal types moved into the
page flags, which S0 needs anyway. Every tile register is now write-only,
so the tile's 32 read-data pins and the top's read-data chain are gone.

The bench was rewritten for the new rules by someone other than the RTL's
author (commits 6962dfa, f55f16c, aac3f93, 612cd8f): four new runs, one for
each case that held, and the earlier runs adapted. The sign-off command
takes at most twelve runs and one instance of the top, so three runs play
two command lists each, and ``r4_5_two_subsystems`` plays the same start
twice on one instance, the second time with ``rst_n`` released one cycle
later, and compares the two passes cycle by cycle. Every new run failed on
the RTL before the change (0b6792f). In ``r4_1`` the engines gave
``sample_valid`` while they should be idle, and 284 of 284 samples differed
from the model. ``r4_5`` differed from its first pass in 10,274 cycles.

``make signoff`` also changed: the aging revision's runs now start beside
the base's, since they need only the ECO databases (commit 34f2074).

The run
-------

``make -j 4 signoff THREADS=7 SIGNOFF_RECORD=--record`` on a clean clone of
commit 612cd8f under the workspace, so the lock check compared the limits.

.. list-table:: Whole sign-off runs
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
   * - ``lugenda_tile``
     - SIGNOFF PASS, 27 passed
     - +50.6 ps
     - +17.2 ps
   * - ``lugenda_tile_aging``
     - SIGNOFF PASS, 29 passed
     - +50.6 ps
     - +12.2 ps (10 ps uncertainty)
   * - ``lugenda_cst``
     - SIGNOFF PASS, 30 passed, levels included
     - +71.5 ps
     - +17.6 ps
   * - ``lugenda_cst_aging``
     - SIGNOFF PASS, 31 passed, levels included
     - +71.5 ps
     - +12.6 ps (10 ps uncertainty)

.. list-table:: Before and after (run 012 and run 013 against this run)
   :header-rows: 1

   * - figure
     - runs 012 and 013
     - run 014
   * - tile cells, synthesis and placed
     - 24,186 and 35,432
     - 24,501 and 37,354
   * - tile setup and hold at sign-off
     - +32.4 ps, +17.8 ps
     - +50.6 ps, +17.2 ps
   * - top setup and hold at sign-off
     - +52.0 ps, +13.8 ps
     - +71.5 ps, +17.6 ps
   * - flat timing across both levels, setup at SS and hold at FF
     - +32.1 ps, +13.8 ps
     - +50.3 ps, +17.2 ps
   * - hold endpoints under 16 ps at FF, tile and top
     - 0 and 1
     - 0 and 0
   * - signal nets of 100 to 150 ps at SS, tile and top
     - 14 and 1
     - 11 and 1
   * - SLVT share, tile and top
     - 6.2% and 17.6%
     - 6.3% and 18.6%
   * - hold-buffer area, tile and top
     - 5.59% and 3.64%
     - 6.87% and 2.77%
   * - clock transition at SS, tile and top
     - 71.5 ps and 60.0 ps
     - 61.9 ps and 54.6 ps
   * - tile utilization
     - 50.9%
     - 51.2%
   * - tile power and IR drop
     - 39.9 mW, 0.69%
     - 40.3 mW, 0.78%
   * - top power and IR drop
     - 321.7 mW, 1.47%
     - 324.8 mW, 1.44%
   * - aging ECO edits, tile and top
     - 17 of 1,417 and 1 of 397
     - 12 of 1,494 and 3 of 364
   * - mutants caught, tile and top
     - 97% and 95% control, 93% and 100%
     - 93% and 90% control, 93% and 100%
   * - coverage, lines and branches, tile and top
     - 99.6% and 99.7%, 99.7% and 99.7%
     - 100% and 100% at both

The verdicts, from the run's log::

    SIGNOFF PASS lugenda_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS lugenda_tile_aging: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lugenda_cst: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS lugenda_cst_aging: 31 passed; not applicable: antenna, rebuilt, record

The tile's hold ECO added 1,220 delay cells (963 in run 012), and the aging
ECO 1 cell and 11 resized in the tile, none moved.

Mutants and what survives
-------------------------

The first mutant run left two control mutants alive, the reload-state load
enables of two slots that ran E1 in every run that wraps. ``r4_3`` now
restarts every slot of tile 0, and every slot that the workload runs on E1,
on an LFSR code just before its wrap, and the generator refuses a list in
which a wrong or missing reload state changes no sample. The mutants left
alive in this run change nothing that the ports show, or only inside a
window where the interface page allows either outcome:

- a tile's bus request not cleared by the control reset (either outcome is
  allowed for a write in flight at that reset)
- the type word written into macro bits that no turn reads
- the tile sum changed while it is not valid
- the engines starting one cycle later at a core-reset edge (inside the
  16-cycle window)
- a second navigation step in engine 2, which no top-level run reaches in
  tile 0 and which the unit bench catches
- a decode that only touches type 0

Not run or not checked
----------------------

The project's own checks passed on both revisions in the same run: flat
timing in both modes at SS and FF (worst hold +17.2 ps in the base and
+12.2 ps in the revision, both on a scan link between reload-state banks
inside a tile), the targets above, the four-state reset simulation on RTL,
synthesized and routed netlists, and the scan flush of every routed chain
(9,125 bits a tile, 74,194 at the top). ``make eco-readiness`` ran on the
sign-off parasitics after it. The top's hold endpoint that stood under
16 ps in run 012 (``hold-repair-top`` in the pending list) reads +17.6 ps
here, so the row is gone.

The two subsystems of R4-5 are compared as two passes on one instance, not
as two instances side by side, because the sign-off command's bench takes
exactly one instance of the top. Strobes off the rotation grid are played
by ``dr2_swap_commit`` at every strobe phase, in one subsystem only.
