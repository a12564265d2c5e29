The swap-arm fix: failing run first, ECO trials and checks
=========================================================

Review finding R8-1: an arming write of ``SWAP`` accepted while a swap is
pending still arms one when pending clears between the two core cycles of
its control cycle. This run wrote the directed bench run first, saw it fail
on the released RTL, and then tried the patch, the ECO and the sign-off
configurations on a build folder seeded with the release builds of runs 020
(release 1.0) and 021 (release 1.1). Its layouts are trials. The figures that
count are run 023's.

The directed run on the released RTL
------------------------------------

``r8_1_swap_arm`` was written from the interface page and R8-1 by an
engineer other than the fix's author, and run alone in the four-state
simulator (``+test=r8_1_swap_arm``) on the released RTL at both products.
It failed at both with the same lines:

::

    ERROR: 3080000 ps cycle 3467: SWAP write accepted 31 cycles after a strobe in phase 0, -2 from the first read of pending 0, while pending: SWAP 00000007 after the write, armed
    ERROR: 3092000 ps cycle 3481: SWAP write accepted 31 cycles after a strobe in phase 0, -2 from the first read of pending 0, while pending: SWAP 00000007 resp 0 once the first swap has cleared, expected 00000002
    ERROR: 3120000 ps cycle 3513: SWAP write accepted 31 cycles after a strobe in phase 0, -2 from the first read of pending 0, while pending: SWAP 00000003 resp 0 8 cycles after following strobe 1, expected 00000002
    ERROR: 3156000 ps cycle 3553: SWAP write accepted 31 cycles after a strobe in phase 0, -2 from the first read of pending 0, while pending: SWAP 00000000 resp 0 48 cycles after following strobe 1, expected 00000002
    ERROR: 3177000 ps cycle 3577: SWAP write accepted 31 cycles after a strobe in phase 0, -2 from the first read of pending 0, while pending: SWAP 00000000 resp 0 8 cycles after following strobe 2, expected 00000002
    ERROR: 3213000 ps cycle 3617: SWAP write accepted 31 cycles after a strobe in phase 0, -2 from the first read of pending 0, while pending: SWAP 00000000 resp 0 48 cycles after following strobe 2, expected 00000002
    ERROR: 3218000 ps cycle 3623: SWAP write accepted 31 cycles after a strobe in phase 0, -2 from the first read of pending 0, while pending: EPOCH 002c002d after 2 following strobes, 002b002b before them
    arming writes after a strobe in phase 0, every control edge from 23 to 41: ppppXaaaaa
    ERROR: 4785000 ps cycle 5387: SWAP write accepted 30 cycles after a strobe in phase 1, -2 from the first read of pending 0, while pending: SWAP 00000007 after the write, armed
    ...
    ERROR: 4925000 ps cycle 5545: SWAP write accepted 30 cycles after a strobe in phase 1, -2 from the first read of pending 0, while pending: EPOCH 00450046 after 2 following strobes, 00440044 before them
    arming writes after a strobe in phase 1, every control edge from 22 to 40: ppppXaaaaa
    14 bench errors, 0 port errors
    BENCH FAIL

In the maps, ``p`` and ``a`` are writes that behaved on the pending side
and on the armed side of the clearing, and ``X`` the one that failed: the
last control edge before the clearing, in each phase. Pending first read 0
33 cycles after an even strobe and 32 after an odd one. The EPOCH line is
R8-4's check: the count rose by two, and the swap count moved with the
unasked swap.

With the fix (``&& !swap_pending`` on the ``arm_write`` line), the run
passed at both products with both maps ``pppppaaaaa``, alone and joined as
``dr2_swap_commit+ds1_swap_window+r8_1_swap_arm``. With the run joined and
the fix in place, ``signoff run ... --only lock,design,bench`` passed at both
products (design 14 of 14, bench 15 of 15; bench 19.1 s at the derivative
and 36.8 s at release 1.0 on a shared machine). The test adds 6,347 cycles
and about 0.1 to 0.2 s. With the fix taken out, the bench check failed on
that run alone, with the same 14 errors.

The patch, the copy and its check
---------------------------------

