Bench coverage at both levels
=============================

The sign-off command's coverage check ran on the RTL of commit 733b6f0 at
both levels, first with the bench as committed and then with one more case
in ``dr10_axi_reset``. Both levels were above the 90% bar for lines and for
branches from the start. The tile is covered where it stands, by the top's
bench, so its figures count the tile's modules only.

Uncovered before
----------------

::

   rtl/lugenda_axi_slave.sv:179        elsif      if (!handshake) begin
   rtl/lugenda_code_generator.sv:111   cond_then  next_position = (position >= cycle_last) ? 9'd0 : ...
   rtl/lugenda_code_generator.sv:126   if         end else if (bit_index == 5'd31) begin

The slave's ``ACCEPT`` state leaves to ``IDLE`` without a handshake only when
the master drops its valid signals at the edge that would have accepted the
transfer. A master does that when ``s_axi_aresetn`` is asserted in that
cycle, because the raw reset forces ``awready``, ``wready`` and ``arready``
low at once. No run asserted the reset there.

The two lines of the code generator belong to the deep counters. The
secondary-code position wraps after 20 code periods (at least 20,460 turns of
a C/A slot, since a slot steps at most one chip per turn), and the
navigation bit index reaches 31 after 32 navigation steps (at least 130,944
turns of an E1 slot). The longest run, ``dr3_lfsr_wraps``, gives a slot about
10,300 turns.

Changes
-------

- The bench can assert the control reset in place of the accepting edge of a
  write or a read (``FLAG_CTRL_RESET``). The master drops its valid signals
  with the reset, as the interface page asks.
- ``dr10_axi_reset`` does this once for a write to a start-state register and
  once for a read, and then reads the register back. The write must not have
  been performed, because it was never accepted, and the port monitor checks
  that no response comes.
- ``make cases`` called ``model/gen_cases.py`` with the output folder as a
  positional argument, which the script took as a run name and refused. The
  folder is now the positional argument and runs are chosen with ``--run``.
  Only the three ``dr10_axi_reset`` files changed when the cases were
  written again.
- The planted fault ``tests/faults/ctrl_phase_moved.patch`` names the new
  line number of the bench's ``ctrl_clk_en`` driver. The faults check still
  passes (the patched bench fails).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top lines
     - 99.517% (1,030 of 1,035)
     - 99.710% (1,032 of 1,035)
   * - top branches
     - 99.548% (661 of 664)
     - 99.699% (662 of 664)
   * - tile lines
     - 99.631% (809 of 812)
     - 99.631% (809 of 812)
   * - tile branches
     - 99.671% (606 of 608)
     - 99.671% (606 of 608)
   * - Verilator time of the eleven runs (s)
     - 25.4
     - 26.6 to 28.9
   * - top mutants, all
     - 27 of 30
     - 28 of 30 (2 survivors, 1 equivalent, 1 set aside)
   * - top mutants, control
     - 20 of 20
     - 20 of 20
   * - tile mutants, all
     - 29 of 30
     - 29 of 30
   * - tile mutants, control
     - 19 of 20
     - 19 of 20

The "before" mutant figures are those of run 006, on the RTL before commit
9bb4979, so only the "after" ones were drawn on this RTL. The survivors are
the ones that run 006 explains (top 5 and 19, tile 14 and 98), and no new one
appeared. The bench's time varies with the machine's load by several seconds
between runs of the same bench (22.0 to 28.9 s over these runs). The new case
lengthens ``dr10_axi_reset`` from 9,145 to 9,233 cycles, which is under
0.01 s.

Not excluded
------------

No ``[[coverage.exclude]]`` was added. The two lines of the code generator
can be reached from the ports, only not within the bench's time, so an
exclusion would hide a reachable branch. Reaching the position wrap would
double ``dr3_lfsr_wraps`` and add about 5 s, which the 30 s budget of the
bench does not allow. The unit bench of the code generator reaches both
(12,086 and 2,498 hits in its 14,800 turns, with no mismatch against the
model, in a separate Verilator build with line coverage), but the sign-off
command does not count it.

Not checked
-----------

- Gate-level simulation of the new case was not run. The bench passed on the
  RTL only.
- The four-state simulator (``make sim``) was not run on the new case.
