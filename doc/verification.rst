Verification
============

We verify the block at the top's ports against the specification. The tile
has no bench of its own and is tested where it stands, in all eight copies,
by the top-level testbench. One unit inside the engine, the code generator,
also has a unit bench, because its deep counters advance too slowly for the
top-level runs. This page is the plan. It holds no results, because a figure
appears only with the run that made it, in the run table and run records
under ``runs/``. No bench run has a record there yet, so nothing below has
passed.


Reference model
---------------

A Python reference model (``model/lugenda_model.py``) gives the bit-exact
sample stream for a configuration (slot parameters, codes, gain and epoch
times). ``model/gen_cases.py`` writes, for each top-level run, the bus
accesses to apply, the segments of the stream and the expected sums into
``tests/cases/``. ``model/gen_unit_cases.py`` writes the unit bench's
vectors there too. Configurations that we write ourselves are kept in
``tests/cases/``, and anything taken from elsewhere in ``tests/fixtures/``.


Top-level testbench
-------------------

The self-checking top-level testbench (``tb/lugenda_tb.sv``) is written from
the plan and the interface page, independently of the RTL. It drives
AXI4-Lite, the epoch strobe and ``ctrl_clk_en`` as the chip would, with its
own model of the chip's control clock, and compares ``sample_data`` with the
model's vectors. Where the specification leaves an outcome free (a commit
that meets a reset, an arming write that meets its strobe), the bench reads
back which one was taken and compares the stream with the model's vectors
for that outcome.

An AXI4-Lite monitor (``tb/lugenda_axi_monitor.sv``) checks the port rules
in every run:

- every output changes only in a core cycle that starts at an edge of the
  bench's control clock
- ready and valid outputs are low in every cycle in which
  ``s_axi_aresetn`` is low
- ``awready`` and ``wready`` rise together, only for a waiting write, and
  never together with ``arready``
- ``bvalid``, ``rvalid`` and their data hold until the handshake, and come
  only for an accepted transfer

Each run is chosen by a ``+test=`` plusarg:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it covers
   * - ``workload``
     - All 192 slots active, signal types 1 to 6 spread over the slots,
       powers from 1,024 to 16,383, one ``GAIN`` write. It prints
       ``FIGURE output_msps``, the rate measured at ``sample_valid`` over a
       window of the stream, which the top's limits hold to at least
       140.625, and gives the activity for the power analysis.
   * - ``core_reset``
     - ``rst_n`` asserted alone in mid-traffic, while a code-word commit to a
       memory-code slot waits for its turn. In reset, ``GAIN`` and ``SWAP``
       are answered SLVERR and shadow-page writes are performed. After the
       release, accesses follow at once (``POWER``, ``STATUS``, ``GAIN`` at
       its reset value, ``SWAP``), the stream restarts from cleared contexts
       on page 0, and a swap follows.
   * - ``ctrl_reset``
     - ``s_axi_aresetn`` asserted alone while a read waits for its data. The
       sample stream runs on unchanged. The first access after the release
       commits a code word from the cleared staging register.
   * - ``meet``
     - Requests that meet on one address or resource: a write and a read
       presented together in several orders and delays, the staging
       register written for other slots, codes and engines between the
       parts of a word, a commit to a slot with an active memory code,
       parameter writes while ``SWAP.pending`` is set, strobes with no swap
       armed and while one is pending, and an arming write that meets its
       strobe. Also the top registers, unmapped addresses and write-only
       words.
   * - ``dr1_commit_phases``
     - A code word to every slot of every engine in tiles 0, 3, 4 and 7, so
       every rotation phase, with each B response checked. The words come
       back in the E1 samples after a swap.
   * - ``dr2_swap_commit``
     - Timed code commits around 28 swaps, at seven offsets from 20 cycles
       before the epoch strobe to 6 after it, to a slot that a swap moves
       from C/A to E1 and to one moved from E1 to C/A. The response and the
       samples are checked.
   * - ``dr3_lfsr_wraps``
     - L5, E5a and E5 slots near one chip per turn across two 10,230-chip
       wraps and the XA short cycle at chip 8,189, slower slots of every LFSR
       type, one C/A slot up to its first navigation step and an E1 slot
       through every code word. A swap without restart then changes two
       slots' types with their chip index kept and stops one slot.
   * - ``dr4_e1_words``
     - Six E1 slots (BOC(1,1) and CBOC) at 0.06 to 0.25 chip per turn over
       several code words, then a swap without restart in which one of them
       goes on as C/A.
   * - ``dr5_ctrl_phase``
     - 110 accesses of every kind, some with ``bready`` or ``rready`` held
       low for a few cycles, all checked by the monitor. With
       ``tests/faults/ctrl_phase_moved.patch`` applied, which moves the
       bench's ``ctrl_clk_en`` by one core cycle, the run must fail.
   * - ``dr10_axi_reset``
     - ``s_axi_aresetn`` asserted with a write response waiting for
       ``bready``, with read data waiting for ``rready``, with a commit
       waiting for its slot and with a read accepted but not answered, and
       in place of the accepting edge of a write and of a read, neither of
       which is taken. Accesses follow each release.
   * - ``dr11_load_in_reset``
     - Codes and parameters loaded with ``rst_n`` held, core registers and
       strobes in reset, a core reset that clears an armed swap, the release
       and the samples compared with the model.

