Release 1.2: both fix revisions with --release
==============================================

Two clean clones of c038d17 (tag ``v1.2``), the commit that recorded run
023's figures. Each clone's build folder is a copy of its product's build
from run 023, without that run's fix sign-off folder, own checks and
hand-off. In each clone make first brought the fix revision's layout and
views up to date, and then the sign-off command ran with ``--release``:

- ``make THREADS=6 swap-fix views-swap-fix synth-swap-fix``, then
  ``signoff run signoff/lugenda_cst_swap_fix.toml -j 6 --release``;
- the same with the derivative's variables, then
  ``signoff run signoff/lugenda_cst_e2_swap_fix.toml -j 6 --release``.

Every stage's inputs matched their stamps, so no layout was built again.
Make streamed the GDS files again, because the checkout is newer than the
copied build, and they came out byte-identical to run 023's. Release 1.0's
fix revision's views were written here for the first time, since run 023's
make was stopped before it wrote them.

Verdicts
--------

::

    SIGNOFF PASS lugenda_cst_swap_fix: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS lugenda_cst_e2_swap_fix: 32 passed; not applicable: antenna, rebuilt

Both reports carry ``"release": true``. The record check passed 21 of 21
items at each, against the rows that run 023 wrote, the levels check found
the tile run of run 023 passing on the same GDS, the planted fault was
caught by the bench, and the goals held:
``eco_edits`` 1 of 378 and 397, ``eco_moves`` 0 of 189 and 198.

Hand-off
--------

``make handoff`` and ``make handoff-e2`` then ran in the two clones. Both
manifests name commit c038d17 and a clean checkout. Release 1.0's gathered
127 files (804 MB): the base, aging and swap-fix revisions, with SIGNOFF
PASS on every GDS but the aging top's, which is OPEN on its ``tool:`` rows
(run 023). The derivative's gathered 82 files (357 MB): the derivative and
its swap-fix revision, with SIGNOFF PASS on every GDS. Each swap-fix
revision holds 30 files: the top's GDS, abstract, Liberty at three corners,
netlist, parasitics at three corners and constraints, and the patch, the ECO
script with the scripts that it reads, and the constraints, in ``eco/``.
Make wrote release 1.0's aging top views again for the hand-off, from their
stamped inputs, as run 023's make had been stopped before its hand-off.

Time
----

The two runs took 56 and 37 minutes side by side, most of it in the design
rule check of the top.
