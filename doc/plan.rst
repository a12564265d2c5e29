Plan
====

Lugenda-CST synthesizes 192 GNSS satellite channels into one complex
baseband stream for the DAC interface block. Eight identical tiles
(``lugenda_tile``) each produce the sum of 24 channels, and the top
(``lugenda_cst``) adds the eight tile sums, applies the output gain and
rounds to 16-bit I and Q. The block is closed in ASAP7 at 1.125 GHz as two
levels, the tile (hardened once and placed eight times) and the top. The
simulator chip carries two of these blocks, one per RF output.

Ports, registers and the outcome of colliding requests are specified on the
interface page, and the timing constraints on the constraints page. Figures
marked *estimate* rest on the first synthesis or on the typical-only SRAM
models. The placement runs replace them, and their records in ``runs/``
give the measured outlines.


Function and data flow
----------------------

Each tile holds ``ENGINES`` engines, three since the first synthesis
(see the last section). An engine serves eight
channel slots in rotation, one slot per core cycle, so each slot has one turn
every 8 cycles and the engine gives one complex sample every 8 cycles. At
the required 1.125 GHz that is exactly 140.625 MS/s. The constraints use a
period of 0.888 ns (1.1261 GHz), so the bench, which runs at that period,
measures 140.77 MS/s. The channel
count is 8 tiles x 3 engines x 8 slots = 192, 24 per tile.

A slot's state is kept in three places:

- The context store, in flops, holds per slot a 48-bit code phase, a 32-bit
  carrier phase, six 14-bit LFSR states, a 32-bit navigation-message buffer
  and two current-chip bits, 48 + 32 + 6 x 14 + 32 + 2 = 198 bits. Each
  slot's bank is loaded through its own clock gate, so the store needs no
  feedback multiplexers.
- The parameter memory holds, per slot and page, one 138-bit row with the
  code rate, carrier rate, power and next navigation word. A turn reads
  exactly one row, so every field that a turn can use lies in it. Rows 16
  to 31 of the same macros hold each slot's start record, two rows that a
  restart reads in the slot's first two turns after a swap (chip, LFSR
  states at the start chip and reload states, then code and carrier phase,
  symbol and navigation word). The record is not paged, because only a
  restart reads it and writes are refused while a swap is pending.
- Per-slot flops hold what S0 needs before the row arrives, and what wraps
  need at any turn: the signal type and restart bit of each page, written
  from the bus (the type tells S0 whether the slot reads the code memory),
  and four 14-bit reload states, the PRN's chip-0 LFSR states, which the
  first restart turn loads from the start record and every code wrap
  copies into the LFSRs.

LFSR codes (GPS C/A and L5, Galileo E5) are stepped by the code NCO's chip
carry. Memory codes (Galileo E1-B and E1-C) are read as 128-chip words from
the two code macros of the engine. The E5a-Q secondary code (CS100) differs
between satellites, so a type-3 slot keeps it in word 0 of its E1-C code,
which no LFSR type uses otherwise, and reads that word in every turn.

The engine pipeline handles one slot per stage:

.. list-table:: Engine pipeline
   :header-rows: 1
   :widths: 8 60

   * - stage
     - work
   * - S0
     - Slot counter, 8:1 select of the slot's code-pointer field, macro
       addresses issued.
   * - S1
     - Code and parameter macros read. The 128:1 chip select sits directly
       behind the code macro output, so only the selected chips are
       registered. For type 3, the CS100 chips of the current and of the next
       code period are selected from the word by the context's position.
       Full 198-bit context select (8:1) registered.
   * - S2
     - 48-bit code-phase add with its chip carry, 32-bit carrier-phase add.
       Nothing else shares the stage.
   * - S3
     - LFSR step or code-pointer step on the chip carry, chip select from
       the prefetched word, context write-back.
   * - S4
     - Subcarrier (BOC(1,1), CBOC, AltBOC), message and secondary-code
       overlay. The CS100 chip of the new position is picked here, once the
       symbol update is known.
   * - S5
     - Carrier rotation through the sine and cosine table.
   * - S6
     - Power scaling.
   * - S7
     - Slot sum, one engine sample every 8 cycles, then the tile sum of the
       engines.

The context loop reads at S1 and writes back at the end of S3, so it closes
in three cycles, inside the eight-cycle rotation. The code macro read
fetches the word that holds chip p+1 while the slot keeps its current chip in
the context, so a chip carry takes the prefetched chip. This is exact as
long as a slot advances by less than one chip per turn. The code rate counts
in 2^-46 chip per turn (interface page), so every rate that its 46 bits can
hold is below one chip per turn and legal.

A restart turn runs through the same stages. S0 addresses the slot's start
record instead of its page row, the S2 register takes cleared phases, so the
two adders pass the row's first 78 bits to S3 unchanged, and S3 writes the
record's fields into the context and the reload states. The second restart
turn reads the code word of the start chip itself rather than of the chip
after it, so the current chips are exact from the first ordinary turn.

A slot gives at most 5,776 in magnitude on I or Q (interface page), so an
engine sample stays within 8 x 5,776 = 46,208 < 2^16 and takes 17 bits. The
tile sum is 17 + clog2(ENGINES) bits wide for I and for Q, 19 bits at three
engines, since 3 x 46,208 = 138,624 < 2^18.

At the top, data flows from west to east along the spine:

- The AXI4-Lite slave and register file sit at the west end. The control
  bus runs on ``clk_ctrl`` with a shared address and data path and one valid
  per tile, registered once per tile column. Every tile registers the
  request again at its pins on its own control clock, so the bus reaches the
  engines and the code macros from registers inside the tile. Read data
  returns from the top registers only, since every tile register is
  write-only, and the tiles' responses return through a registered OR chain.
  The slave handles one transaction at a time and answers only after the
  tile has acted.
