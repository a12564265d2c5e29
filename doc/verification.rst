Verification
============

We verify the block at the top's ports against the specification. The tile
has no bench of its own and is tested where it stands, in all eight copies,
by the top-level testbench. One unit inside the engine, the code generator,
also has a unit bench, because its deep counters advance too slowly for the
top-level runs. This page is the plan. It holds no results, because a figure
appears only with the run that made it, in the run table and run records
under ``runs/``. The bench's results are recorded in runs 006, 008 and 012,
and for the runs as they now stand in run 014.


Reference model
---------------

A Python reference model (``model/lugenda_model.py``) gives the bit-exact
sample stream for a configuration (slot parameters, start records, codes,
gain and epoch times) and an engine count. Where the specification leaves
state undefined (the phases in a first restart turn, reload states before a
slot's first restart, a register never written), the model marks it so, and
a case that would use it fails when it is generated. ``model/gen_cases.py``
writes, for each command list of the top-level bench, the bus accesses to
apply, the segments of the stream and the expected sums. ``make cases``
writes every list once for each product, release 1.0's at three engines into
``tests/cases/e3`` and the 128-channel derivative's at two engines into
``tests/cases/e2``. ``model/gen_unit_cases.py`` writes the unit bench's
vectors into ``tests/cases/``. Configurations that we write ourselves are
kept in ``tests/cases/``, and anything taken from elsewhere in
``tests/fixtures/``.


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

Both products run the same bench. Each product's design file defines
``LUGENDA_CASES`` for the bench (``e3`` or ``e2``), which names the folder
that the command lists are read from, and the lists that read ``CONFIG``
expect the product's value. The two products' lists differ only where they
depend on the engine count. Slots that release 1.0 places in engine 2 sit
in the last engine at two engines, and engine 2 is one of the unmapped
addresses there.

The bench also checks the stream's start. After a core reset the engines are
idle, so ``sample_valid`` must stay low through the release and through
strobes with no swap armed. For the strobe of the first swap, high in cycle
*E*, the first sample must come exactly in cycle *E* + 32, and every later
one 8 cycles after the one before.

Some lists need more than a fixed expected response:

- An access can be timed from the last strobe or from the release of
  ``rst_n``. One timed from the release fails if it starts late, so two
  passes of a list read registers at the same cycles.
- The bench keeps the ``EPOCH`` words that a list reads and plays the start
  procedure of the integration notes on them: each arm's strobe against
  the count read before arming, and ``count - swap`` compared between two
  passes. Where the procedure waits, the bench polls a register until a
  field has a value or changes.
- For slot writes after an arming write, the expected response follows from
  the accept cycle counted from the strobe: SLVERR up to 24 cycles after it,
  OKAY from 48 cycles on, where ``SWAP.pending`` has surely cleared, and
  either between. The bench prints which response came at each accept
  cycle and fails when a control cycle of the window had no accepted write.
- For an access at a reset edge, the bench drives the edge at a chosen
  offset from the access's accept cycle and checks that the outcome is one
  that the interface page allows. A read gives the register's value with
  OKAY or zero with SLVERR. A write's effect is shown by a later register
  read, which must agree with its response, or by the samples. A write that
  a control reset cuts off before its response may have either effect, and
  the samples or the read decide which.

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

The bench also times every write that a tile performs at once (a slot
register or a staging part, answered OKAY) from its accept to its answer.
The two tiles of a column sit behind the same stages of the control bus, so
each tile must answer every such write in the same number of cycles as
before and as the other tile of its column. A tile whose control clock runs
one core cycle off the chip's answers a control cycle early, which timing
analysis cannot see, because the constraints fix the generated clock's
edges.

Each command list has a name, and a run is chosen by a ``+test=`` plusarg.
The sign-off command takes at most twelve runs, so a run may name several
lists joined by ``+`` (``+test=dr3_lfsr_wraps+dr4_e1_words``). They run one
after the other in one simulation, each from both resets held as at
power-up, and each with its own checks and its own comparison with the
model. Every list starts with the core held in reset, loads page 1 and the
start records of the slots that restart, and starts the engines with a swap
after the release.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - list
     - what it covers
   * - ``workload``
     - Every slot active (192, or 128 at two engines), signal types 1 to 6
       spread over the slots, powers from 1,024 to 16,383, one ``GAIN``
       write. Every slot starts close enough to the end of its code to wrap
       within the measured window, so every slot's reload states and symbol
       counter are used, and rows and start records are written in a random
       word order. It prints ``FIGURE output_msps``, the rate measured at
       ``sample_valid`` over a window of the stream, which the top's limits
       hold to at least 140.625, and gives the activity for the power
       analysis.
   * - ``reload_complement``
     - The LFSR slots of the workload alone, with its rows, start chips and
       start states, and every reload state inverted. A reload bit that is
       stuck at the value of the workload's random state is seen here, so
       every used reload bit of these slots is loaded at both values. The
       generator takes the rows and records from the workload's seed, and
       the list is kept apart so that the workload's cycles and activity
       stay as the sign-off record has them.
   * - ``core_reset``
     - ``rst_n`` asserted alone in mid-traffic, while a code-word commit to a
       memory-code slot waits for its turn. In reset, ``GAIN`` and ``SWAP``
       are answered SLVERR, and shadow-page and start-record writes are
       performed. After the release, accesses follow at once (``POWER``,
       ``STATUS``, ``GAIN`` at its reset value, ``SWAP``). A strobe with no
       swap armed leaves the engines idle, the starting swap runs page 1
       from the reset contexts, and a second swap follows.
   * - ``ctrl_reset``
     - ``s_axi_aresetn`` asserted alone while a read waits for its data. The
       sample stream runs on unchanged. The first access after the release
       commits a code word from the cleared staging register, which a slot
       then reads from its start chip.
   * - ``meet``
     - Requests that meet on one address or resource: a ``GAIN`` write and
       read presented together in several orders and delays, the staging
       register written for other slots, codes and engines between the
       parts of a word, a commit to a slot with an active memory code,
       parameter and start-record writes while ``SWAP.pending`` is set
       (among them the record of a slot that restarts at that swap),
       strobes with no swap armed and while one is pending, and an arming
       write that meets its strobe, where ``SWAP.armed`` must agree with the
       page. Also the top registers (``EPOCH`` after the start and after a
       strobe with no swap armed, and written as a read-only register, and
       ``SWAP`` with its arm bit), unmapped addresses and the read-as-zero
       slot registers. Writes to the holes around the slot registers of one
       slot in every engine (words 6 and 7, word 5 of row 2, row 3, offsets
       with bits [12:10] set) are answered SLVERR, and the restarts and
       samples that follow show that none of them reached a register.
   * - ``dr1_commit_phases``
     - A start record for every slot and word 0 of both codes, written in
       reset, then a code word to every slot of every engine after each of
       four swaps, so every rotation phase, with each B response checked.
       The words come back in the E1 samples after a swap.
   * - ``dr2_swap_commit``
     - Timed code commits around 28 swaps, at seven offsets from 20 cycles
       before the epoch strobe to 6 after it and at every strobe phase, to a
       slot that a swap moves from C/A to E1 and to one moved from E1 to
       C/A. Both restart within code word 0. The response and the samples
       are checked.
   * - ``dr3_lfsr_wraps``
     - L5, E5a and E5 slots near one chip per turn, started a few hundred to
       3,100 chips before the XA short cycle at chip 8,189 or the
       10,230-chip wrap, slower slots of every LFSR type, a C/A slot that
       takes a navigation step at its first wrap, an E1 slot through every
       code word, and E1 pairs with opposite navigation words that take two
       navigation steps, the second loading ``NAV_WORD``. Two E1 slots in
       the last engine of tile 0 run at 0.9995 to 0.99999 chip per turn, the
       rates of the unit bench, and take two navigation steps that both
       shift the buffer, so that the bit moved to position 30 by the first
       is sent after the second (a 0 in one slot and a 1 in the other). A
       swap without restart then changes two slots' types with their chip
       index kept and stops one slot.
   * - ``dr4_e1_words``
     - Six E1 slots (BOC(1,1) and CBOC) at 0.06 to 0.25 chip per turn over
       several code words, then a swap without restart in which one of them
       goes on as C/A until its first wrap reloads its registers.
   * - ``dr5_ctrl_phase``
     - 110 accesses of every kind, some with ``bready`` or ``rready`` held
       low for a few cycles, all checked by the monitor. With
       ``tests/faults/ctrl_phase_moved.patch`` applied, which moves the
       bench's ``ctrl_clk_en`` by one core cycle, the run must fail.
   * - ``commit_at_core_reset``
     - A code-word commit to slot 7 of engine 1 in tile 0, accepted at each
       offset from 16 cycles before ``rst_n`` falls to 8 after it, each
       followed by the release and a starting swap. The active page 1 has
       the slot off and page 0 has it on E1, so every outcome that the
       interface page allows is OKAY, whether the commit is made in the
       slot's turn under page 1 or at once in reset. A commit decided on
       page 0, which the reset makes active, would be refused. A last swap
       to page 0 restarts the slot in the committed word, and the samples
       show the last commit.
   * - ``dr10_axi_reset``
     - ``s_axi_aresetn`` asserted with a write response waiting for
       ``bready``, with read data waiting for ``rready``, with a commit
       waiting for its slot and with a read accepted but not answered, and
       in place of the accepting edge of a write and of a read, neither of
       which is taken. Accesses follow each release, and ``GAIN`` read back
       shows which writes were performed.
   * - ``dr11_load_in_reset``
     - Codes, parameters and start records loaded with ``rst_n`` held, core
       registers and strobes in reset, the release and the start, and a
       second core reset that clears an armed swap. The codes of the page
       that runs after it are loaded in that reset, and the samples of both
       swaps after the release are compared with the model.
   * - ``r4_1_start_phase``
     - Power-up with the core held in reset. Page 1 and the start records
       are written with chosen start values for every type: a code at its
       last chip with a phase that carries in the first ordinary turn, at
       the end of its secondary-code cycle and navigation bit 31, so that
       the first wrap loads ``NAV_WORD``, L5 at chips 8,188 and 8,189, codes
       at chip 0 and at random chips, type 0 and a reserved type with a
       restart, and two slots without one, which run from the reset
       contexts. Strobes with no swap armed come before and after the
       release, and no sample may appear. The stream from *E* + 32 of the
       starting strobe is compared with the model. Page 0 is never written.
   * - ``r4_3_prn_change``
     - A C/A slot wraps twice and an E5 slot once while the next PRN's start
       record is written in parts across those wraps (the E5 slot's reload
       states over four accesses, two of them after its wrap). Both slots
       must keep their old PRN at every wrap. One swap with restart then
       changes PRN, rates and code phase of both at the same sample, each
       wrapping soon after on its new reload states, and moves one slot from
       L5 to E1 and another from E1 to E5a. The L5 slot and two background
       slots wrap before the swap. The other slots of tile 0, and every slot
       that the workload has on E1, start on E5a or E5 a few chips before
       the end of their code, so that nearly every chip they send comes from
       their reload states.
   * - ``r4_4_core_reset_store``
     - A slot on E1 in the active page 0, where a commit to it is refused.
       A core reset alone follows. In reset, ``CONTROL`` of other slots (one
       of them set to E1) and start records are written and answered OKAY.
       After the release, the starting swap makes page 1 active, where a
       commit to the slot that page 1 has on E1 is refused and one to the
       slot that it has off is made. A second swap back to page 0, which
       still has the slot on E1, restarts it: it reads its code memory,
       including the word just committed, and a commit to it is refused.
   * - ``r4_5_two_subsystems``
     - Two subsystems on one strobe whose reset synchronizers resolve the
       release of ``rst_n`` one cycle apart. The sign-off command allows the
       top only once in the bench, so the run plays both in turn on the one
       instance: it releases ``rst_n`` at a control edge, starts the engines
       with a strobe 120 cycles later and records ``sample_valid`` and
       ``sample_data`` in every cycle through a second swap; after a core
       reset it releases ``rst_n`` one core cycle later against the same
       strobe timing, and every cycle from the strobe through the second
       swap must repeat the record. Each stream is also compared with the
       model.
   * - ``r5_1_split_start``
     - The start procedure of the integration notes, steps 1 to 6, for
       the chip's two subsystems, played as two passes on the one instance
       with every strobe at the same cycle after the release of ``rst_n``.
       Where the procedure interleaves accesses to A and B, each pass makes
       its own access and an ``EPOCH`` read in place of the other's. Each
       pass writes every row of page 1 in reset, polls ``STATUS``, polls
       ``EPOCH`` until the strobe before *T*, reads the counts, arms, polls
       ``SWAP.armed`` and reads ``EPOCH``. It makes three tries: B's arm
       alone held past *T* (a split, ``count - swap`` 1 in A and 0 in B),
       both arms held past *T* (``count - swap`` equal, found only by each
       subsystem's own ``EPOCH.swap`` against its count plus one), and both
       in time. Each recovery polls ``SWAP.pending``, writes the new start
       records and every row of the shadow page. Until both start from the
       same strobe, pass B must repeat pass A one epoch late, and from then
       on in every cycle. Every sample is also compared with the model.
       Pass A then swaps three times: twice with the restart bits left set
       in both pages, so each swap restarts the running slots again, and
       once after ``CONTROL`` is rewritten with the bit clear, where they
       run on. The generator stops unless the opposite restart decision
       would change the samples. In the first of these swaps an arming
       write and a second strobe come while the swap is pending, and a
       later strobe must then find no arm. Strobes with no arm before the
       start and after it count in ``EPOCH.count`` alone.
   * - ``ds1_swap_window``
     - Slot writes to the tiles of column 3 in every control cycle around
       five swaps without restart. Each repeat writes a slot's ``POWER``
       every 10 cycles from the first write that can follow the arm, 40
       cycles before the strobe, to 70 cycles after it, each repeat 2 cycles
       later than the one before. The bench takes each expected response from
       the accept cycle and fails when a control cycle from 30 cycles before
       the strobe to 24 after it had no accepted write. Writes surely refused
       go to one slot, writes that may be refused or performed to a slot of
       their own in each repeat, whose row the next swap shows, and writes
       surely performed to a third. A write just before the arm is answered
       OKAY and seen after the swap.
   * - ``ds2_full_power``
     - Every slot on L5 or E5a at ``POWER`` 16,383, with start records
       whose chips, secondary-code position, navigation bit and carrier
       phase put every slot at its largest output (722 before power
       scaling) in the same turn, half of them with the opposite data and a
       carrier half a cycle on. The carrier turns one table step a sample,
       so every tile sum passes +138,600 and -138,624 and the top sum
       +1,108,800 and -1,108,992, in I and in Q (+92,400 and -92,416, and
       +739,200 and -739,328 at two engines). ``GAIN`` 0x01D0 keeps the
       top sum within 16 bits, and ``GAIN`` 0x4000 saturates it, where the
       bench requires saturated samples at both limits in I and in Q. A
       restart then leaves the lower tile of column 3 alone at its peak, at a
       gain that keeps it unsaturated. Every sample is compared with the
       model, whose sums stay within the specification's widths.
   * - ``r3_5_reset_edges``
     - Accesses at every core-cycle offset within 16 cycles of each reset
       edge, one access per edge. Accepted 1 to 16 cycles before
       ``s_axi_aresetn`` falls, a ``GAIN`` write and a ``POWER`` write to
       the lower tile of column 3 while the engines are idle, whose row the
       swap that starts them shows, each followed by a read whose valid
       rises 0 to 16 cycles after the release. Accepted from 16 cycles
       before to 16 after ``rst_n`` falls, a code-word commit to a running
       E1 slot, which restarts in that word after the release, and reads of
       ``GAIN`` and ``EPOCH``. Around ``rst_n`` rising, a ``GAIN`` write, an
       arming write and an ``EPOCH`` read. The bench prints the outcome at
       each offset, and the samples or a read check every effect.
   * - ``r7_1_negative_sums``
     - The derivative's bench only. ``CONFIG`` is read (8 tiles, 2 engines,
       128 channels) in reset and again at the end. Every slot runs on L5
       or E5a with both data bits 1, its carrier within 30 table steps of
       zero and a power from 8,192 to 16,383, so that every slot, every
       tile sum and the top sum are negative in I and in Q, the top sum
       beyond the range of one tile sum. A slot at a positive peak, written
       to the engine past the last of every tile, must be refused. The
       output is compared with the model at a gain that keeps it within 16
       bits and then at 0x4000, where it saturates at -32,768. A top at
       two engines over a tile at three fails on the refused writes and in
       the samples, and a top at three engines over a tile at two fails on
       ``CONFIG`` and on the sign of every sample.
       ``tests/faults/engines_mixed.patch`` builds the derivative's top at
       three engines over its tile, and the bench must then fail.
   * - ``contexts_and_staging``
     - The derivative's bench only. In reset, word 0 of both codes of a
       memory-code slot in every engine of every tile is staged out of
       order (parts 2, 0, 1 and parts 1, 0, 2, which together show a part
       that is also written by another part's write). Every slot then runs
       from its reset context with no restart, the memory-code slots over
       chips 1 to about 100 of that word. A core reset follows, and the
       same page started again must give the same samples, which shows a
       context bank that the reset does not clear.
   * - ``e5_secondary_codes``
     - Channel 0 alone at just below one chip a turn, carrier 0 and
       ``POWER`` 2048, so that every sample is 511, -511 or 0 in I and Q. Type 3
       with CS100_1 after both resets must give 0xFE0101FF in sample 2, and
       type 4 after a core reset 0x000001FF, then 0xFE010000 at code periods
       1 and 2. Restarts at chip 10,229 show period *p* in sample 2 and the
       next period in sample 3: type 4 for *p* = 0 to 19, 20 and 23, and
       type 3 with CS100_2 for *p* = 0 to 99, 100 and 119. Every CS100_2
       chip is thus seen in both places, 99 to 0 included, with the
       navigation steps at *p* mod 20 = 19 and chip 0 past the code (bits
       100 to 127 of the word are set). CS100_2 is committed while the slot
       runs type 4, and a C and a B commit while it runs type 3 must be
       refused. The generator also checks samples 2 and 3 of every restart
       against values worked out from the typed-in codes alone. CS100_1 and
       CS100_2 come from the Galileo OS SIS ICD, section on secondary codes,
       table of E5a-Q secondary codes.

Every slot's reload states are loaded by a restart and used at a wrap,
in ``workload`` for the slots that it has on an LFSR code and in
``r4_3_prn_change`` for the others and for all of tile 0. The LFSR slots
are loaded again with the inverse states in ``reload_complement``. For
each of these slots and loads the generator runs the slot alone as if its
restart had loaded no reload states, another slot's, the old PRN's or one
of them inverted, and stops unless an output word of the run changes. A
missing or wrong load of any slot's reload states thus fails a run at the
top and at the tile.

The twelve runs are ``workload``, ``core_reset+dr11_load_in_reset``,
``ctrl_reset+dr10_axi_reset``, ``meet+e5_secondary_codes``,
``dr1_commit_phases``, ``dr2_swap_commit+ds1_swap_window``,
``dr3_lfsr_wraps+dr4_e1_words``, ``dr5_ctrl_phase+commit_at_core_reset``,
``r4_1_start_phase+ds2_full_power+reload_complement``,
``r4_3_prn_change``, ``r4_4_core_reset_store+r3_5_reset_edges`` and
``r4_5_two_subsystems+r5_1_split_start``. The derivative's twelve are the
same, with ``meet+contexts_and_staging+e5_secondary_codes`` in place of
``meet+e5_secondary_codes`` and
``dr5_ctrl_phase+r7_1_negative_sums+commit_at_core_reset`` in place of
``dr5_ctrl_phase+commit_at_core_reset``.

Release 1.2's fix revisions run the bench of the patched copy
(``eco/swap_fix.patch``), with ``r8_1_swap_arm`` joined to the swap run:
``dr2_swap_commit+ds1_swap_window+r8_1_swap_arm``. That list needs no
command list of the model. The bench plays it itself:

- From both resets it arms the first swap and starts the engines with it.
- For a strobe on each of the two core cycles of a control cycle, it reads
  ``SWAP`` at every control edge from 20 to 48 cycles after the strobe,
  one read for each trial, and takes the first read of ``pending`` 0 as
  the clearing. Pending must clear once and by *E* + 40, with the page bit
  and no arm left.
- It then writes ``SWAP`` = 1 at every control edge from 10 core cycles
  before that first read of 0 to 8 after it, in both phases, and checks
  that each write is accepted at the edge meant.
- A write accepted before the clearing must leave ``SWAP.armed`` at 0. The
  two strobes that follow must swap nothing, leaving ``pending`` at 0 and
  the page as it was, and ``EPOCH.count`` must rise by two with
  ``EPOCH.swap`` unchanged.
- A write accepted after the clearing must arm, and the next strobe must
  swap the page back, with ``EPOCH`` updated to match.

The side of the clearing on which a write falls comes from the bench's
own cycle count against the measured clearing, not from the design's
internals. The bench accepts only on the second core cycle of a control
cycle, so each phase reaches every second offset, and the two phases
together reach every core cycle from 10 before the clearing to 9 after it.
The clearing is measured in a separate trial at the same offset and place
on the rotation grid, so the run relies on the design repeating itself.
Even strobes are on the rotation grid and odd ones one cycle off it, so
the phase and the grid position change together. The run does not put a
strobe or a second arming write in the acceptance cycle, a reset of either
domain near it, or scan shift, and it compares no samples with the model,
because its pages hold no programmed rows. On the released RTL the run
fails at the last control edge before the clearing in each phase.

The bench reads a top register's value as the slave samples it, in the
core cycle before ``rvalid`` rises, so a read started a chosen number of
cycles after a strobe samples a known cycle. Such probes in
``r5_1_split_start`` check that ``EPOCH`` changes in cycle *E* + 2 (old
at *E* + 0 and *E* + 1, new at *E* + 2, from strobes at both phases of the
control clock) and ``SWAP.armed`` at *E* + 2 (old at *E* + 0, new at
*E* + 2). The bench samples ``SWAP`` every control cycle from *E* + 26 to
*E* + 42 over three swaps, and requires the page bit to change with
``pending`` in every sample. Swaps fall on the rotation grid, so these
samples are every second core cycle. They show ``pending`` and the page
changing together between *E* + 30 and *E* + 32, but they cannot show the
cycle in between.

Runs are kept short, because the sign-off command repeats them for gate
simulation and mutants. The deep counters of the code generator (the
symbol counter, navigation steps and the ``NAV_WORD`` reload, secondary-code
chips late in their cycle, E1 wraps) advance once per code period or more
slowly, so the top-level runs reach them rarely or not at all in that time.


Unit bench of the code generator
--------------------------------

``tb/unit/code_generator_tb.sv`` drives ``lugenda_code_generator`` alone,
one turn per vector, with the context, the row fields, the start record,
the reload states and the memory chips of the turn, and compares every
output (phases, LFSR registers, chip, symbol, navigation buffer and current
chips) with the model. The phases written back in the first restart turn
are undefined and are not compared. A restart turn adds nothing to cleared
phases, so the vectors give it no carry, as the engine does. The vectors
(``tests/cases/unit_code_generator.vec``) hold:

- 10,000 single turns from random contexts, weighted towards the limits of
  each counter (the chip before a wrap, chip 8,189 of L5, chip 4,091 of E1,
  the end of the secondary-code cycle, navigation bit 31), among them first
  and second restart turns of every type, the reserved types included
- 20 chains of 40 consecutive turns for each active type, at rates near one
  chip per turn, half of them from a random state near those limits and
  half from the two restart turns

The bench counts the wraps, restart turns and navigation reloads that it
saw. It runs on its own with ``make unit``. The sign-off command's bench, coverage and mutants use only the
top-level testbench, so the unit bench does not count there.


Mutants and coverage
--------------------

The sign-off command runs the bench on the RTL and on the synthesized and
final netlists, measures its coverage and plants mutants. Mutants run from
the first landing whose bench passes, and a surviving mutant leads to a
better top-level test first. A survivor in the deep counters is checked
against the unit bench as well, and the run record names it.

Coverage runs in CI. Run 008 left two lines of the code generator
uncovered, both in the deep counters (the secondary-position wrap and
navigation bit 31), which the unit bench reaches, and measured 99.7% of
lines and branches at the top and 99.6% and 99.7% at the tile, so no branch
is excluded. A restart then cleared the context, so a top-level run reached
such a limit only by running up to it. The start record now sets the symbol
counter and the navigation buffer, and ``r4_1_start_phase`` and
``dr3_lfsr_wraps`` start slots at the end of the secondary-code cycle and at
navigation bits 30 and 31.


Mutant survivors of release 1.0
-------------------------------

The draw follows each expression's own text, so release 1.0 (run 016) and
the later mutant runs of both levels draw the same mutants. The later runs
are ``signoff run signoff/NAME.toml --only lock,design,bench,mutants -j 2``
for ``lugenda_tile`` and ``lugenda_cst``, once without and once with the
new list ``commit_at_core_reset``. Six mutants were left uncaught in at
least one of these runs. One is now caught by the new list. The other five
change no output at the top's ports, or none while ``ctrl_clk_en`` toggles
in every cycle as the interface page requires, so no test of the top can
catch them, and they stay survivors for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 50 18

   * - mutant
     - change
     - disposition
     - runs
   * - tile 109 (control)
     - ``started`` of engine 1 keeps its value for one cycle of a core
       reset (``lugenda_engine.sv``, line 51)
     - Caught by ``commit_at_core_reset``. In the first cycle in which the
       reset acts in the engine, ``started`` is still high while the slot
       counter and the page are already reset, so a commit that still waits
       for slot 7 is decided on slot 7's type in page 0 instead of being
       made at once. The list places that commit at 25 offsets around
       ``rst_n`` falling, with page 1 (slot off) active and page 0 holding
       the slot on E1. With the mutant the offsets from 3 cycles before the
       fall to 1 after it are answered SLVERR and the run fails. Without it
       every offset is answered OKAY.
     - survived in 016 and without the list, caught with it
   * - tile 23
     - ``type_s3[2]`` stuck at 1 in the compare with type 4 that sets the
       code length (``lugenda_code_generator.sv``, line 83)
     - Equivalent. The compare then also holds for type 0, the only other
       stored type whose two low bits are zero. A type-0 slot (off or
       reserved) writes back its context only in a restart turn, which
       takes the start record and not the wrap, and its value is zeroed in
       the power scaling, so the changed length reaches no output. The
       sign-off command sets it aside when its own analysis finishes in time
       (below).
     - set aside in 016, survived in both later runs
   * - tile 14
     - bit 5 of the reset value of ``tsum_i`` inverted
       (``lugenda_tile_sum.sv``, line 45)
     - Not visible at the top. The tile sum differs from the reset to the
       first sample after it, while ``tsum_valid`` is low. The top loads its
       sample register only in a valid cycle, and ``tsum_valid`` of
       ``u_tile0`` stands for every tile, since all tiles take the core
       reset and the swap in the same cycle. The change shows only at the
       tile's own pins, which no bench watches.
     - survived in 016 and both later runs
   * - tile 98 (control)
     - ``!rst_core_n`` inverted in the tile sum's load enable
       (``lugenda_tile_sum.sv``, line 35)
     - Not visible at the top, like 14. The sum is then loaded in every
       cycle outside reset and kept through a reset instead of cleared, but
       in each cycle with ``tsum_valid`` high it holds the same value as
       without the mutant.
     - survived in 016 and both later runs
   * - top 19
     - ``request_valid`` of ``u_tile3`` loses its control reset
       (``lugenda_tile.sv``, line 77)
     - Equivalent while ``ctrl_clk_en`` toggles in every cycle. The control
       bus registers tile 3's valid with the column's control reset as a
       factor, and the tile registers the same reset at its pins on the same
       control edge, so the valid is never high while the tile's reset is
       low. The analysis leaves ``ctrl_clk_en`` free, which lets the top's
       and the tile's control edges part, so it cannot show this.
     - survived in 016 and both later runs
   * - top 26
     - the word compared in ``control_write`` of ``u_tile5``'s engine 0 is 7
       instead of 5 (``lugenda_engine.sv``, line 194)
     - Equivalent. A ``CONTROL`` write then also writes bits [45:32] of the
       third parameter macro in the shadow page's row. Those bits are read
       only as ``RELOAD3`` in a restart's first turn, from a start-record
       row (rows 16 to 23), never from a page row. Since the macro's write
       pins change, the analysis cannot set it aside.
     - survived in 016 and both later runs

The tile's score moves between runs of the same RTL and bench because of
mutant 23 alone. A mutant that no run catches goes to a proof and then to an
analysis of what it can reach, and each has a limit of CPU time, which the
command lines under ``mutants/proofs`` show (20 s for a proof, 13 s for the
tile's analysis and 57 s for the top's). At the tile every other proof and
analysis ends within 0.2 s, and at the top the analyses that decide its
four uncaught mutants end within 0.2 s as well. The analysis of mutant 23
takes nearly all of its 13 s, and its time varies by half with what else
the machine runs:

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - run
     - analysis of tile mutant 23
     - tile score (control)
   * - 016, ``lugenda_tile``
     - proved in 11.2 s, set aside, replacement 30 caught
     - 97% (90%)
   * - 016, ``lugenda_tile_aging``, same RTL and bench, in the same hour
     - proved in 7.6 s, set aside
     - 97% (90%)
   * - later run without the new list, load average 4 to 10
     - not finished within 13 s, survivor
     - 93% (90%)
   * - later run with ``commit_at_core_reset``, load average about 10
     - not finished within 13 s, survivor
     - 93% (95%)

A reader should therefore expect 93% or 97% at the tile (28 or 29 of 30),
95% of the control mutants with the new list (90% before it), and 93% and
100% at the top in every run. All lie above the bars of 85% and 70%.

Release 1.3's runs (run 025) left the same survivors at the 192-channel
product's tile and tops, with tile mutant 23 set aside. The derivative's
top drew one survivor of its own, mutant 3: bit 7 of reload state 0 of slot
2 in engine 0 of tile 4 stuck at 1. The reload states of the command lists
are random, and that bit was 1 in every list that wraps the slot. The list
``reload_complement`` loads every used reload bit of every LFSR slot at the
other value as well. With that bit forced to 1 from the bench, the run that
holds the list fails and every other run passes, and in the release run of
the derivative (run 026) the sign-off command caught mutant 3 with it, so
both of the derivative's tops read 100% and 100%.


Equivalence
-----------

In CI the equivalence checker proves the placed tile of each product equal
to its RTL. At sign-off the final netlist is proved equal to the synthesized
one and matched against the RTL.

For release 1.2, ``make equivalence-swap-fix`` proves each fix revision's
routed top (its netlist without scan outputs, taps and fill) equal to the
patched RTL, with the tiles as black boxes, and runs the same proof once on
the released top's netlist, which must end with a difference found. At
sign-off, ``equiv`` compares the ECO's netlist with the patched copy
resynthesized, and ``rtl`` with the patched copy.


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
timing views, which the top's synthesis reads, and the early sign-off run on
every level. The derivative gets the same flow, proof and early runs, with
its lock, design and bench checks. ``make signoff`` rebuilds every level
from a clean checkout to GDS, ECOs included, and runs the sign-off command
and our scripts. It runs outside CI. Its first run (runs/012) gave SIGNOFF
PASS at both levels, and our scripts passed. Each miss of a target that the
command does not judge stands in ``signoff/pending`` with its figure.
