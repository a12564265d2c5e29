Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone. The review worked concrete cases through it (area and pins
against the floorplan, budgets across boundaries and corners, the clock and
power plans, the design's own hazards) and kept only the faults it could show
with a failing case. Each finding below is fixed in the plan as it now
stands. Rows DR-S1 to DR-S4 are faults that were suspected but not shown, and
the plan handles them as well.

The failing cases keep the figures of the plan as it was reviewed, at two
engines per tile. The first synthesis then set three engines, and the plan
derives its sizes and budgets again for them (Floorplan, Hold and ECO
readiness). Every fix still holds at three engines, where the failing
cases of DR-6 and DR-7 would fail by more than the figures below show. The
revision of the plan for three engines (outline, die, 32 scan ports, the
control bus and resets registered at the tile pins) was reviewed in the same
way, from the requirements and the revised pages alone, and its findings are
rows R3-1 to R3-5. A second review of the whole plan, again from the
requirements and the plan alone, gave rows R4-1 to R4-5. R4-1, R4-3 and
R4-5 changed the start, restart and swap rules (interface page), and the
design after them. A review of the start-record revision gave rows R5-1 to
R5-3. R5-1 added ``SWAP.armed``, the ``EPOCH`` register and a start
procedure in the integration notes, and those pages were reviewed once more
from the requirements, the plan, the interface page and the integration
notes alone, which gave rows R6-1 to R6-9. No R6 finding changed the RTL.

The 128-channel derivative (``ENGINES`` = 2, closed from the start at 10 ps
of hold uncertainty and a 100 ps transition limit) was reviewed from the
requirements, the plan's section on it, the released specification and the
derivative's limits, with facts looked up in the RTL and the flow. Nothing
was run in that review. It gave rows R7-1 to R7-5, and the points that it
suspected but did not show are rows R7-S1 to R7-S5. A row marked open has
its fix in the plan but not yet in the design, or its test not yet run.

The released RTL of release 1.1 was then read for faults in ordinary
operation and at limits, errors and mode changes, at two engines, which
gave row R8-1. A second reading of the fix, its constraints and its ECO
configurations gave rows R8-2 to R8-4, and its one open question is row
R8-S1. Nothing was run in either reading. The fix is delivered as release
1.2, a functional ECO on both products' signed-off tops (plan, the
swap-arm fix).

The secondary codes of the Galileo components were then compared with the
Galileo OS SIS ICD (section on secondary codes), which gave rows R9-1 and
R9-2, and what CI runs for the derivative with the requirements, which gave
row R9-3. The fixes change the tile, so both products are laid out again
from the tile up as release 1.3.