- ``epoch_strobe`` is registered at the west edge and reaches every tile as
  ``epoch_swap`` after the same number of stages, so all tiles swap
  parameter pages at the same rotation boundary. After a core reset the
  engines stay idle until the first swap, which starts their rotation two
  cycles after ``epoch_swap``. The rotation is thus timed from the strobe,
  and the chip's two subsystems, which share the strobe, give their samples
  in the same cycles however their reset synchronizers resolve ``rst_n``.
- The tile sums join an adder chain running east with one register stage
  per column. Each column adds its upper and lower tile, so the chain ends
  with 19 + 3 = 22 bits for eight tiles (8 x 138,624 = 1,108,992 < 2^21).
  A 16-bit gain multiply (two stages
  allowed, since latency is free), rounding and saturation to 16 bits
  follow, then the output register at the east edge.


Clocks
------

There is one clock input, ``clk``, constrained as ``clk_core`` with a period
of 0.888 ns. The control clock ``clk_ctrl`` runs at half that rate
(1.776 ns, 563.1 MHz) and belongs to the core clock. It is made by clock
gates (``u_ctrl_gate``, an ICG cell behind the ``lugenda_clock_gate``
wrapper) from ``clk`` and a registered copy of ``ctrl_clk_en``. There is one
such gate at the top and one in every tile, so every control register sits
on the core clock tree behind a gate. Each gate output carries its own
generated clock, divided by 2 from ``clk_core``.

``ctrl_clk_en`` is high in each core cycle that ends at a rising edge of the
chip's control clock. An ICG samples its enable while ``clk`` is low and
passes the rising edge that ends the cycle in which the enable was high.
Delaying ``ctrl_clk_en`` by an even number of core cycles is a whole number
of control periods, so the gate still passes exactly the edges at which the
chip's control clock rises. The top registers the port twice before its own
gate and passes the twice-registered signal to every tile, which registers it
twice more before its own gate, four cycles in all. The counts need not be
equal, only even.

An odd delay moves every internal control edge one core period late, onto
the falling edge of the chip's control clock. The AXI4-Lite input window
then shrinks from 1776 - 800 - 53 = 923 ps to 888 - 800 - 53 = 35 ps
(period, input budget and setup uncertainty). Static timing cannot see this,
because the SDC fixes the generated clock's edges, so the phase is checked in
simulation at the ports.

All crossings between ``clk_core`` and ``clk_ctrl`` are ordinary synchronous
paths, timed to the next edge of the capturing clock (one core period in the
worst case). There are no asynchronous clocks and no synchronizers on data.
An event that the core side raises for the control side (a commit done, an
error, a status change) is held until the control side has taken it, because
a one-cycle pulse in a core cycle without a control edge would never be
sampled.

In the ``shift`` mode (scan shift at 10 ns) the gates' test enable is
``scan_en``, so every register shifts on ``clk`` and a chain may mix both
domains without lock-up latches.


Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the control domain.
Both are asynchronous and active low at the ports. Each is synchronized in
its own domain at the top by a two-stage ``lugenda_sync`` wrapper
(``u_sync_core_reset``, ``u_sync_ctrl_reset``) and distributed as a
synchronous reset, with one register stage at each tile column and the same
number of stages to every tile, and every tile registers it once more at its
pins in its own domain. All engines therefore leave reset on the
same cycle and rotate in lockstep. ASAP7 has no scan flop with an
asynchronous reset, so no register uses one.

The one exception to the synchronous scheme is the set of AXI4-Lite ready
and valid outputs (``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_arready``, ``s_axi_rvalid``). They are forced low by the raw
``s_axi_aresetn`` as well as by the synchronized reset, so they fall in the
same cycle as the reset is asserted, as AXI requires of BVALID and RVALID.
This path has a written timing exception that bounds its delay.

No port accepts a transfer while the logic behind it is in reset. The tables
below state what a reset of one domain does while the other domain runs.

.. list-table:: Core reset alone (``rst_n`` asserted)
   :header-rows: 1
   :widths: 22 60

   * - item
     - behaviour
   * - reset
     - Engines and their pipelines, context store, rotation counters, tile
       sums, the adder chain and every register that shapes the sample
       stream (output gain, active page, swap arm). Reset values are given
       on the interface page. The engines stay idle after the release until
       the first swap.
   * - kept
     - Parameter pages, start records and code memories, signal types and
       restart flags, reload states (these registers have no reset, like the
       memories). The whole control domain runs on.
   * - ``sample_valid``
     - Low from the reset until the first sample after the first swap that
       follows its release.
   * - ``epoch_strobe``
     - Ignored.
   * - AXI4-Lite
     - Stays usable and never waits on the core domain. Parameter writes are
       performed. A code word commits at once, since no engine reads the
       code memory in reset. A write or read of a core-domain register is
       answered with SLVERR and has no effect. A commit pending when the
       reset is asserted completes under the same rule.

.. list-table:: Control reset alone (``s_axi_aresetn`` asserted)
   :header-rows: 1
   :widths: 22 60

   * - item
     - behaviour
   * - reset
     - AXI4-Lite slave, control bus, the tiles' bus slaves and code-word
       staging registers. A code word written in part must be written again
       in full.
   * - kept
     - The whole core domain, the parameter pages, start records, code
       memories, signal types and restart flags.
   * - AXI4-Lite
     - Ready and valid outputs low from the cycle of assertion (raw reset)
       until the synchronized reset is released, a few control cycles after
       ``s_axi_aresetn`` rises. A request presented in the first cycle
       after the port reset ends waits for ready and is then performed.
   * - sample output
     - Continues unchanged, because nothing that shapes it lives in the
       control domain.

