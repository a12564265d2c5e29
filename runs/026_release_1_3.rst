Release 1.3: the release runs
=============================

The release bars (``--release``: nothing may be open, and the record check
compares every figure with ``runs/signoff.csv``) on clean clones whose build
folders were copies of run 025's layouts. make rebuilt no layout stage: it
streamed the GDS files again, and the routed DEFs are byte-identical to run
025's. The bench is the final one, with ``reload_complement``.

The derivative
--------------

``make -k -j 2 signoff-e2 THREADS=6 SIGNOFF_THREADS=5 SIGNOFF_RECORD=--release SWAP_FIX_RECORD=--release``
on a clean clone of be55713, which holds the derivative's records of run
025 and differs from the release commit only in release 1.0's records and
in documents.

::

    SIGNOFF PASS lugenda_tile_e2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lugenda_cst_e2: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lugenda_cst_e2_swap_fix: 32 passed; not applicable: antenna, rebuilt

The record check passed at all three levels: ``reload_complement`` runs in
``r4_1_start_phase+ds2_full_power`` and leaves the workload's cycles
(67,942) and activity as they were. Mutant 3 of the tops (a reload-state
bit stuck at 1) was caught by that run, so both tops read 100% and 100%
(97% in run 025), and the tile 100% and 100%. The own checks passed again (flat timing, targets,
floorplan, reset check, scan flush, the fix's disturbance and equivalence),
and ``make handoff-e2`` gathered 82 files with a manifest that names
be55713 on a clean checkout, with SIGNOFF PASS on every GDS.

Release 1.0
-----------

Release 1.0's tile runs were started with ``--release`` on a clean clone of
e6a113c (the tiles' records of run 025). The machine then held run 025's
three top runs, this run's derivative and a CI run at once, and the kernel
killed the router of the aging tile's ``routing`` check for lack of memory
(``openroad exited with -9``). Both tile runs were stopped, unfinished, to
let run 025 and the derivative finish. Before they were stopped,
``lugenda_tile`` had passed lock, design, bench (15 of 15 on the final
vectors), coverage, crossings, equiv, rtl, structure, placement, grid,
routing, power, ir, lvs, macros, parasitics, corners, slack, clocks,
electrical, sdc, constrained and exceptions, and ``lugenda_tile_aging`` the
same apart from bench and coverage, which it had not reached.

Release 1.0's tops were not run with ``--release``. Their run 025, on the
same layouts, passed every check, and CI runs the final bench of
``lugenda_cst`` with its coverage, mutants and faults, and the lock, design
and bench of ``lugenda_cst_swap_fix``.

CI
--

``.ci/run`` on a clean clone of cacce75 (the release's code and records,
without the last documents), with an empty ``HOME``, passed in 1,296 s
beside the end of run 025 and this run. Its function checks ran the final
bench of ``lugenda_cst`` (lock, design, bench, coverage, mutants and
faults: mutants 93% and 100%, coverage 100% and 100%) and of
``lugenda_tile`` (mutants 93% and 95%: mutant 23's analysis did not end
within its 13 s on the loaded machine, as the verification plan expects),
and the lock, design and bench of both fix revisions.
