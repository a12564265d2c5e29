Bench, mutants and the first CI run
===================================

The sign-off command's function checks ran on the RTL of commit 2a5f044 at
both levels, from a clean clone with an empty HOME, through ``.ci/run``
(``make -j 4 test THREADS=4``). The whole run took 11 minutes 52 seconds and
ended with exit 0. The tile's configuration tests the tile where it stands,
with the top's bench and ``dut.u_tile0`` as its instance.

::

   lugenda_cst:  PASS lock, design (14 of 14), bench (14 of 14, 50 s), mutants, faults
   lugenda_tile: PASS lock, design (14 of 14), bench (14 of 14, 73 s), mutants
   mutants cst:  90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
                 100 % (at least 70), 20 of 20 caught
   mutants tile: 96.667 % (at least 85), 29 of 30 caught
                 95 % (at least 70), 19 of 20 caught
   faults:       caught by bench:run/test=workload: AXI: outputs changed in a core
                 cycle that did not start at a control edge
   bench_output_msps=140.77

The sustained workload runs every one of the 192 channels, with every signal
type, and measures 140.77 MS/s at ``sample_valid`` (the goal is at least
140.625). The same run also passed the unit bench of the code generator
(14,800 random turns, 1,634 code wraps, 164 navigation-word reloads, no
mismatch), the early constraint checks of both levels, the equivalence check
of the stitched tile netlist against the RTL, and the floorplan and scan check
with its self-test.

Mutant survivors
----------------

The first draw on the top caught 23 of 30 (77%). The survivors were answered
with better tests: ``dr1_commit_phases`` now writes and reads back all 384
start states, commits to all 192 slots over both pages with memory and LFSR
types alternating, and stops and resumes half of the slots; ``dr3_lfsr_wraps``
carries E1 slots with opposite navigation words over two wraps; ``meet``
writes the holes of the slot-register map. The RTL was not changed for any
mutant. The survivors left:

- Top 5, ``!cbus_write`` stuck at 1 in a tile's read data: the AXI slave sends
  zero read data with every write response, so no port shows it.
- Top 17, bit 7 of a gain partial product inverted: it cannot carry into
  bit 14 of the rounded sum, so it changes no output.
- Top 19, a tile's ``request_valid`` losing its reset: it matters only for a
  request in flight to that tile at the control edge at which the control
  reset arrives, whose outcome the specification leaves free.
- Tile 14 and 97, the tile sum's reset value and load enable: the top reads
  the tile sum only in its valid cycle.

Not covered by this run
-----------------------

- The bench ran in Verilator only. The eleven runs also pass in the
  four-state simulator (``make sim``), which CI does not run because it takes
  6 to 56 s a run.
- Each L5 and E5 slot of ``dr3_lfsr_wraps`` crosses its code wrap once; the
  symbol counter past one period, navigation steps at every rate and the
  NAV_WORD reload are covered only by the unit bench.
- The RTL changed after this run (commit 9bb4979: reset pin registers in the
  tile, the gain multiply by nibble); its bench passed in a separate run of
  the bench check (14 of 14 items, 60 s), and CI is to be run again on it.