Software can therefore load codes and parameters with the core held in
reset, then release it.


Memories
--------

Every macro sits behind a wrapper with our own behavioural model, because
the kit's register-file model does not match its LEF. Both macros have
typical-only Liberty, so macro timing at the slow and fast corners is an
estimate.

.. list-table:: Macros per engine
   :header-rows: 1
   :widths: 20 14 8 18 40

   * - macro (wrapper)
     - size (um)
     - count
     - clocks
     - contents
   * - ``fakeram_256x128`` (``lugenda_code_ram``, ``u_code_e1b``,
       ``u_code_e1c``)
     - 16.72 x 84.0
     - 2
     - ``clk_core``, single port
     - E1-B and E1-C codes. 256 words / 8 slots = 32 words of 128 chips,
       4,096 chips per slot in each macro and 8,192 per slot together. Word 0
       of a slot's E1-C code is the CS100 code of a type-3 slot.
   * - ``fakeregfile_32x46`` (``lugenda_param_ram``, ``u_param0`` to
       ``u_param2``)
     - 6.08 x 16.8
     - 3
     - read ``clk_core``, write ``clk_ctrl``
     - Parameter pages, 2 pages x 8 slots = 16 rows of 3 x 46 = 138 bits,
       in rows 0 to 15. Rows 16 to 31 hold the start records, two rows a
       slot.

A tile at three engines holds 6 + 9 = 15 macros and the block 120. The code
macro's single port is shared by the engine's read and the bus commit, which
takes the target slot's own rotation cycle.


Floorplan
---------

Tile
~~~~

The sizes in this section are the plan's estimate from the first synthesis.
The tile's placement run, recorded in ``runs/``, gives the measured outline.

- Synthesis counts 23,561 cells of 4,265 um2 at three engines, 8,960 of them
  registers. The scan swap turns each register into a scan flop 0.0729 um2
  larger, 8,960 x 0.0729 = 653 um2 more, and the clock tree and repair add
  about 15%, so the cells take (4,265 + 653) x 1.15 = 5,656 um2.
- The macros take 6 x 16.72 x 84.0 = 8,427 um2 of code memory and
  9 x 6.08 x 16.8 = 919 um2 of parameter memory, 9,346 um2 in all.
- At 50% utilization the core is (5,656 + 9,346) / 0.5 = 30,004 um2. A 1:2
  rectangle of that area would be 122.5 x 245 um, less than the height of
  the three engine bands. The bands therefore set the height,
  3 x 84 = 252 um, and the width follows from the area, 30,004 / 252 =
  119 um. The outline is about 119 x 252 um, 1:2.1. Since the RTL freeze
  the specification holds the tile's die to at most 30,700 um2, the
  standard cells and macros of the frozen tile at 50% utilization.

All tile pins are on the south edge, on M5, between the two code macros of
the southern band, which stand on that edge. The 103 pins share
119 - 2 x 16.72 = 85.6 um, one per 0.83 um (17 M5 tracks).

Each engine owns a horizontal band the height of a code macro, 84 um. Its
E1-B macro stands at the west edge, mirrored so that its pins face east, and
its E1-C macro at the east edge, unmirrored, pins facing west. The code
macros of neighbouring bands stand 0.288 um (six M4 tracks) apart, so each
side edge is one column of three code macros. Abutted, a pin of one macro
lay 0.05 um from the other's obstruction, and the router left spacing faults
there (runs/011). The macros leave 85.6 um between them, and after a keep-out of
about 5 um at each macro's pin edge the engine logic fills the middle 75 um.
The context store is centred on the span of the macro pins, and the three
parameter macros stand in a column at the middle of the band, beside the S1
stage. Engine 0 takes the band furthest from the pins. The bus slave, the
tile sum and the pin registers sit in the southern band (engine 2), in a
strip along the south edge between its code macros and clear of their
keep-outs.

::

   north
   +--------+--------------------------------+--------+
   | E1-B 0 |  engine 0 logic, 75 um         | E1-C 0 |  84 um
   | (MY)   |  parameter macros              | (R0)   |
   +--------+--------------------------------+--------+
   | E1-B 1 |  engine 1 logic                | E1-C 1 |  84 um
   | (MY)   |  parameter macros              | (R0)   |
   +--------+--------------------------------+--------+
   | E1-B 2 |  engine 2 logic                | E1-C 2 |  84 um
   | (MY)   |  parameter macros              | (R0)   |
   |        |  bus slave, tile sum, pin regs |        |
   +--------+--------------------------------+--------+
   south: all pins on M5, between the code macros (faces the spine)
      16.72 um         85.6 um                 16.72 um

Top
~~~

The die holds two mirrored rows of four tiles about a horizontal spine.
Column k (0 west to 3 east) holds ``u_tile{k}`` in the upper row, placed R0,
and ``u_tile{k+4}`` in the lower row, placed MX, so every tile's pins face the
spine. The die follows from the tile outline (*estimate*). Since the RTL
freeze the specification holds it to at most 280,500 um2.

- Width: 10 + 4 x 119 + 3 x 12 + 10 = 532 um. The 12 um channels between
  neighbouring tiles are at the limit, and the 10 um strips at the west and
  east edges hold the port buffers and port registers.
- Height: 2 x 252 + 12 = 516 um. The spine is the one channel between the
  rows and is 12 um wide. The tiles reach the north and south edges, which
  carry no ports, so the die needs no margin there.
