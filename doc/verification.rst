Verification
============

We verify the block at the top's ports against the specification. The tile
has no bench of its own and is tested where it stands, in all eight copies,
by the top-level testbench. This page is the plan. It holds no results,
because a figure appears only with the run that made it, in the run table and
run records under ``runs/``. None of the runs below has been made yet.


Reference model
---------------

A Python reference model gives the bit-exact sample stream for a
configuration (slot parameters, codes, gain and epoch times). It writes the
vectors that the bench reads: the bus accesses to apply and the expected
``sample_data`` words. Configurations that we write ourselves are kept in
``tests/cases/``, and anything taken from elsewhere in ``tests/fixtures/``.


Testbench
---------

The self-checking top-level testbench is written from the plan and the
interface page, independently of the RTL. It drives AXI4-Lite, the epoch
strobe and ``ctrl_clk_en`` as the chip would, with its own model of the
chip's control clock, and compares ``sample_data`` with the model's vectors.
Assertions check the port rules throughout: AXI4-Lite handshakes, outputs
changing only at control edges, no transfer accepted while the logic behind
a port is in reset.

Each run is chosen by a ``+test=`` plusarg:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it shows
   * - ``dr1_commit_phases`` to ``dr5_ctrl_phase``, ``dr10_axi_reset``,
       ``dr11_load_in_reset``
     - The failing cases of the design review, one run each (see the review
       table). ``dr5_ctrl_phase`` is shown to fail once with the phase moved
       by one core cycle.
   * - reset runs
     - Each reset alone, asserted in mid-traffic, and an access in the first
       cycle after each reset ends, checked against the reset tables of the
       plan.
   * - sustained workload
     - Every slot active for a long run. It prints ``FIGURE output_msps``,
       the rate measured at ``sample_valid``, which the top's limits hold to
       at least 140.625, and gives the activity for the power analysis.

The sign-off command runs the bench on the RTL and on the synthesized and
final netlists, measures its coverage and plants mutants. Mutants run from
the first landing whose bench passes, and a surviving mutant leads to a
better test. Coverage counts from RTL freeze on.


Equivalence
-----------

In CI the equivalence checker proves the last netlist of the flow equal to
the RTL. At sign-off the final netlist is proved equal to the synthesized one
and matched against the RTL.


Our own scripts
---------------

The sign-off command does not measure everything the specification asks
for. Our own scripts cover the rest:

- tile utilization and aspect ratio, and the top's channel widths
- SLVT share (at most 25% of cells) and hold-buffer area (under 8% of cell
  area at each level)
- the reserved M6 tracks over every tile
- flat timing across the hierarchy, and the 75 ps clock-net transition limit
  at the slow corner
- a scan shift simulation that flushes every chain
- a short four-state simulation in which no control output is unknown after
  reset
- the ECO's edits and moves against 4% and 2% of each level's instances

A further script in CI holds the placed design and the flow's settings to
the floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers).


CI and sign-off runs
--------------------

Every landing runs the sign-off command on the lock, design and bench
checks, the flow through global placement of the tile, the equivalence proof
of that netlist, and the early sign-off run on every level. ``make signoff``
rebuilds every level from a clean checkout to GDS, ECOs included, and runs
the sign-off command and our scripts. It runs outside CI. Until it passes at
every level, each miss stands in ``signoff/pending`` with its figure.