``eco/swap_fix.patch`` holds the RTL fix and the bench run.
``make swap-fix-sources`` copies ``rtl/`` and ``tb/`` to ``build/swap_fix``
and applies it. Given a patch that also changed ``rtl/lugenda_tile.sv``, it
stopped with ``the patch changes rtl/lugenda_axi_slave.sv
rtl/lugenda_tile.sv tb/lugenda_tb.sv``. ``make test-swap-fix`` (now in CI)
passed lock, design (14 of 14) and bench (15 of 15) at both fix
configurations, with ``rtl_simulation_s`` 19.6 s at the derivative and
29.0 s at release 1.0.

The levels check (R8-S1)
------------------------

With the tile run of release 1.1 in place, ``--only levels`` passed for a
top whose design file named a copy of the RTL, and passed again after
``lugenda_tile.sv`` in that copy was changed. It failed, "changed since:
rtl/lugenda_tile.sv", when the released ``rtl/lugenda_tile.sv`` itself was
changed. The check compares the tile run's own files, not the top's copy,
so the copy's check above stands in for that.

ECO trials
----------

``flow/top/swap_fix.tcl`` on each start database, four threads:

.. list-table::
   :header-rows: 1

   * - figure
     - ``lugenda_cst_e2_swap_fix``
     - ``lugenda_cst_swap_fix``
   * - start
     - ``lugenda_cst_e2``, 9,929 instances without taps and fill
     - ``lugenda_cst`` aging revision, 9,453
   * - registers found
     - ``u_axi_slave.arm_write$_SDFF_PP0_``, next state ``_05571_``;
       ``u_epoch.swap_pending$_DFFE_PP_`` QN ``_01177_``
     - the same registers, ``_05765_`` and ``_01211_``
   * - edits
     - 1 added (``swap_fix_arm_gate``, AND2x2, RVT), 0 resized, 0 moved,
       0 removed
     - the same
   * - disturbed paths, router's extraction
     - setup +329.3 ps, hold +15.3 ps (margin 13 ps): no repair
     - setup +361.6 ps, hold +13.7 ps (margin 9 ps): no repair
   * - router faults
     - 0 markers, 0 opens, 0 antenna faults
     - the same
   * - timing, func, router's extraction
     - setup +62.3 ps, hold +13.1 ps, as the start
     - setup +48.2 ps as the start, hold +13.9 ps (16.0 ps at the start:
       the new path from ``swap_pending`` to ``arm_write`` is the worst)

The first trial on release 1.0 stopped at the edit, because the aging
revision's database marks every flop dont-touch. The script now lifts that
mark from the ``arm_write`` register and the two nets for the edit and sets
it again.

Sign-off trials
---------------

Whole runs of both configurations gave PASS on every check but three:

- ``frozen`` reported the change as ``u_axi_slave.arm_write (its logic
  differs from swap_fix_arm_gate.Y on)`` and called ``swap_fix_arm_gate``
  and ``swap_fix_arm_next``, which the configurations first listed under
  ``except``, names that match no change. With the register listed instead
  (R8-2), ``--only frozen,goals`` passed ``frozen`` 7 of 7 at both, with
  ``eco_edits`` 1 and ``eco_moves`` 0.
- ``drc`` found no GDS on the derivative, because the trial ECO was being
  rebuilt while the run read it.
- ``record`` had no rows for the new names yet.

``equiv`` and ``rtl`` passed at both, as did ``faults`` at the derivative
(the fault that takes the fix out failed the bench), ``mutants`` (2 of 2),
``levels`` and the goals. The derivative's run read setup +73.9 ps and hold
+9.8 ps, as release 1.1.

Equivalence
-----------

``make equivalence-swap-fix``: the ECO's netlist is equal to the patched RTL
(exit 0 in 5 s at the derivative and 4 s at release 1.0), and the released top's netlist differs
from it (exit 1, "NOT-EQUIVALENT", in 60 s at the derivative and 63 s at
release 1.0), at both products. ``make equivalence-tile`` on the
derivative's placed tile, not run before, proved it equal to the RTL (exit
0 in 11 s, 10 boxes compared at their pins).