- The spine has 532 x 12 = 6,384 um2. The specification estimated about
  12,000 cells for the top's own logic. With its whole function in place,
  the top synthesizes to 4,958 cells of 760 um2 (the synthesis report less
  the eight tiles' Liberty area), because its adder chain, gain and bus are
  narrow. We correct the planned top to about 5,000 cells. The scan swap of
  its 1,226 flops adds 1,226 x 0.0729 = 89 um2, and the tree and repair
  bring the total to (760 + 89) x 1.15 = 976 um2, a density of 15% in the
  spine alone (*estimate*). The channels and port strips add room.
- AXI4-Lite, ``clk``, ``ctrl_clk_en``, the resets, ``epoch_strobe`` and scan
  sit on the west edge within 40 um of the spine, 188 pins on 80 um, one per
  0.43 um (about 9 M4 tracks). The 33 sample output pins sit on the east edge
  at the spine.

::

           +--------+--------+--------+--------+
   west    | tile 0 | tile 1 | tile 2 | tile 3 |  R0     east
   AXI,    +--------+--------+--------+--------+
   clk,    |      spine 12 um: top logic        |  sample
   resets, +--------+--------+--------+--------+  output
   epoch,  | tile 4 | tile 5 | tile 6 | tile 7 |  MX
   scan    +--------+--------+--------+--------+
            10 um + 4 x 119 um + 3 x 12 um + 10 um = 532 um wide,
            2 x 252 um + 12 um = 516 um high

Layers and the M6 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Routing and supply layers
   :header-rows: 1
   :widths: 10 30 30 30

   * - level
     - signal routing
     - power
     - pins
   * - tile
     - M1 to M6, with a third of M6 left to the top
     - M1 and M2 rails, M5 and M6 straps
     - signals on M5 (south edge), supplies on M6
   * - top
     - M1 to M7
     - M7 straps onto the tiles' M6 pins, M8 and M9 mesh, bumps on M9
     - west and east edges

M6 runs horizontally at a 0.064 um pitch, which gives 252 / 0.064 = 3,937
tracks over a tile. The tile's M6 straps repeat every 5.4 um (20 rows), and
between two strap pairs the tile keeps one band free of its own wiring and
grid. A band is a third of the period (1.8 um) rounded up to whole tracks,
29 tracks or 1.86 um, so that the 46 bands of a 252 um tile still make a
third although the part periods at the south and north edges hold none.
The tile's grid step reports the result, 85.38 um of 252.72 um (33.8%),
46 x 29 = 1,334 tracks. The tile's abstract shows these bands open.

The top needs about 190 long east-west wires across a column boundary (the
control bus, the response return, the 22-bit adder chain, resets, epoch and
up to 48 scan wires to the columns further east), well inside the 1,334 reserved
tracks over each row of tiles and the 187 M6 tracks of the spine. Without
the upper third of M6, the tile's own long wires run on M4 and M5.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The tile grid has M1 and M2 rails under the rows, vertical M5 straps and
horizontal M6 straps inside the two thirds of each period that the tile
keeps. The M6 straps are the tile's supply pins. At the top, vertical M7
straps land on them, and a mesh of horizontal M8 and vertical M9 straps
feeds the M7 straps. Bumps sit on a 50 um grid for each rail, about
532 / 50 x 516 / 50, or 10 x 10 = 100 per rail over the die and
119 x 252 / 50^2 = 12 per rail over a tile. Each bump feeds the analysis
over its pad's footprint on the M9 straps, not at a single point. We take a
16 um pad, fed at five points 3.2 um apart along its M9 strap, and offset the
VSS grid by half a pitch less 12.5 um from the VDD grid so that no two pads
overlap (``flow/power_sources.py``). The pad size is our assumption, since
the requirements give none. The tile's own analysis is fed where the top's
M7 straps cross its M6 straps.

The static drop at a cell is the tile's own drop plus the top's drop at the
tile's pins, so the 3% limit is shared out as 1% in the tile and 2% at the
top. At the 0.7 V typical supply of the power analysis that is 7 mV and
14 mV. Macros count with the specification's figures, 3.0 mW per
``fakeram_256x128`` and 0.6 mW per ``fakeregfile_32x46``, which is
6 x 3.0 + 9 x 0.6 = 23.4 mW per tile and 8 x 23.4 = 187.2 mW for the die.
The sign-off command adds these figures to whatever a macro's Liberty
states, and the kit's views carry about 3 mW of internal power per clock
pin, so the power runs read run-time copies of the macro views with the
internal power removed, made by a committed script. Cell power comes from
the sustained workload run.


Scan
----

Full scan with muxed scan flops is inserted after the floorplan and stitched
by placement. A tile has about 9,000 scan flops in four chains of about
2,230. Every chain between the top's ports holds at most 3,000 flops, so two
tile chains in series (about 4,460 flops) cannot share a pair of top ports.
The top therefore has one scan input and one scan output for every tile
chain, 8 x 4 = 32 of each. Chain i of ``u_tile{t}`` runs between
``scan_in[4t+i]`` and ``scan_out[4t+i]``.

The top's own flops, 1,226 at synthesis, are stitched ahead of the tile
chains, 1,226 / 32 = 39 per chain. Each top chain then holds about
2,230 + 39 = 2,270 flops (*estimate*), 730 under the limit, and a load takes
2,270 x 10 ns, about 23 us.

No chain ends on a synchronizer's first stage. A scan shift simulation
flushes every chain.


Hold and ECO readiness
----------------------

The counts below are per tile at three engines, and the cell area is the
5,656 um2 derived under Floorplan (*estimate*).

Macro inputs
~~~~~~~~~~~~

Every macro input needs about 50 ps of hold. A tile has
3 x (2 x 138 + 3 x 58) = 1,350 of them (address, data and enables of the
code and parameter macros, write masks apart). Buffering each with about
five buffers of 0.0729 um2 makes 6,750 buffers. With about 2,450 scan-link
buffers (0.27 per flop, as estimated before synthesis) that is
9,200 x 0.0729 = 671 um2, 11.9% of the tile's cells, against the limit of
8% (452 um2). Every macro is therefore clocked about 50 ps ahead of the
registers that feed it, set by hand after the clock tree. The S0 address
path gives up those 50 ps and the S1 read path gains them. The scan links
alone then need about 2,450 x 0.0729 = 179 um2 (3.2%). Hold repair may use
the kit's delay cells.

Hold target
~~~~~~~~~~~

The ECO raises the hold uncertainty from 5 to 10 ps and cuts the signal
transition limit from 150 to 100 ps, with at most 4% of each level's
instances added or resized and 2% moved. At the synthesis count the tile's
budget is 4% x 23,600 = 944 edits. The tree, the tap cells and repair add
instances, and the first full pass gives the count that the ECO is held to.

The base flow leaves about 1,350 + 2,450 = 3,800 hold-repaired endpoints per
tile, and repair stops just above its target. At a 5 ps target about a third
of them (1,270) would fail at 10 ps, more than the whole budget before any
transition repair. The base flow therefore repairs hold to 16 ps at both
levels and in both modes, which is the ECO's 10 ps plus the 4 to 6 ps that a
block loses in flat timing. The slew target of the base flow is chosen from
the first full pass, so that the ECO's expected edits stay under half of its
budget (about 470 per tile at the synthesis count). That pass reports both
counts.

The first full pass (runs/012) left no tile endpoint and one top endpoint
under 16 ps at sign-off, none under 10 ps, and 14 tile nets and one top net
between 100 and 150 ps, against budgets of 1,417 and 397 edits at the
routed instance counts. The slew target of the base flow therefore stays at
the 150 ps limit. After the start-record change (runs/014) the counts are no
endpoint under 16 ps at either level, and 11 tile nets and one top net,
against budgets of 1,494 and 364 edits. Sign-off's extraction reads hold a few ps worse than the
router's (up to 3.7 ps in the tile and 6.1 ps at the top, more where the
clock trees differ), so the hold repair on the routed layouts aims at
19.5 ps in the tile and 22 ps at the top.