Tests are named by the testbench's command lists. A ``+test=`` run may
play several lists one after another (``+test=core_reset+dr11_load_in_reset``),
each from both resets. The unit bench is
``tb/unit/code_generator_tb.sv``. A row closes with the run that covers it,
recorded under ``runs/``. The bench rows passed in run 006.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 24 22 6

   * - id
     - failing case
     - severity
     - fix in the plan
     - test or run
     - status
   * - DR-1
     - A code-word commit for a slot whose turn falls in a core cycle without
       a control edge raises its done flag for one core cycle, which the
       control-side slave never samples. The write gets no B response and
       the bus, which takes one transaction at a time, hangs until a control
       reset. Four of the eight slots are hit on every commit.
     - high
     - Every event from the core side to the control side is held until the
       control side has taken it.
     - ``test=dr1_commit_phases``: a code word to every slot of every engine
       in tiles 0, 3, 4 and 7, so all eight rotation phases, with each B
       response checked.
     - passed, run 006
   * - DR-2
     - The commit is decided at S0, but the signal type arrives from the
       parameter macro at S1. A slot on C/A in the active page and on E1 in
       the armed page, written in the rotation of the swap, loses its code
       port to the commit when it needs its word, and the write is answered
       OKAY instead of SLVERR.
     - medium
     - A memory-code flag per slot and page, in flops written with the
       signal type, decides the commit at S0.
     - ``test=dr2_swap_commit``: a code word written in the rotation in which
       a swap moves the slot between an LFSR code and E1, both ways, with
       the response and the samples checked.
     - passed, run 006
   * - DR-3
     - With two 138-bit parameter rows per slot and one read per macro and
       cycle, an E5 slot wrapping from chip 10,229 to 0 needs its PRN start
       states and its rates in the same turn, and loses either the reload or
       the phase add.
     - high
     - One row per slot and page holds every field a turn uses. The LFSR
       start states sit in per-slot flops written from the bus.
     - ``test=dr3_lfsr_wraps``: L5, E5a and E5 slots over two code wraps
       and the XA short cycle of L5, compared with the reference model.
       The unit bench of the code generator adds wraps and reloads from
       random states near the wrap, for every LFSR type.
     - passed, run 006
   * - DR-4
     - The S1 context select was 196 bits wide, but the context holds 198
       with the current-chip bits. An E1 slot without a chip carry, which is
       most of its turns, writes back chip bits that were never registered.
     - medium
     - The S1 select is 198 bits wide.
     - ``test=dr4_e1_words``: E1 slots over several code words, compared with
       the reference model.
     - passed, run 006
   * - DR-5
     - The phase of ``ctrl_clk_en`` was not defined. Taken as high while the
       control clock is high, it makes every internal control clock rise one
       core period late, so the AXI4-Lite inputs keep 35 ps instead of
       923 ps. Timing analysis cannot see this, because the SDC fixes the
       generated clock's edges.
     - medium
     - ``ctrl_clk_en`` is high in each core cycle that ends at a
       control-clock rising edge, and every gate sees it delayed by an even
       number of core cycles.
     - ``test=dr5_ctrl_phase``: an assertion that every AXI4-Lite output
       changes only at a control edge of the bench's model of the chip
       clock, shown to fail with the phase moved by one cycle
       (``tests/faults/ctrl_phase_moved.patch``).
     - passed, and the planted fault caught, run 006
   * - DR-6
     - About 2,400 endpoints per tile are hold-repaired (macro inputs and
       scan links), and repair stops just above its target. At a 5 ps target
       about 800 of them fail when the ECO raises hold uncertainty to 10 ps,
       against 580 to 720 edits left in the 4% budget.
     - high
     - Hold is repaired to 16 ps at both levels and in both modes.
     - First full pass hold report, per level and mode, counting endpoints
       under 16 ps and under 10 ps. The ECO run records its edits against
       4% and 2%.
     - passed, run 014: no endpoint under 16 ps at sign-off at either
       level (+17.2 ps tile, +17.6 ps top), and the ECO took 12 edits in
       the tile and 3 at the top, none moved. In run 012 one top scan link
       read +13.8 ps.
   * - DR-7
     - About 900 macro inputs each need 50 ps of hold, about five buffers
       each. With 1,500 scan-link buffers that makes 6,000 cells of
       0.073 um2, 9.7% of the tile's cell area, over the 8% limit.
     - high
     - Every macro is clocked about 50 ps ahead of the registers that feed
       it, set after the tree. Hold repair may use delay cells.
     - Hold-buffer area script at each level, at the first full pass and at
       the ECO.
     - passed at the first full pass, run 012, and after the ECO, run 013
       (5.6% tile, 3.6% top)
   * - DR-8
     - The die height was derived as 440 = 2 x 207 + 2 x 12 + 2, which
       leaves a 2 um spine for about 1,860 um2 of top cells. Read the other
       way, the rows were 26 um apart, over the 12 um channel limit.
     - medium
     - The spine is the one 12 um channel between the rows, so the die is
       two tiles and the spine high, 2 x 252 + 12 = 516 um at three
       engines.
     - Channel-width script on the top floorplan.
     - passed, run 012 (channels 11.66 um, spine 11.88 um)
   * - DR-9
     - Sign-off adds the specification's macro power to what a macro's
       Liberty states. The kit's register-file view alone gives about 4.5 mW
       per instance against 0.6 mW, so the power and IR-drop runs would
       count the macros twice and read about 2.5% drop at the top before any
       standard cell.
     - medium
     - The power runs read run-time copies of the macro views without
       internal power, made by a committed script. Bumps feed the analysis
       over their pad footprints.
     - Sign-off ``power`` and ``ir`` at each level, with the power of each
       macro instance in the run record.
     - passed, run 012 (tile 39.9 mW with 6 x 3.0 mW and 9 x 0.6 mW of
       macros; IR drop 0.69% tile, 1.47% top)
   * - DR-10
     - When ``s_axi_aresetn`` falls while BVALID waits for BREADY, BVALID
       stays high for two or three control cycles through the synchronizer,
       although AXI requires it low during reset, and the ready outputs stay
       high as well.
     - medium
     - The raw reset also forces the slave's ready and valid outputs low,
       with a written timing exception on that path.
     - ``test=dr10_axi_reset``: the reset asserted with a response pending,
       every VALID and READY checked low in the same cycle.
     - passed, run 006
   * - DR-11
     - Software holds ``rst_n`` while it loads the codes. The fourth write
       of the first word waits for the core to leave reset, every other
       access queues behind it, and if the reset is released over the same
       bus the system deadlocks.
     - medium
     - The bus never waits on the core domain. In core reset a code word
       commits at once, parameter writes are performed, and a core-domain
       register access is answered with SLVERR.
     - ``test=dr11_load_in_reset``: codes and parameters loaded with
       ``rst_n`` held, the reset released and the samples compared with the
       reference model.
     - passed, run 006
   * - DR-S1
     - The swap flag at the top could clear before every tile has switched
       pages, so a parameter write could reach a page that one tile still
       reads.
     - suspected
     - The SLVERR window for parameter writes lasts until the swap has taken
       effect in every tile.
     - ``test=ds1_swap_window``: parameter writes to the column-3 tiles,
       which take the swap last, so that across five repeats every control
       cycle from 30 cycles before the strobe to 24 after it holds an
       accepted write. Writes are answered SLVERR up to E + 30 and OKAY
       from E + 32, and all 1,317 samples match the reference model. The
       run fails when the epoch unit's hold is cut to 3 cycles.
     - passed, run 016
   * - DR-S2
     - An 18-bit tile sum overflows at three engines.
     - suspected
     - Sum widths follow ``ENGINES`` (17 + clog2(ENGINES) bits for the tile
       sum), 19 bits for the tile sum and 22 for the top sum at three
       engines.
     - ``test=ds2_full_power``: all 192 slots at power 16,383, each at its
       largest output, with the phases set from the start records so that
       every channel peaks at once, in both signs. Tile sums reach
       +138,600 and -138,624 (beyond 18 bits, within 19) and the top sum
       +1,108,800 and -1,108,992 (within 22). No sum wraps, all 1,350
       samples match the reference model, and the output saturates high
       and low in I and Q. The types with subcarriers (peaks 511 and 487)
       are not driven at full power there.
     - passed, run 016
   * - DR-S3
     - The 16-bit gain multiply or the power scaling may not fit in one
       stage.
     - suspected
     - Multipliers may take two stages.
     - Placement timing of the tile (run 004) and the top (run 005), which
       led to the gain multiply by nibble. The first full pass decides.
     - passed, run 012 (setup +32.4 ps tile, +52.0 ps top at sign-off)
   * - DR-S4
     - The port registers of the west and east groups at the top may see too
       much clock skew.
     - suspected
     - None in the plan. The measurement decides.
     - Sign-off ``clocks`` check on the top at the first full pass.
     - passed, run 012 (``clocks`` at the top, port skew 6.9 ps)
   * - R3-1
     - Revision for three engines. The scan ports were budgeted at 30% of the
       period in the functional mode too. A chain that ends in a column-3
       tile must then reach a west-edge ``scan_out`` about 420 to 505 um away
       in 888 - 266 - 27 = 595 ps, and the wire alone takes 437 to 526 ps at
       the constraints page's rate.
     - medium
     - The scan ports carry no data in the functional mode and get 5% of the
       period there. They keep 30% of the 10 ns period in the shift mode.
     - Top placement timing after the change, and the sign-off command's
       ``sdc`` and ``slack`` checks at the first full pass.
     - passed, run 012 (``sdc`` and ``slack`` at both levels)
   * - R3-2
     - Revision for three engines. With bands of 28 tracks the tile keeps
       1,288 of its 3,937 M6 tracks free for the top (32.7%), 25 short of a
       third.
     - low
     - Bands of 29 tracks, 1,334 tracks (33.8%).
     - Floorplan and scan check (``m6_bands``), run 004 onwards.
     - passed, run 006
   * - R3-3
     - Revision for three engines. The constraints page still had the tile's
       control bus reaching the code macros without a pin register, a 104 um
       tile edge and a 21-bit adder chain.
     - low
     - The page follows the revised plan: pin registers, the 119 um edge and
       the 22-bit chain.
     - Reading of the page.
     - closed
   * - R3-4
     - Revision for three engines. With the resets registered at the tile
       pins, the top's AXI4-Lite slave left reset one control cycle before
       the tiles' bus slaves, so the port accepted a transfer while the
       logic behind it was still in reset.
     - low
     - The slave takes both resets one stage after the column, as the tiles
       do at their pins.
     - ``test=ctrl_reset`` and ``test=core_reset``, with an access in the
       first cycle after each reset ends.
     - passed in the bench check after the change; CI to repeat it
   * - R3-5
     - Revision for three engines. The pin registers widen the time between
       the port's reset edge and the tile's. A write accepted just before the
       control reset reaches the tile after it and is performed with no
       response, and a code word accepted in the last cycle of a core reset
       reaches the tile after its release and is answered SLVERR.
     - low
     - The interface page states both outcomes as free within 16 core cycles
       of a reset edge.
     - ``test=r3_5_reset_edges``: a code commit, ``GAIN`` and ``EPOCH``
       accesses and an arming write at every core-cycle offset from -16 to
       +16 of each ``rst_n`` edge, and ``GAIN`` and tile writes across the
       ``s_axi_aresetn`` edges. Each outcome is one that the page allows,
       with response and effect agreeing (at ``rst_n`` rising, SLVERR with
       no effect up to +6 and OKAY performed from +7). Not shown: the
       effect of writes at ``rst_n`` falling, which the reset erases, a
       commit by its slot's turn at a reset edge, and reads cut off by the
       control reset.
     - passed, run 016
   * - R4-1
     - After power-up the engines ran from the release of ``rst_n`` on page
       0, which the bus never writes in reset, adding undefined rates to the
       contexts until the first swap. A restart only cleared the phases, so
       nothing set a channel's code or carrier phase, and the relative delays
       of the channels stayed unknown.
     - high
     - The engines stay idle after a core reset until the first swap. A
       restart loads chip, LFSR states, code and carrier phase, symbol and
       navigation word from a per-slot start record, over the slot's first
       two turns after the swap.
     - ``test=r4_1_start_phase``: start records with chosen phases for
       every type, strobes without a swap before and after the release, and
       the stream from the starting swap compared with the reference model.
     - passed, run 014
   * - R4-2
     - The top's IR-drop run would leave out the tiles' current, because the
       tile is an abstract whose timing model states no power and the top's
       limits give no per-macro figure for it.
     - medium
     - None needed. The sign-off command counts each instance of a hardened
       block at its own run's power when no figure is given.
     - Sign-off ``power`` and ``ir`` at the top: each of the eight tiles fed
       with its own run's total, 39.87 mW in run 012 and 40.26 mW in run 014
       (322.1 of the top's 324.8 mW).
     - wrong, runs 012 and 014
   * - R4-3
     - The LFSR start states were not paged and were reloaded at every wrap,
       so a change of satellite written before the epoch took effect at the
       next wrap, and one written after it ran with the old rates. The four
       E5 states take two writes, and a wrap between them loaded a mixed set.
     - high
     - The reload states are part of the context, loaded only by a restart
       from the unpaged start record, which is written between swaps and
       refused while one is pending.
     - ``test=r4_3_prn_change``: the next PRN's record written across
       several wraps of the running slot, then a swap with restart that
       changes PRN, rates and phase at one sample.
     - passed, run 014
   * - R4-4
     - The memory-code flags and LFSR start states shape the stream but were
       listed as control-domain registers, so it was unclear whether a core
       reset alone cleared them and whether they could be written in reset.
     - medium
     - Already settled on the interface page: both belong to the parameter
       store, are kept through either reset and can be written while the
       core is in reset. The start states are now the start record.
     - ``test=r4_4_core_reset_store``: a slot on E1 across a core reset
       alone, writes during the reset, and the page that still says E1
       swapped back in with its code read and a commit to it refused.
     - passed, run 014
   * - R4-5
     - The two subsystems of the chip each synchronize ``rst_n`` and started
       their rotation from its release, so they could run one core cycle
       apart, and an epoch could then take effect one rotation apart in the
       two, leaving a lasting phase difference between the RF outputs.
     - high
     - The rotation starts at a fixed delay from the first swap's strobe,
       and strobes come a whole number of rotations apart.
     - ``test=r4_5_two_subsystems``: the same start played twice on one
       instance, the second time with ``rst_n`` released one cycle later
       against the same strobes. Both passes must give the same
       ``sample_valid`` and ``sample_data`` in every cycle through a second
       swap (the sign-off command's bench takes one instance only).
     - passed, run 014
   * - R5-1
     - The chip's two subsystems are armed by two writes. A strobe between
       them starts one subsystem an epoch after the other, from start
       records written for the earlier strobe, and ``SWAP.pending`` reads
       the same while armed and while restarting, so software cannot see it.
       A single subsystem can likewise start one strobe late unreported.
     - high
     - ``SWAP.armed`` and the read-only ``EPOCH`` register (strobe count and
       the count of the strobe that took the last arm, in one word), and a
       start procedure in the integration notes that checks each
       subsystem's arm and restarts both when one was late.
     - ``test=r5_1_split_start``: two passes on one instance, the second
       armed after the strobe. The procedure finds the split through
       ``EPOCH``, restarts both, and the samples after the recovery are
       equal in both passes and to the reference model. It failed on the
       RTL before the change.
     - passed, run 016
   * - R5-2
     - The plan's memory table still called rows 16 to 31 of the parameter
       macros unused, though the start records fill them.
     - low
     - The table gives the start records.
     - Document only.
     - closed
   * - R5-3
     - Plan and integration notes gave M6 bands of 28 tracks (32.7%) though
       the flow reserves 29 (33.8%) since R3-2.
     - low
     - Both quote the tile grid step's report, 85.38 um of 252.72 um
       (33.8%).
     - ``m6_bands`` of the floorplan check, which prints the same figure.
     - closed
   * - R6-1
     - The first procedure compared the two subsystems only with each
       other, so a start that both took one strobe late passed unseen. Two
       arming writes that both landed while a swap was pending did the
       same.
     - high
     - Each subsystem's ``EPOCH.count`` is read just after the strobe before
       the meant one, and its arm is accepted only if ``EPOCH.swap`` is one
       more.
     - ``test=r5_1_split_start``, second try: both arms after the meant
       strobe. The two subsystems agree with each other, and only the
       per-subsystem check finds the late start, which the recovery mends.
     - passed, run 016
   * - R6-2
     - The address map gave the top registers as 0x00000 to 0x00010, so
       ``EPOCH`` at 0x14 read as unmapped.
     - medium
     - The map runs to 0x00014, and the table is in address order.
     - The bench's reads of ``EPOCH`` at 0x14 (``test=r5_1_split_start``).
     - closed
   * - R6-3
     - Nothing bounded the procedure's loops. With strobes closer together
       than the procedure's accesses, every attempt split again.
     - medium
     - Step 3 waits for a strobe and arms at once. The notes derive the
       shortest strobe interval that the procedure needs (640 core cycles).
     - ``test=r5_1_split_start``: every try polls ``EPOCH`` for the strobe
       before the meant one and arms at once.
     - passed, run 016
   * - R6-4
     - The recovery swap made page 0 active, which nothing had written since
       power-up, so its rates and types were undefined.
     - medium
     - The recovery writes the whole row of every slot into the shadow
       page.
     - ``test=r5_1_split_start``: each recovery polls ``SWAP.pending`` and
       writes every row of the shadow page, and the samples after it match
       the reference model.
     - passed, run 016
   * - R6-5
     - A restart bit stays set in its page, so a later swap back to that
       page restarted every such slot from a stale start record.
     - medium
     - Documented on the interface page and in the procedure. Software
       clears the bit in a page before it is swapped in again. The RTL is
       unchanged.
     - ``test=r5_1_split_start``: two swaps back to pages with the bit
       left set restart the slots again, and a third after ``CONTROL`` is
       rewritten with the bit clear lets them run on, all compared with the
       reference model.
     - passed, run 016
   * - R6-6
     - Nothing said when ``STATUS`` allows the core registers, and an arm
       refused in the reset window looked like a taken one.
     - low
     - Once ``STATUS[0]`` has read 0, every later access to ``SWAP``,
       ``GAIN`` and ``EPOCH`` is performed, unless the read was accepted
       within 16 core cycles after ``rst_n`` fell. The procedure checks each
       arming write's response and then ``EPOCH.swap``.
     - ``test=r5_1_split_start``: ``STATUS`` polled before the first arm,
       every arming write answered OKAY, and an arming write while pending
       answered OKAY without effect. ``test=r3_5_reset_edges`` places
       arming writes at each offset of the ``rst_n`` edges.
     - passed, run 016
   * - R6-7
     - Reads issued back to back to the two subsystems could return out of
       order and hide a split.
     - low
     - The procedure issues each access after the previous one is answered.
     - Document only.
     - closed
   * - R6-8
     - ``EPOCH.swap`` of zero meant both "no swap yet" and a swap at the
       count's wrap, so a lost first arm at count 0xFFFF looked taken.
     - low
     - A strobe that takes an arm is always counted, and the page says that
       ``EPOCH.swap`` also reads zero after a swap taken by the strobe that
       wrapped the count to zero.
     - Document only.
     - closed
   * - R6-9
     - The page said an idle strobe has no effect, though ``EPOCH.count``
       counts it, and gave no cycle for the page bit's change.
     - low
     - Idle strobes count and do nothing else. The page bit changes in the
       cycle in which ``SWAP.pending`` clears.
     - ``test=r5_1_split_start``: idle strobes and a strobe while pending
       counted and nothing else, and ``SWAP`` sampled at every even offset
       from E + 26 to E + 42 of three swaps, pending and page bit changing
       together at E + 32. Odd cycles cannot be sampled from the bus.
     - passed, run 016
   * - R7-1
     - Derivative. ``ENGINES`` was a package parameter (3) that no tool
       could override, and the top took the tile-sum width and ``CONFIG``
       from the package. A tile hardened at two engines would drive 18-bit
       sums into the top's 19-bit buses and leave bit 18 undriven. A tile
       sum of -1 would then read as +262,143 and saturate the output to
       +32,767 (X in RTL simulation). ``CONFIG`` would report three engines,
       so software would write engine 2 and get SLVERR. Editing the package
       to 2 instead would rebuild release 1.0 at two engines.
     - high
     - ``ENGINES`` is a parameter of the top and the tile. Each product's
       design file sets it through ``LUGENDA_ENGINES``, with the tile cell
       through ``LUGENDA_TILE_CELL``, and the top passes it to ``CONFIG``,
       the sum widths, the adder chain and the output stage.
       ``lugenda_tile_e2`` is the tile at two engines. Made in commit
       cddc982.
     - Both products elaborate in CI. A bench run on the derivative reads
       ``CONFIG`` and drives every slot negative, so the sign of the output
       is checked. Release 1.0's netlists compared across the change.
     - Fixed. 1.0's tile and top, synthesized from cddc982, are
       byte-identical to run 016's (run 017). Both products elaborate and
       run their benches in CI (``make test``). ``r7_1_negative_sums``
       reads ``CONFIG`` (0x8028) and checks the output of all-negative
       sums in I and Q against the model, unsaturated and saturated at
       -32,768. It fails with the top at three engines over
       ``lugenda_tile_e2`` (every sample 0x7FFF7FFF) and with the top at two
       over ``lugenda_tile`` (79 of 164 samples wrong), and the sign-off
       command's fault check plants the first as
       ``tests/faults/engines_mixed.patch``.
   * - R7-2
     - Derivative. The top RTL and a dozen flow and check files named
       ``lugenda_tile`` literally (black boxes, the master search, the grid,
       the scan stitch, flat timing, the reset simulation and the tile's
       entry in the sign-off configuration). With 1.0's views present, the
       derivative's top would silently bind the 1.0 tile (119.7 x 252.7 um,
       19-bit sums), and its die would be about 276,000 um2 against 201,000.
       With only the derivative's views, the floorplan would find no
       master.
     - high
     - The top instantiates the cell named by ``LUGENDA_TILE_CELL``, and the
       thin ``lugenda_tile_e2`` wrapper is in the derivative's file list
       only (cddc982). Every script, check and sign-off configuration takes
       the tile's cell name from one flow variable.
     - A check after the top's synthesis that every tile instance's cell
       matches the LEF, Liberty and GDS it is built with, and the instance
       count of flat timing.
     - Fixed. ``TILE_CELL`` names the tile in the flow, the checks and the
       make targets, and each product's sign-off configuration names its
       own cell. ``make check-tile-cell`` runs after the top's synthesis,
       before the floorplan: eight instances of the cell, and the cell and
       its ports in the abstract, each corner's Liberty and the GDS. It
       fails the derivative's netlist with 1.0's abstract (cell and the
       19-bit sums) and with ``TILE_CELL`` left at ``lugenda_tile``. Flat
       timing counts eight instances of the named cell and fails on any
       other tile cell (run 018, and the own checks of run 019).
   * - R7-3
     - Derivative. The bench read ``tests/cases/NAME.*``, and the model fixed
       three engines. With 1.0's vectors the derivative answers SLVERR where
       ``dr3_lfsr_wraps`` expects OKAY (engine 2 of tile 6). With vectors
       made at two engines, the generator's unmapped addresses in ``meet``
       expect SLVERR where 1.0 answers OKAY. One product's bench fails on
       every landing.
     - medium
     - The model takes the engine count, each product's vectors stand in a
       folder of their own under ``tests/cases/``, and each product's
       sign-off configuration points the bench at its own.
     - ``signoff run --only lock,design,bench`` passes at all four base
       levels (``lugenda_tile``, ``lugenda_cst``, ``lugenda_tile_e2``,
       ``lugenda_cst_e2``).
     - Fixed. 1.0's vectors moved to ``tests/cases/e3`` unchanged, the
       derivative's are in ``tests/cases/e2``, and each design file points
       its bench at its own folder. ``--only lock,design,bench`` passed at
       all four levels (bench wall times 45, 43, 33 and 34 s).
   * - R7-4
     - Derivative. The floorplan script takes the height from the engine
       bands alone, 168.48 um at two engines, and the width from the area,
       125.28 um. That is 1:1.34, against about 1:2 and against the
       floorplan check's window. The plan's 103 x 206 um tile, its die and
       its shorter spine all rest on the 1:2 outline.
     - medium
     - The height comes from the 1:2 target. The 38 um that the bands leave
       goes to a macro-free row of engine logic between the bands and to
       the pin strip (plan, the 128-channel derivative).
     - The floorplan check in CI (aspect, utilization, band positions) on
       the derivative's tile.
     - Fixed. The height is the larger of the 1:2 outline and the stacked
       bands, and the rest goes to a 15.12 um row between the bands and one
       along the spine edge: 100.224 x 201.960 um, 1:2.02, 20,241 um2
       (run 018). ``make test`` runs the floorplan check on the derivative's
       placed tile (pass, 50.6%, 1:2.02) and its self-test.
   * - R7-5
     - Derivative. The plan kept 200 um2 for a larger hold repair. 1.0's hold
       cells scaled to two engines are 279 um2, and 200 um2 more gives
       479 um2, 11.1% of 4,300 um2, over the 8% limit. The repair is not
       larger in fact, since 10 ps plus the margins is about 1.0's 5 ps plus
       16 ps.
     - low
     - The room within the tile's 21,300 um2 is for placement only. The
       routed hold repair aims at the flat-timing loss plus the correlation
       measured on the derivative's own trees, and hold cells stay under
       about 330 um2 in the tile.
     - The hold-buffer area check on the derivative's first routed run,
       with its hold target in the run record.
     - Fixed. The margin is 6 ps before routing and 6 ps plus the measured
       correlation after it: 2.0 ps in the tile (8.0 ps target) and 7 ps at
       the top (13 ps). Hold cells are 177.9 um2, 4.30% of the tile's cell
       area, and 1.85% at the top (run 018).
   * - R7-S1
     - Derivative. CI with two more levels may take longer than 20 minutes.
     - suspected
     - The README states what CI leaves to the sign-off run.
     - CI's time on the first landing that runs both products.
     - The README gives CI's time and what it leaves to the sign-off run.
   * - R7-S2
     - Derivative. The router-to-sign-off hold correlation of 1.0 (up to
       3.7 ps in the tile and 6.1 ps at the top) was measured on 1.0's own
       clock trees and may not hold for the derivative's.
     - suspected
     - The derivative measures its own, and each routed run's record
       states its hold target.
     - Hold at sign-off against the router's, and flat timing, on the
       derivative's first routed run.
     - Closed. Measured on the derivative's trees: up to 2.0 ps in the tile
       and 7.1 ps at the top, and flat timing passes in both modes at SS
       and FF (run 018).
   * - R7-S3
     - Derivative. The IR-drop sources of 1.0 reach x = 492.5 um, outside
       the derivative's die.
     - suspected
     - The derivative places its own sources for its die.
     - Sign-off ``ir`` at ``lugenda_cst_e2``.
     - Closed. 72 bumps a rail on the derivative's die, every point on its
       net's M9 straps (``signoff/lugenda_cst_e2.sources.toml``).
   * - R7-S4
     - Derivative. Software that hard-codes 24 channels a tile writes the
       wrong channel with no error on the derivative.
     - suspected
     - The interface page states that software reads the channel count from
       ``CONFIG``, and gives the outcome of every address of engine 2.
     - Document only. The bench run of R7-1 reads ``CONFIG``.
     - Closed on the page, and ``r7_1_negative_sums`` reads ``CONFIG``.
   * - R7-S5
     - Derivative. A tile of the full 21,300 um2 taller than about 1:2.33
       makes the top miss its 201,000 um2 goal, though it stays inside the
       floorplan check's window.
     - suspected
     - The plan takes the tile at about 1:2, 103 x 206 um, which gives a
       die of about 199,000 um2.
     - The die-area goal in ``lugenda_cst_e2``'s sign-off run.
     - Closed. The tile is 1:2.02 and the die 189,864 um2 (run 018).
   * - R8-1
     - Both products' tops. A strobe at cycle E takes an arm, so
       ``swap_pending`` reads 0 from E + 32. An arming write of ``SWAP``
       accepted at the control edge of E + 31 is answered OKAY, and
       ``arm_write`` (one control cycle) reaches the epoch at E + 31, with
       pending still 1, and at E + 32, with pending 0. The second cycle
       arms, and the next strobe swaps pages that software did not arm.
       The interface page says such a write has no effect. Both phases of
       the control clock show it. The tiles are not affected.
     - medium
     - The slave registers ``arm_write`` only while ``swap_pending`` reads 0
       at acceptance, one gate in front of the register, no register
       changed. Delivered as a functional ECO on each product's signed-off
       top (release 1.2), with the erratum of the released revisions on the
       interface page.
     - ``r8_1_swap_arm`` writes ``SWAP`` at every control edge from 10 core
       cycles before the clearing of pending to 8 after it, in both control
       phases, failing with the fix taken out (planted fault). The ECO
       netlists proved equal to the patched RTL. Sign-off of both
       revisions with ``[frozen]``.
     - Fixed in release 1.2 (``eco/swap_fix.patch``). On the released RTL
       the run fails at the last control edge before the clearing in each
       phase, 14 errors, and passes on the patched copy (run 022). The
       sign-off command's fault check plants
       ``tests/faults/swap_fix_reverted.patch`` in both fix revisions. The
       equivalence checker proves each ECO netlist equal to the patched RTL
       and finds the released netlist different from it (run 022, again in
       run 023). Both revisions sign off in run 023, and with ``--release`` in
       run 024.
   * - R8-2
     - The released ECO configurations keep ``logic`` in ``[frozen]``,
       which allows only sizes, buffers, inverter pairs, clones and pin
       swaps. The fix adds a gate with a new input, so ``logic`` fails.
       Dropping it leaves no item that holds registers by name.
     - medium
     - Keep the released keep list with ``logic``, and list the change under
       ``except`` with its reason.
     - The frozen check of both fix revisions passes with ``logic`` kept,
       and the disturbance check shows every register and clock-net cell
       unchanged.
     - Fixed. The check reports the change under the register whose next
       state changed, ``u_axi_slave.arm_write`` ("its logic differs from
       swap_fix_arm_gate.Y on"), and calls the new gate's and net's names
       names that match no change. The configurations therefore list that
       register, with the gate and net named in the reason. ``frozen``
       passes 7 of 7 items at both revisions with ``logic`` kept (run 022),
       and the disturbance check, which now also holds every flop, latch
       and clock gate by name, master and place, passes and fails a copy
       with ``arm_write`` moved.
   * - R8-3
     - The bench has twelve runs, the most that the sign-off command allows,
       so a thirteenth run added by the patch fails the ``design`` check for
       both revisions.
     - medium
     - The test joins an existing run's list.
     - ``--only lock,design,bench`` on both fix configurations.
     - Fixed. The fix revisions run
       ``+test=dr2_swap_commit+ds1_swap_window+r8_1_swap_arm``. ``make
       test-swap-fix``, in CI, passes lock, design (14 of 14) and bench (15
       of 15) at both revisions (run 022).
   * - R8-4
     - Every strobe increments ``EPOCH.count``, armed or not, so a check of
       "``EPOCH`` unchanged" after the strobes fails on correct RTL.
     - low
     - Check ``EPOCH.swap`` unchanged and ``EPOCH.count`` up by exactly the
       strobes sent.
     - The directed test passes on the patched RTL and fails with the fix
       taken out.
     - Fixed. For a write accepted while pending, ``r8_1_swap_arm`` sends
       two more strobes and checks ``EPOCH.count`` up by two with
       ``EPOCH.swap`` unchanged. On the released RTL this check fails too
       (``EPOCH 002c002d after 2 following strobes, 002b002b before them``),
       and it passes on the patched copy (run 022).
   * - R8-S1
     - The tile's own run simulates the released slave through the top's
       bench, while the top's fix revision simulates the patched one.
       Whether the ``levels`` check compares the tile's RTL by path or by
       content was not settled from the help text.
     - suspected
     - Settle it by a run, and keep the tile's files of the patched copy
       equal to the released ones.
     - ``levels`` on a top whose copy of the tile's RTL was changed.
     - Closed. ``levels`` compares the tile run's own files at the tile
       run's paths: it failed when ``rtl/lugenda_tile.sv`` itself changed,
       and passed a top whose design named a changed copy of it (run 022).
       The check therefore does not tie a top's copy of the tile's RTL to
       the tile's run. ``make swap-fix-sources`` stands in for that: it
       fails unless the patched copy differs from the released sources in
       the slave and the bench alone, and it failed on a patch that also
       touched ``lugenda_tile.sv``.
   * - R9-1
     - Type 3 put GPS L5's NH20 on the E5a-Q chip, with a secondary cycle
       of 20 code periods, so no satellite's 100-chip CS100 code could come
       out and a receiver could not reach secondary-code lock on the E5a
       pilot.
     - high
     - Type 3 runs a 100-period cycle with the slot's CS100 on E5a-Q, and
       CS20 at the period modulo 20 on E5a-I, whose symbol still lasts 20
       periods. Software loads CS100 as word 0 of the slot's E1-C code,
       which a type-3 turn reads, so a commit to a slot of type 3 in the
       active page is refused like one to a memory type.
     - ``e5_secondary_codes``: the worked case (sample 2 = 0xFE0101FF with
       CS100_1), and a slot with CS100_2 restarted at every position of the
       cycle, each chip seen in its own period and as the next one.
     - Fixed in release 1.3. On release 1.2's RTL sample 2 reads
       0xFE01FE01 in both products, and the run passes on the fixed RTL
       (run 025).
   * - R9-2
     - Type 4 (E5 AltBOC) carried no secondary code on E5a-I or on E5b-I.
     - high
     - CS20 on E5a-I and CS4 (1110) on E5b-I.
     - ``e5_secondary_codes``: the worked case (sample 2 = 0x000001FF),
       code periods 1 and 2, and restarts at positions 0 to 19, 20 and 23.
     - Fixed in release 1.3. On release 1.2's RTL sample 11 reads
       0x0000FE01 where 0x000001FF is due, and the run passes on the fixed
       RTL (run 025).
   * - R9-3
     - CI ran no early sign-off run of the derivative and no equivalence
       check of its placed tile, so a lowered hold uncertainty or a placed
       tile unequal to the RTL would have passed.
     - medium
     - ``make test`` runs ``early-tile``, ``early-top`` and
       ``equivalence-tile`` for the derivative too, in its own folders.
     - Each new step failed on a bad input: 9 ps of hold uncertainty in the
       tile's and the top's constraints, and one cell of the placed
       netlist changed.
     - Fixed. The three steps take 172 s of a ``make test`` of 1,275 s run
       one job at a time (run 025).
