The swap fix signed off: both products' make signoff with the fix revisions
==========================================================================

Two clean clones of 50a4211, each with a build folder of its own, side by
side on one machine:

- ``make -k -j 2 signoff THREADS=7 SIGNOFF_THREADS=3 SWAP_FIX_RECORD=--record``
  for release 1.0 and its fix revision;
- ``make -k -j 2 signoff-e2 THREADS=6 SIGNOFF_THREADS=5 SWAP_FIX_RECORD=--record``
  for release 1.1 and its fix revision.

Every released level was judged against its recorded figures, and the fix
revisions recorded theirs (``runs/signoff.csv``). The thread counts are
those of runs 020 and 019.

Verdicts
--------

::

    SIGNOFF PASS lugenda_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lugenda_tile_aging: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lugenda_cst: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF OPEN lugenda_cst_aging (not signed off): 30 passed; open: frozen, goals; not applicable: antenna, rebuilt
    SIGNOFF PASS lugenda_cst_swap_fix: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS lugenda_tile_e2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lugenda_cst_e2: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS lugenda_cst_e2_swap_fix: 31 passed; not applicable: antenna, rebuilt, record

``record`` is not applicable to the fix revisions because they wrote their
figures in this run (19 each). Release 1.0's make had built the fix
revision's layout, but its two job slots were held by the base and aging
revisions' runs and own checks, so the fix revision's run was started by
hand in the same clone, with ``signoff run signoff/lugenda_cst_swap_fix.toml
-j 8 --record``, on the layout that make had built. Make was then stopped
once the base and aging own checks had ended, so that it would not start
the same run again in the same folder. The fix revision's own checks then
ran in that clone by their make targets with the values of
``make swap-fix-own-checks``, and release 1.0's hand-off was gathered in run
024 instead.

Releases 1.0 and 1.1
--------------------

Both still build to their figures. The record check passed at all six
released levels (``lugenda_tile``, ``lugenda_tile_aging``, ``lugenda_cst``,
``lugenda_cst_aging``, ``lugenda_tile_e2``, ``lugenda_cst_e2``). The routed
DEFs of the derivative's tile and top and the top's GDS are byte-identical to
run 021's, and release 1.0's aging DEFs of both levels to run 020's.

``lugenda_cst_aging`` was tried again with signoff 1.6d: its frozen check
still stops with "frozen.start is the final layout itself", and its goals on
edits and moves have no figure, so it stays OPEN on its three ``tool:``
rows.

The fix revisions
-----------------

Both ECOs equal the trials of run 022, byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lugenda_cst_swap_fix``
     - ``lugenda_cst_e2_swap_fix``
   * - setup, SS
     - +51.3 ps
     - +73.9 ps
   * - hold, FF, 10 ps uncertainty
     - +12.8 ps; the new path from ``swap_pending`` to ``arm_write`` +12.9 ps
     - +9.8 ps
   * - frozen
     - 7 of 7 items with ``logic`` kept, ``u_axi_slave.arm_write`` excepted
     - the same
   * - cells added, resized, moved, removed; nets routed again
     - 1, 0, 0, 0; 3
     - the same
   * - placed cells, cell area
     - 9,446, 1,254.2 um2
     - 9,922, 1,301.4 um2
   * - power, IR drop
     - 324.9 mW, 1.44%
     - 218.7 mW, 1.27%
   * - mutants, control mutants, coverage
     - 93%, 100%, 100% and 100%
     - 100%, 100%, 100% and 100%
   * - faults
     - the fix taken out fails the bench
     - the same
   * - levels
     - ``lugenda_tile_aging`` says PASS
     - ``lugenda_tile_e2`` says PASS

The 1.0 top's mutant score is release 1.0's top's (93% and 100%).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - ``lugenda_cst_swap_fix``
     - ``lugenda_cst_e2_swap_fix``
   * - flat timing, both modes, SS and FF
     - pass, setup +50.3 ps, hold +12.2 ps
     - pass, setup +25.4 ps, hold +7.1 ps (+12.3 ps at the top's own
       registers)
   * - SLVT share, hold cells, clock transition
     - 17.2%, 2.92%, 64.1 ps
     - 15.4%, 1.85%, 60.4 ps
   * - floorplan on the routed layouts
     - pass (channels 11.66 um, spine 11.88 um, 32 chains)
     - the same
   * - reset check, patched RTL and ECO netlist
     - pass, 8 control outputs known 400 cycles after the release
     - the same
   * - scan flush, routed tile and top
     - pass, 9,125 and 74,226 bits
     - pass, 6,114 and 50,104 bits
   * - disturbance
     - 1 added of 378, 0 moved of 189, 0 removed, 1,231 registers and
       4,024 clock-net cells unchanged, pins and outline equal; fails a
       copy with ``arm_write`` moved
     - 1 of 397, 0 of 198, 1,197 registers and 3,843 clock-net cells
       unchanged; fails the moved copy
   * - equivalence with the patched RTL
     - equal (exit 0); the released netlist differs (exit 1)
     - equal (exit 0, 4 s); the released netlist differs (exit 1, 59 s)

Hand-off
--------

``make handoff-e2`` gathered the derivative and its fix revision with a
manifest that gives SIGNOFF PASS on each GDS gathered. Its commit line
names 50a4211 with ``runs/signoff.csv`` changed, which this run wrote.

Time
----

The derivative's make took 87 minutes. Release 1.0's took 194 minutes to the
end of its base and aging own checks, and its fix revision's run 40 minutes
more.