Clock trees, macros, pins, the power grid and all flops stay frozen in the
ECO. One tile ECO serves all eight instances, and the top takes its own.

The ECO is a script on each level's signed-off routed database
(``flow/lugenda_tile.aging.tcl``, ``flow/top/aging.tcl``), with constraints
in ``constraints/aging/`` that read the base ones and set the new hold
uncertainty and transition limit. The script marks flops, clock gates, clock
nets and their drivers, macros and tiles as not to be touched, so repair
can only add buffers and resize combinational cells. Its sign-off
configurations (``signoff/lugenda_tile_aging.toml``,
``signoff/lugenda_cst_aging.toml``) keep the base limits, compare the result
with the signed-off layout (ports, clock tree, logic, pins and outline), and
hold the edits to 4% and the moved cells to 2% of the signed-off instances.

Context write-back
~~~~~~~~~~~~~~~~~~

The context store holds 3 x 8 x 198 = 4,752 bits, written back in the one
cycle at the end of S3. One hold buffer on each would cost
4,752 x 0.0729 = 346 um2 (6.1% of the cells) and 4,752 ECO edits, five times
the whole budget. The write-back must therefore meet hold by construction.
The write-back registers and the context banks sit at the same depth of the
clock tree, each behind one clock gate.


Sizing parameter ``ENGINES``
----------------------------

``ENGINES`` sets the engines per tile, and 1 to 3 are accepted. Each engine
adds 8 channels at the same sample rate and one 84 um band of 5 macros. The
specification planned two engines and a tile of about 29,000 cells. The
first synthesis (``runs/001_first_synthesis.rst``) counted 8,136, 15,927 and
23,561 cells at one, two and three engines from the same RTL. The logic is
smaller than the estimate because its datapath stages are narrow. We set
``ENGINES = 3``, the accepted value nearest to the planned size, for
release 1.0 (now the default of the top and the tile), and corrected the planned tile to about 23,600 cells. No
function was added or removed to move the count. The outline, the die, the
scan ports and the budgets above were derived again for three engines.

.. list-table:: ``ENGINES`` and what follows from it
   :header-rows: 1
   :widths: 12 12 14 12 16 12 12

   * - ``ENGINES``
     - channels (8 tiles)
     - cells per tile at synthesis
     - macros per tile
     - macro area per tile (um2)
     - tile sum width
     - engine bands (um)
   * - 1
     - 64
     - 8,136
     - 5
     - 3,115
     - 17
     - 84
   * - 2
     - 128
     - 15,927
     - 10
     - 6,231
     - 18
     - 168
   * - 3 (chosen)
     - 192
     - 23,561
     - 15
     - 9,346
     - 19
     - 252


RTL freeze
----------

The RTL is frozen at commit c16ccb4, after the second review of the plan
changed how the engines start after a reset, how a restart loads a slot and
how the rotation is timed (rows R4-1 to R4-5 of the review table). After
it, every change to ``rtl/`` names its reason, a report, a review finding or
a failing test, in its commit message. Two changes have been made since
then. ``SWAP.armed`` and the ``EPOCH`` register at the top (review finding
R5-1) leave the tile unchanged. ``ENGINES`` as a parameter of the top, with
the derivative's tile cell (review finding R7-1, commit cddc982), leaves
release 1.0's netlists unchanged (see the next section).


The 128-channel derivative
--------------------------

The derivative is the same design at ``ENGINES`` = 2. Each tile serves 16
channels and the block 128, at the same sample rate and with the same top
ports, clocks, modes and register layout as release 1.0. Its two levels are
``lugenda_tile_e2``, the hardened tile, and ``lugenda_cst_e2``, the top. It
is taped out after the revised aging guidance has qualified, so it is closed
from the start at 10 ps of hold uncertainty and a 100 ps signal transition
limit, and it has no aging ECO. Release 1.0 keeps building to its recorded
figures.