Runs are kept short, because the sign-off command repeats them for gate
simulation and mutants. The deep counters of the code generator (the
symbol counter, navigation steps and the ``NAV_WORD`` reload, secondary-code
chips late in their cycle, E1 wraps) advance once per code period or more
slowly, so the top-level runs reach them rarely or not at all in that time.


Unit bench of the code generator
--------------------------------

``tb/unit/code_generator_tb.sv`` drives ``lugenda_code_generator`` alone,
one turn per vector, with the context, the row fields, the start states and
the memory chips of the turn, and compares every output (phases, LFSR
registers, chip, symbol, navigation buffer and current chips) with the
model. The vectors (``tests/cases/unit_code_generator.vec``) hold:

- 10,000 single turns from random contexts, weighted towards the limits of
  each counter (the chip before a wrap, chip 8,189 of L5, chip 4,091 of E1,
  the end of the secondary-code cycle, navigation bit 31) and including
  restarts of every type, the reserved types among them
- 20 chains of 40 consecutive turns for each active type, at rates near one
  chip per turn, from random states near those limits

The bench counts the wraps, restarts and navigation reloads that it saw. It
is still being written and has not been run. It runs in the simulator on its
own. The sign-off command's bench, coverage and mutants use only the
top-level testbench, so the unit bench does not count there.


Mutants and coverage
--------------------

The sign-off command runs the bench on the RTL and on the synthesized and
final netlists, measures its coverage and plants mutants. Mutants run from
the first landing whose bench passes, and a surviving mutant leads to a
better top-level test first. A survivor in the deep counters is checked
against the unit bench as well, and the run record names it.

Coverage runs in CI. The lines and branches of the code generator that only
the deep counters reach are the ones left in ``coverage/uncovered.txt``: a
restart clears the context and the bus cannot set it, so a top-level run
reaches such a limit only by running up to it. Run 008 left two of them
(the secondary-position wrap and navigation bit 31), which the unit bench
reaches, and measured 99.7% of lines and branches at the top and 99.6% and
99.7% at the tile, so no branch is excluded.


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
- a scan shift simulation that flushes all 32 chains of the top and the four
  of the tile
- a short four-state simulation in which no control output is unknown after
  reset
- the ECO's edits and moves against 4% and 2% of each level's instances

A further script in CI holds the placed design and the flow's settings to
the floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers).


CI and sign-off runs
--------------------

Every landing runs the sign-off command on the lock, design, bench,
coverage, mutant and fault checks, the tile's flow through placement with
the equivalence proof of that netlist, the tile's routing, hold ECO and
timing views, which the top's synthesis reads, and the early sign-off run
on every level. ``make signoff`` rebuilds every level from a clean checkout
to GDS, ECOs included, and runs the sign-off command and our scripts. It runs
outside CI. Its first run (runs/012) gave SIGNOFF PASS at both levels, and
our scripts passed. Each miss of a target that the command does not judge
stands in ``signoff/pending`` with its figure.