No layout of the derivative has been built yet. Every size, count and power
figure in this section is therefore an *estimate*, except where a run is
named, and the derivative's own runs in ``runs/`` replace them.

.. list-table:: Release 1.0 and the derivative
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.0
     - derivative
   * - engines a tile
     - 3
     - 2
   * - channels
     - 24 a tile, 192 in all
     - 16 a tile, 128 in all
   * - SRAM macros
     - 15 a tile, 120 in all
     - 10 a tile, 80 in all
   * - tile sum and top sum
     - 19 and 22 bits
     - 18 and 21 bits
   * - tile cell
     - ``lugenda_tile``
     - ``lugenda_tile_e2``
   * - tile outline
     - 119.7 x 252.7 um, 30,241 um2 (run 016)
     - about 103 x 206 um, at most 21,300 um2
   * - tile height
     - set by three engine bands
     - set by the 1:2 target, with a macro-free row between the two bands
       and the pin strip
   * - die
     - 534.4 x 517.3 um, 276,448 um2 (run 016)
     - about 469 x 424 um, at most 201,000 um2
   * - tile scan chains
     - four of about 2,280 flops (run 014)
     - four of about 1,530 flops
   * - hold uncertainty
     - 5 ps, 10 ps in the aging revision
     - 10 ps from the start
   * - signal transition limit
     - 150 ps, 100 ps in the aging revision
     - 100 ps from the start
   * - placed cells
     - 37,354 a tile, about 308,000 in all (run 016)
     - about 25,300 a tile, about 212,000 in all
   * - power
     - 40.3 mW a tile, 324.9 mW in all (run 016)
     - about 27 mW a tile, about 220 mW in all

Selecting the product
~~~~~~~~~~~~~~~~~~~~~

``ENGINES`` is a parameter of the top and of the tile. The top takes it from
the macro ``LUGENDA_ENGINES`` and instantiates its eight tiles as the cell
named by ``LUGENDA_TILE_CELL``. Without the macros it builds release 1.0
(3 and ``lugenda_tile``). The derivative's design files,
``designs/lugenda_tile_e2.json`` and ``designs/lugenda_cst_e2.json``, define
them as 2 and ``lugenda_tile_e2``. The top passes ``ENGINES`` on to
``CONFIG``, the sum widths, the adder chain and the output stage.

``rtl/lugenda_tile_e2.sv`` is ``lugenda_tile`` at two engines under a cell
name of its own, so the hardened tiles, abstracts and timing views of the
two products can never be mixed. The tile cell carries its own engine
count, so the two macros must agree. A top built with a pair that
disagrees connects tile sums of the wrong width. The derivative's bench
reads ``CONFIG`` and drives every slot negative, so such a mismatch shows
in the sign of the output (review finding R7-1).

Every flow script, check and sign-off configuration must take the tile's
cell name from one flow variable. After the top's synthesis a check confirms that
every tile instance is of the cell whose LEF, Liberty and GDS are read, so
the derivative's top cannot bind release 1.0's tile.

The parameter is an RTL change after the freeze, made for review finding
R7-1 (commit cddc982). Release 1.0's tile and top, synthesized again from
that commit, gave netlists byte-identical to those of run 016.

Sizes
~~~~~

- A trial synthesis of ``lugenda_tile_e2`` (run 017) counts 16,566 cells and
  8,906 um2. That area holds the ten macros at their Liberty area
  (4 x 1,376 + 6 x 82 = 5,996 um2), so the standard cells take 2,910 um2.
  Release 1.0's tile synthesizes to 24,501 cells, and the ratio of the two
  counts is 0.676.
- Release 1.0's routed tile has 6,002 um2 of standard cells with scan, the
  clock tree, hold cells and repair (run 016). In the ratio of the counts
  the derivative's tile has about 6,002 x 0.676 = 4,060 um2.
- The macros cover 4 x 16.72 x 84.0 + 6 x 6.08 x 16.8 = 6,231 um2 of the
  outline.
- At 50% utilization the tile needs (4,060 + 6,231) / 0.5 = 20,580 um2,
  which is 101 x 203 um at 1:2. The specification holds the tile's die to
  at most 21,300 um2, and a 1:2 outline of that area is about 103 x 206 um.
  We plan the tile at that size, which puts the expected utilization at
  about 48%. The room over 20,580 um2 is for placement, not for a larger
  hold repair (review finding R7-5).
- Release 1.0 placed 1.52 cells for every synthesized one (37,354 for
  24,501, with taps, buffers and the clock tree). The derivative's tile is
  then about 16,566 x 1.52 = 25,300 placed cells, and the block about
  8 x 25,300 + 9,400 = 212,000 placed cells and 80 SRAMs, with the top's
  own cells as in 1.0. The same ratio applied to the first synthesis at
  two engines (15,927 cells, run 001) gave about 24,000 a tile and 202,000
  in all. The trial synthesis replaces that figure.

The engine sample is 17 bits as before. Two engines give at most
2 x 46,208 = 92,416 in magnitude, below 2\ :sup:`17`, so the tile sum is
18 bits. Eight tiles give at most 739,328, below 2\ :sup:`20`, so the top
sum is 21 bits. No sum can overflow.

Tile floorplan
~~~~~~~~~~~~~~

The two code-macro bands stack to 2 x 84 + 0.288 = 168.3 um. Release 1.0's
rule, in which the bands set the height and the area sets the width, would
give a tile of about 125 x 168 um (1:1.34). That misses the 1:2 target and
the floorplan check's window, and the die below rests on the 1:2 outline
(review finding R7-4). The derivative's height therefore comes from the 1:2
target, about 206 um, and its width from the area. The 38 um that the bands
leave goes to a macro-free row of engine logic between the two bands and to
the pin strip along the south edge, which faces the spine.

- Engine 0's band lies at the north edge, furthest from the spine, and
  engine 1's band below the macro-free row.
- In each band the E1-B macro stands at the west edge (MY, pins facing
  east) and the E1-C macro at the east edge (R0, pins facing west). That
  leaves about 103 - 2 x 16.72 = 70 um between them, about 60 um after the
  5 um keep-outs at their pin edges. The three parameter macros stand in a
  column at the middle of the band, beside the S1 stage.
- The macro-free row is open to both engines, so neither engine's context
  store and S1 stage are held to the 84 um of its band.
- The pin strip holds the bus slave, the tile sum and the registers at the
  pins. In 1.0 it was sized from its cells at a quarter density, which gave
  four rows (2.16 um, run 003), so most of the 38 um lies between the
  bands. The floorplan report gives both heights.
- The tile has 101 signal pins, two fewer than 1.0 because each tile sum is
  one bit narrower. They stand on M5 along the south edge.

::

   north
   +--------+--------------------------------+--------+
   | E1-B 0 |  engine 0 logic                | E1-C 0 |  84 um
   | (MY)   |  parameter macros              | (R0)   |
   +--------+--------------------------------+--------+
   |          engine logic, no macros                 |
   +--------+--------------------------------+--------+
   | E1-B 1 |  engine 1 logic                | E1-C 1 |  84 um
   | (MY)   |  parameter macros              | (R0)   |
   +--------+--------------------------------+--------+
   |  pin strip: bus slave, tile sum, pin registers   |
   +--------------------------------------------------+
   south: all pins on M5 (faces the spine)
      16.72 um        about 70 um              16.72 um

Top floorplan
~~~~~~~~~~~~~

The top keeps two mirrored rows of four tiles about a 12 um spine, with the
upper row placed R0 and the lower row MX, so every tile's pins face the
spine.

- Width: 10.4 + 4 x 103 + 3 x 12 + 10.4 = about 469 um, with channels of
  at most 12 um between neighbouring tiles and the port strips at the west
  and east edges.
- Height: 2 x 206 + 12 = about 424 um.
- Area: about 199,000 um2, against the specification's limit of
  201,000 um2. A tile of the full 21,300 um2 taller than about 1:2.33 would
  push the die past the limit, although the floorplan check's window still
  allows it.
- The spine has about 469 x 12 = 5,630 um2 and is about 65 um shorter than
  1.0's. The top's own logic is 1.0's with one bit less in the adder chain
  and the gain multiply, about 4,950 logic cells and 9,400 placed. At
  1.0's placed area of 1,254 um2 (run 015) that is about 22% of the spine
  alone, and the channels and port strips add room.
- The ports stand where they stand in 1.0. AXI4-Lite, ``clk``,
  ``ctrl_clk_en``, the resets, ``epoch_strobe`` and scan are on the west
  edge within 40 um of the spine, and the sample output on the east edge.

Layers and the M6 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Layers, grid and pin layers are as in 1.0. The tile keeps one M6 band of 29
tracks (1.856 um) free in every 5.4 um strap period. A tile of about 206 um
holds 38 bands, 70.5 um or 34.2% of its height, so at least a third of
the tile's height is kept free as before. The grid step reports the figure for the built
outline. The top's long east-west wires are 1.0's with one bit less in the
adder chain, about 190, well inside the 38 x 29 = 1,102 reserved tracks
over each row of tiles.

Scan
~~~~

A tile holds about 6,100 flops, 1.0's 9,125 (run 014) in the ratio of the
first synthesis's register counts at two and three engines, 5,998 to 8,960.
The four tile chains are about 1,530 flops each. The top keeps its 32 scan
ports, one for each tile chain, and stitches about 39 of its own flops
ahead of each, so a top chain holds about 1,570 flops, well under 3,000,
and a load takes about 16 us at 10 ns. Two tile chains in series would
hold about 3,060, so the port count could not be halved.

Hold and transition
~~~~~~~~~~~~~~~~~~~

The derivative is timed from the start with 10 ps of hold uncertainty and a
100 ps signal transition limit, in both modes and at both levels. It has no
aging ECO, so no hold margin is kept back for an ECO's edit budget, and
1.0's rule of repairing to 16 ps does not apply.

Sign-off needs hold slack of at least zero at 10 ps. Flat timing across
both levels loses a few ps, and sign-off's extraction reads hold worse than
the router's (in 1.0 up to 3.7 ps in the tile and 6.1 ps at the top). The
routed hold repair therefore aims at the flat-timing loss plus that
correlation, both measured again on the derivative's own clock trees, and
each routed run's record states its target. With 1.0's figures that is 6
to 10 ps of slack over the 10 ps of uncertainty, 16 to 20 ps in all
against 1.0's 5 ps plus 16 ps, so hold cells stay near 1.0's share. 1.0's hold cells, 6.87% of 6,002 um2 or 412 um2 (run
016), scale to about 280 um2 at two engines, under the 8% limit of about
325 um2.

Transition repair aims at the 100 ps limit. In run 015 the routed tile had
11 signal nets and the top none between 100 and 150 ps, so few repairs are
expected. The clock-net limit stays 75 ps. The macro clock advance and the
rule that the context write-back registers and the context banks sit at the
same depth of the clock tree stay as in 1.0.

Power and IR drop
~~~~~~~~~~~~~~~~~

At the specification's figures the macros draw 4 x 3.0 + 6 x 0.6 =
15.6 mW a tile. 1.0's tile drew 40.3 mW with 23.4 mW of macros (run 016),
so 16.9 mW in its cells, and in the ratio of the cell counts the
derivative's cells draw about 11.4 mW. A tile then draws about 27 mW, and
the block about 8 x 27.0 + 2.8 = 220 mW with the top's own 2.8 mW of 1.0.
These figures rest on 1.0's sustained workload and on macro figures that
are the specification's, so they are estimates until the derivative's own
power runs.

The IR-drop limit stays shared as 1% in the tile and 2% at the top. The
bumps of the analysis must be placed for this die, because 1.0's reach
x = 492.5 um, outside it.

Measured
~~~~~~~~

The derivative's first whole sign-off run (run 019) measured the plan's
estimates as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - run 019
   * - tile outline
     - about 103 x 206 um, at most 21,300 um2
     - 100.224 x 201.960 um, 20,241 um2, 1:2.02
   * - tile cells
     - about 4,060 um2, about 25,300 placed
     - 4,135 um2, 26,229 placed, 51.7% routed
   * - macro-free rows
     - about 38 um between the bands and the pin strip
     - two rows of 15.12 um
   * - M6 bands
     - a third of the height
     - 37 bands, 68.67 um, 34.0%
   * - top die
     - about 469 x 424 um, at most 201,000 um2
     - 456.624 x 415.800 um, 189,864 um2
   * - channels, spine
     - at most 12 um
     - 11.66 um, 11.88 um
   * - top cells
     - about 9,400 placed
     - 9,921 placed
   * - whole block
     - about 202,000 to 212,000 placed cells
     - 219,753 placed cells and 80 SRAMs
   * - tile chains
     - about 1,530 flops
     - 1,528 and 1,529 flops, the longest top chain 1,567
   * - hold target over the 10 ps
     - the flat-timing loss plus the measured correlation
     - 6 + 2.0 ps in the tile, 6 + 7 ps at the top (run 018)
   * - hold cells
     - about 280 um2, under 325 um2
     - 177.9 um2, 4.30%
   * - power
     - about 27 mW a tile, 220 mW in all
     - 27.0 mW a tile, 218.7 mW in all
   * - IR drop
     - 1% tile, 2% top
     - 0.49%, 1.27%

The swap-arm fix (release 1.2)
------------------------------

A reading of the released RTL found that an arming write accepted while a
swap is pending can still arm one (review finding R8-1). The slave hands
``arm_write`` to the epoch for one control cycle, which the epoch sees in two
core cycles. When ``swap_pending`` clears between them, the first cycle
ignores the write and the second arms it, although the write was answered
OKAY while pending. Both products' tops carry the fault, and the tiles do
not.

The slave registers ``arm_write`` only while ``swap_pending`` reads 0 at
acceptance, the same sample that refuses a slot write. This is one gate in
front of the ``arm_write`` register and changes no register. Pending rises
only through ``arm_write``, so the epoch's own test of pending then agrees in
both core cycles. The new path from ``swap_pending`` to ``arm_write`` is an
ordinary one-period path, like the slave's refusal of slot writes.

The fix is delivered as a functional ECO on each product's signed-off top,
with the tiles unchanged, under the ECO rules of the aging revision: clock
trees, macros, tiles, pins, the power grid and every flip-flop stay as they
are, with at most 4% of the top's instances added or resized and 2% moved.

.. list-table::
   :header-rows: 1

   * - product
     - start
     - constraints
     - sign-off name
   * - 128 channels (release 1.1)
     - ``lugenda_cst_e2`` as signed off, with ``lugenda_tile_e2``
     - the derivative's (10 ps hold uncertainty, 100 ps transition)
     - ``lugenda_cst_e2_swap_fix``
   * - 192 channels (release 1.0)
     - ``lugenda_cst``'s aging revision, whose layout equals the base top's,
       with the aging tile
     - the aging constraints (10 ps, 100 ps)
     - ``lugenda_cst_swap_fix``

The released RTL, bench, vectors, constraints and scripts stay as they
are, so ``make signoff`` and ``make signoff-e2`` still rebuild releases 1.0
and 1.1. The RTL fix and the new bench run are ``eco/swap_fix.patch``, which
make applies to a copy of the sources in ``build/swap_fix``. Only the slave
and the bench may differ there, because each top's ``levels`` check rests on
its product's tile run on the released RTL. The copy is synthesized as the
released top is, and that netlist is what the fix revision's equivalence is
judged against.

``flow/top/swap_fix.tcl`` serves both tops. It finds the ``arm_write`` and
``swap_pending`` registers by their RTL names, takes ``arm_write``'s
next-state net and the complement of ``swap_pending`` from the pending
register's QN pin, and puts an AND gate between the next-state net and the
register's D pin. Fill is taken out only around the register, and the gate
is legalized beside it with every other cell locked. The three nets whose
pins changed are routed again, and setup and hold through the gate and the
pending register are read in both modes. Repair runs only if one of them
misses its margin, the derivative's 13 ps or 1.0's aging margin of 9 ps.
The script writes the database, DEF, netlist and parasitics, and make times
each mode at SS and FF with the revision's constraints and writes the GDS
and the top's views.

The bench has the twelve runs that the sign-off command allows, so the
directed run ``r8_1_swap_arm`` joins the run
``dr2_swap_commit+ds1_swap_window`` in the fix revisions' design files. The
frozen check keeps the released ECO's items, ``logic`` among them, and
excepts the ``arm_write`` register, under whose name the check reports the
new input (R8-2). A planted fault takes the fix out of the patched copy and
must fail the bench.

In run 023 each ECO added the one gate and moved, resized or removed no
cell, and three nets were routed again. Setup and the worst hold stayed as
signed off (+51.3 and +12.8 ps for 1.0's revision, +73.9 and +9.8 ps for
the derivative's), and the new path from ``swap_pending`` to ``arm_write``
kept +12.9 ps of hold at FF on 1.0's top.
