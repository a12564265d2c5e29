Interface
=========

Lugenda-CST is seen by the chip through one clock, two resets, an AXI4-Lite
slave, the epoch strobe and the sample output. This page gives what is seen
at those ports and in the registers, cycle by cycle where it matters, and the
bit-exact arithmetic of the sample stream. The reference model in ``model/``
follows this page, and the testbench checks against the model.

Conventions
-----------

- Cycle *n* is the core-clock period that starts at rising edge *n* of
  ``clk``. A signal that is high in cycle *n* is sampled at edge *n* + 1.
- ``>>`` on a signed value is an arithmetic shift, which rounds towards minus
  infinity. Sums wrap modulo the stated width unless saturation is stated.
- A binary chip or data value *d* is sent as the level 1 - 2\ *d*, so 0 is +1
  and 1 is -1.
- Bit fields are written ``[high:low]``. Reserved bits are written as zero and
  read as zero.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.1261 GHz (0.888 ns)
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, asynchronous, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - control-domain reset, asynchronous, active low
   * - ``ctrl_clk_en``
     - in
     - 1
     - control-clock phase, high in each core cycle that ends at a rising
       edge of the chip's control clock (every second cycle)
   * - ``epoch_strobe``
     - in
     - 1
     - sample epoch, one core cycle high
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - both
     -
     - AXI4-Lite write channels: ``awvalid``, ``awready``, ``awaddr[19:0]``,
       ``wvalid``, ``wready``, ``wdata[31:0]``, ``bvalid``, ``bready``,
       ``bresp[1:0]``
   * - ``s_axi_ar*``, ``s_axi_r*``
     - both
     -
     - AXI4-Lite read channels: ``arvalid``, ``arready``, ``araddr[19:0]``,
       ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``sample_data``
     - out
     - 32
     - I in [31:16], Q in [15:0], two's complement
   * - ``sample_valid``
     - out
     - 1
     - high for one cycle with each sample
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - scan chains, stitched in the layout. Chain 4 *t* + *i* holds chain
       *i* of tile *t*, ahead of it a share of the top's own flops.

The AXI4-Lite channels are timed by the control clock, which is ``clk``
divided by two with its rising edges at the ends of the cycles in which
``ctrl_clk_en`` is high. Every AXI4-Lite output is registered on that clock,
so it changes only at a control-clock rising edge, with one exception: while
``s_axi_aresetn`` is low, ``awready``, ``wready``, ``arready``, ``bvalid`` and
``rvalid`` are low in the same cycle in which the reset is asserted.

The slave has no WSTRB and no PROT signals. Every write stores a whole
32-bit word, and the two low address bits are ignored.

Control clock and resets
------------------------

``ctrl_clk_en`` must toggle in every cycle, in functional mode and in either
reset. The control clock runs through both resets, so the bus can be used
while the core domain is held in reset.

Each reset is synchronized in its own clock domain by two stages. The
synchronized reset then reaches the logic through a fixed number of register
stages, the same for every tile. Each reset must be held low for at least
8 cycles of its own clock (16 core cycles for ``s_axi_aresetn``), so that it
reaches every register before it is released. An AXI4-Lite master must drop
its valid signals while ``s_axi_aresetn`` is low, as the protocol requires.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - cleared
     - kept
   * - ``rst_n`` (core)
     - engine contexts, slot rotation (the engines stop until the next swap),
       slot, tile and output sums, output pipeline, ``GAIN`` (to 0x4000),
       active page (to page 0), swap arm and swap pending, ``EPOCH``
     - parameter pages, start records, signal types and restart flags,
       reload states, code memories, everything on the control clock
   * - ``s_axi_aresetn`` (control)
     - AXI4-Lite slave, control bus, the tiles' bus slaves and code staging
       registers
     - everything that shapes the sample stream, which keeps running unchanged

While the core domain is in reset:

- ``sample_valid`` is low, and ``epoch_strobe`` is ignored.
- Parameter and start-record writes and code-memory writes are performed.
  A code word commits at once, because no engine reads the code memory.
  A commit already waiting when ``rst_n`` is asserted completes under the same
  rule.
- An access to a core-domain register (``GAIN``, ``SWAP``, ``EPOCH``) is
  answered with SLVERR and has no effect. A read returns zero.

While the control domain is in reset, the slave accepts nothing and gives no
response. A write accepted and not yet answered when ``s_axi_aresetn`` is
asserted may or may not be performed, a code word's fourth write included.
After ``s_axi_aresetn`` rises, the slave takes no access for up to
8 control cycles, and an access presented earlier waits for ready.

The rules for the core domain in reset apply to an access by the state of
the reset when the access reaches the addressed logic, a few cycles after it
is accepted. An access accepted within 16 core cycles before or after
``rst_n`` rises or falls may therefore be answered under either rule (a code
word committed at once or by its slot's turn, a ``GAIN``, ``SWAP`` or ``EPOCH`` access
performed or answered SLVERR, a slot-register write landing in either page).

Starting the engines
--------------------

After a core reset the engines are *idle*. They take no turns, give no
samples (``sample_valid`` stays low), hold their contexts at the reset
values and read no code memory, and a code word commits at once, as in
reset. The bus is used as usual: software writes the shadow page (page 1)
and the start records, then arms a swap once ``rst_n`` has risen.

The first swap after the core reset starts the engines. For its strobe high
in cycle *E*, the first rotation's boundary is cycle *E* + 8, that rotation
runs on the new page with its restarts, and its sample has ``sample_valid``
high in cycle *E* + 32. Samples are numbered from 0 at that sample. A strobe
with no swap armed leaves the engines idle.

The start is timed from the strobe alone, not from the release of
``rst_n``, so two subsystems that share ``rst_n`` and ``epoch_strobe`` and are
started by the same strobe give their samples in the same cycles, whichever
clock edge each synchronizer took the reset on.

Sample stream
-------------

Each tile holds ``ENGINES`` engines (3), and each engine serves eight slots,
one slot per cycle. A *rotation* is eight consecutive cycles in which slots 0
to 7 of every engine take one *turn* each, all engines and all tiles in
lockstep. The first cycle of a rotation is its *boundary*. Every rotation
gives one sample, and ``sample_valid`` is high 24 cycles after the boundary
of the rotation that made it, so exactly every eighth cycle (140.625 MS/s at
1.125 GHz).
Slot *s* of engine *e* in tile *t* is channel ``8 ENGINES t + 8 e + s``, so the
block has 64 ``ENGINES`` channels (192).

Epoch strobes must come a whole number of rotations (a multiple of 8
cycles) after the strobe that started the engines. Every swap then takes
effect at the same point of the rotation, and two subsystems started by the
same strobe take every later swap at the same sample.

A core reset stops ``sample_valid`` and clears ``sample_data`` within
16 core cycles after ``rst_n`` falls. Otherwise ``sample_data`` changes only
in cycles in which ``sample_valid`` is high.

Parameter pages and the swap
----------------------------

Every slot has a parameter row in each of two pages. The engines read only
the *active* page, and the bus writes only the other one, the *shadow* page.
Software writes the shadow page and arms a swap through ``SWAP``. The next
``epoch_strobe`` then makes the shadow page active in every tile at the same
rotation boundary:

- For a strobe high in cycle *E* with a swap armed, on the rotation grid,
  the new page applies to every sample whose ``sample_valid`` is high in a
  cycle at or after *E* + 32, and the old page to every earlier sample. A
  strobe off the grid swaps at the first rotation boundary at or after
  *E* + 8, so the new page applies from a sample between *E* + 32 and
  *E* + 39.
- The arm is cleared by that strobe. ``SWAP.pending`` stays set from the arming
  write until the swap and its restarts have taken effect in every tile, at
  most 40 cycles after the strobe. The active-page bit changes in the cycle
  in which pending clears.
- While ``SWAP.pending`` is set, a write to a slot register (a parameter row
  or a start record) is answered with SLVERR and not performed.
- A strobe with no swap armed, or a second strobe while a swap is pending,
  has no effect other than counting in ``EPOCH.count``. An arming write
  while a swap is pending is answered OKAY and has no effect. Releases 1.0
  and 1.1 break this rule in one cycle (see the erratum below).
- A strobe that comes while the arming write is in progress may or may not
  take it. A write whose response has been given is always taken.
- ``SWAP.armed`` is set by the arming write and cleared by the strobe that
  takes the arm. For a strobe high in cycle *E* it reads 0 from cycle
  *E* + 2.

``EPOCH.count`` counts the strobes that the core domain has seen since the
core reset, with or without an arm, on the grid or off it. A strobe in the
first 16 cycles after ``rst_n`` rises or falls may or may not be counted,
but a strobe that takes an arm is always counted. ``EPOCH.swap`` holds the
count of the strobe that took the last arm. It is zero until the first swap,
and after a swap taken by the strobe that wrapped the count to zero.
Both change in cycle *E* + 2 for a strobe high in cycle *E*, and both are
read in one word, so ``EPOCH.count - EPOCH.swap`` (modulo 2\ :sup:`16`) is
the number of strobes since the last swap. Two subsystems that share
``rst_n`` and ``epoch_strobe`` read the same difference at the same time
exactly when the same strobe took their last arms, whatever their counts.
Software also learns which strobe took its own arm by reading
``EPOCH.count`` before the arming write.

A slot whose ``CONTROL.restart`` bit is set in the new page is restarted by
its first two turns after the swap, from its start record (see the turn
below). The bit stays set in that page until software writes ``CONTROL``
again, so every later swap to the same page restarts the slot again. The
start record is not paged. It is written between swaps and is
read only by a restart, so a change of satellite, code phase or carrier
phase takes effect exactly at the swap that restarts the slot.

Turn of a slot
--------------

Context
~~~~~~~

Each slot has a context of 198 bits, held in flops and cleared by the core
reset, and four 14-bit reload states.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - field
     - bits
     - meaning
   * - ``code_phase``
     - 48
     - fraction of the current chip, unsigned, 2\ :sup:`-48` chip a unit
   * - ``carrier_phase``
     - 32
     - carrier phase, 2\ :sup:`-32` cycle a unit
   * - ``lfsr0`` to ``lfsr3``
     - 4 x 14
     - LFSR registers, bit *i* is stage *i* + 1
   * - ``chip``
     - 14
     - index of the current chip in the code period (the code pointer of a
       memory code)
   * - ``symbol``
     - 14
     - [13:9] index of the navigation bit in the buffer, [8:0] index of the
       code period within the secondary-code cycle
   * - ``nav``
     - 32
     - navigation buffer, current bit in [31]
   * - ``chip_a``, ``chip_b``
     - 2
     - current chips of the two codes
   * - ``reload0`` to ``reload3``
     - 4 x 14
     - states that a reload copies into ``lfsr0`` to ``lfsr3``, the PRN's
       chip-0 states. Loaded only by a restart, kept through both resets
       and undefined until the slot's first restart after power-up.

Signal types
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 12 50

   * - type
     - signal
     - length *L*
     - cycle *C*
     - codes
   * - 0
     - off
     -
     -
     - none, the slot gives zero and its context is held
   * - 1
     - GPS L1 C/A, BPSK
     - 1023
     - 20
     - LFSR, *n* = 10
   * - 2
     - GPS L5, I and Q
     - 10230
     - 20
     - LFSR, *n* = 13
   * - 3
     - Galileo E5a, I and Q
     - 10230
     - 100
     - LFSR, *n* = 14, and the slot's CS100 code from its code memory
   * - 4
     - Galileo E5, AltBOC
     - 10230
     - 20
     - LFSR, *n* = 14
   * - 5
     - Galileo E1 B/C, BOC(1,1)
     - 4092
     - 25
     - memory
   * - 6
     - Galileo E1 B/C, CBOC
     - 4092
     - 25
     - memory
   * - 7 to 15
     - reserved
     -
     -
     - treated as type 0

Types 5 and 6 are the memory-code types. The others are LFSR types.

LFSR feedback taps, as stage numbers (the exponents of the feedback
polynomial):

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - type
     - ``lfsr0``
     - ``lfsr1``
     - ``lfsr2``
     - ``lfsr3``
   * - 1
     - 3, 10
     - 2, 3, 6, 8, 9, 10
     - 3, 10
     - 2, 3, 6, 8, 9, 10
   * - 2
     - 9, 10, 12, 13
     - 1, 3, 4, 6, 7, 8, 12, 13
     - 9, 10, 12, 13
     - 1, 3, 4, 6, 7, 8, 12, 13
   * - 3
     - 1, 6, 8, 14
     - 4, 5, 7, 8, 12, 14
     - 1, 6, 8, 14
     - 4, 5, 7, 8, 12, 14
   * - 4
     - 1, 6, 8, 14
     - 4, 5, 7, 8, 12, 14
     - 4, 11, 13, 14
     - 2, 5, 8, 9, 12, 14

Types 0, 5, 6 and the reserved types have *n* = 14 and no taps, so a step
shifts in zeros. A step of an LFSR register *r* of length *n* forms *f* as
the XOR of its stages at the taps, then sets ``r = {r[n-2:0], f}`` and
clears bits [13:n].
Its output is stage *n*, ``r[n-1]``. A reload copies the reload state with
bits [13:n] cleared. The PRN is chosen by the reload states alone.

Secondary codes, first chip first. NH10 and NH20 are GPS L5's, and the
others are the Galileo codes of the Galileo OS SIS ICD (section on secondary
codes), CS20 of E5a-I, CS4 of E5b-I and CS25 of E1-C, the same for every
satellite.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - name
     - chips
   * - NH10
     - 0000110101
   * - NH20
     - 00000100110101001110
   * - CS20
     - 10000100001011101001
   * - CS4
     - 1110
   * - CS25
     - 0011100000001010110110010

The E5a-Q code CS100 differs from satellite to satellite. Software writes
it for each type-3 slot as word 0 of the slot's E1-C code (see the code
memory below): chip *i* of CS100 is bit *i* of that word, for *i* from 0 to
99, and bits 100 to 127 are not read. The ICD gives CS100_1 as
83F6F69D8F6E15411FB8C9B1C in hexadecimal, first chip in the most
significant bit, so bit 0 of the word is 1.

Steps of a turn
~~~~~~~~~~~~~~~

A turn reads the slot's context and its row of the active page, writes the
context back and gives one complex value *y*. Names with a prime are the
values written back.

1. Restart. If the new page has ``restart`` set for the slot, its first two
   turns after the swap load the context from the slot's start record
   instead, and each gives *y* = 0. This happens whatever the type, type 0
   included. The type (and with it *n*) is the new page's.

   - First turn: ``chip`` takes ``START_CHIP``, ``lfsr0`` to ``lfsr3`` take
     the ``START_LFSR`` states with bits [13:n] cleared, and ``reload0`` to
     ``reload3`` take the ``RELOAD`` states. ``symbol``, ``nav``, ``chip_a``
     and ``chip_b`` are held, and both phases become undefined.
   - Second turn: ``code_phase`` takes ``START_PHASE`` * 4, ``carrier_phase``
     takes ``START_CARRIER``, ``symbol`` takes ``START_SYMBOL`` and ``nav``
     takes ``START_NAV``. ``chip_a`` and ``chip_b`` take chip ``chip`` of the
     E1-B and E1-C codes (memory types, ``chip`` at most 4,091) or else the
     outputs of the registers, ``out(lfsr0) ^ out(lfsr1)`` and
     ``out(lfsr2) ^ out(lfsr3)``. ``chip`` and the LFSR registers are held.

   The slot's third turn is its first ordinary turn, and adds its rates to
   the start phases. For an LFSR code started at chip *k*, the ``START_LFSR``
   states are the registers' states at chip *k* and the ``RELOAD`` states
   those at chip 0.
2. Off. For type 0 and the reserved types the context is held and *y* = 0.
3. Phases. ``code_phase' + carry * 2^48 = code_phase + 4 * CODE_RATE`` and
   ``carrier_phase' = carrier_phase + CARRIER_RATE mod 2^32``.
4. Code step, only when ``carry`` is 1. A *wrap* is a step with
   ``chip >= L - 1``.

   - Wrap: ``chip' = 0``, every LFSR register is reloaded from its reload
     state, and ``symbol`` is updated (below).
   - Other steps: ``chip' = chip + 1`` and every LFSR register steps.
     For type 2 only, when ``chip = 8189``, ``lfsr0`` and ``lfsr2`` are
     reloaded instead of stepped (the XA short cycle).
   - LFSR types: ``chip_a' = out(lfsr0') ^ out(lfsr1')`` and
     ``chip_b' = out(lfsr2') ^ out(lfsr3')``.
   - Memory types: ``chip_a'`` and ``chip_b'`` are chip ``chip'`` of the
     slot's E1-B and E1-C codes.

   Without a carry, ``chip``, the LFSR registers, ``symbol``, ``nav``,
   ``chip_a`` and ``chip_b`` are held.
5. Symbol update at a wrap, with *p* = ``symbol[8:0]`` and
   *k* = ``symbol[13:9]`` before the update:

   - ``symbol[8:0]' = 0`` if *p* >= *C* - 1, else *p* + 1.
   - A navigation step is due when types 1 and 4 have *p* = 19, type 2 has
     *p* = 9 or *p* = 19, type 3 has *p* mod 20 = 19, and at every wrap of
     types 5 and 6. An E5a-I symbol therefore lasts 20 code periods.
   - On a navigation step with *k* = 31: ``nav' = NAV_WORD`` and *k*' = 0.
     On any other navigation step: ``nav' = nav << 1`` and *k*' = *k* + 1.

6. Data bits, with *p*' the new ``symbol[8:0]`` and *m* = ``nav'[31]``:

   .. list-table::
      :header-rows: 1
      :widths: 15 40 45

      * - type
        - *dA*
        - *dB*
      * - 1
        - ``chip_a' ^ m``
        - 0
      * - 2
        - ``chip_a' ^ NH10[p' mod 10] ^ m``
        - ``chip_b' ^ NH20[p']``
      * - 3
        - ``chip_a' ^ CS20[p' mod 20] ^ m``
        - ``chip_b' ^ CS100[p']``
      * - 4
        - ``chip_a' ^ CS20[p'] ^ m``
        - ``chip_b' ^ CS4[p' mod 4]``
      * - 5, 6
        - ``chip_a' ^ m``
        - ``chip_b' ^ CS25[p']``

   A secondary-code index at or beyond the code's length counts as chip 0.
   The levels are *a* = 1 - 2 *dA* and *b* = 1 - 2 *dB*.
7. Subcarriers, from *f* = ``code_phase'[47:40]`` (an 8-bit fraction):

   - ``sc1`` = +1 if ``code_phase'[47]`` is 0, else -1 (BOC(1,1)).
   - ``sc6`` = +1 if ``((f * 12) >> 8)`` is even, else -1 (BOC(6,1)).
   - AltBOC quarter *q* = ``(2 * chip'[0] + ((f * 6) >> 8)) mod 4``,
     ``scc`` = +1 for *q* in {0, 3}, else -1, and ``scs`` = +1 for *q* in
     {0, 1}, else -1.
8. Baseband *(bI, bQ)*:

   .. list-table::
      :header-rows: 1
      :widths: 15 45 40

      * - type
        - *bI*
        - *bQ*
      * - 1
        - 64 *a*
        - 0
      * - 2, 3
        - 64 *a*
        - 64 *b*
      * - 4
        - 32 ``scc`` (*a* + *b*)
        - 32 ``scs`` (*b* - *a*)
      * - 5
        - 32 ``sc1`` (*a* - *b*)
        - 0
      * - 6
        - 61 ``sc1`` (*a* - *b*) / 2 + 19 ``sc6`` (*a* + *b*) / 2
        - 0

   The halves in type 6 are exact, so *bI* is one of ±61 and ±19.

   Type 4 carries E5a-I and E5b-I only, each with its secondary code,
   without pilots or E5b-I data, not the ICD's four-component signal.
9. Carrier rotation, with *j* = ``carrier_phase'[31:24]``,
   ``COS[j] = round(511 cos(2 pi j / 256))`` and
   ``SIN[j] = round(511 sin(2 pi j / 256))`` (nearest integer, no value falls
   on a half):

   - ``rI = (bI * COS[j] - bQ * SIN[j]) >> 6``
   - ``rQ = (bI * SIN[j] + bQ * COS[j]) >> 6``

10. Power scaling: ``yI = (rI * POWER) >> 11`` and
    ``yQ = (rQ * POWER) >> 11``, each within -5,776 to 5,775 (14 bits),
    since ``|rI|`` and ``|rQ|`` never exceed 722.

Sums and output
~~~~~~~~~~~~~~~

- The engine sample is the sum of the eight *y* of a rotation, 17 bits
  signed. The tile sum adds the engines, 17 + ceil(log2(``ENGINES``)) bits
  (19 at three engines). The top adds the eight tile sums, 22 bits at three
  engines. No sum can overflow.
- Output: ``I = sat16((SUM_I * GAIN + 8192) >> 14)``, Q alike, where
  ``sat16`` clamps to -32,768 and 32,767. ``GAIN`` = 0x4000 passes the sum
  unchanged.

Code memory
-----------

Each engine holds an E1-B and an E1-C code of 4,096 chips for each slot, of
which chips 0 to 4,091 are used by the memory types. A type-3 slot reads
word 0 of its E1-C code as its CS100 code, in every turn. Chip *m* lies in word *m* >> 7, bit
*m* mod 128, and each 128-bit word is written as four 32-bit parts, part *i*
holding bits [32 *i* + 31 : 32 *i*]. The code memory cannot be read from the
bus.

- Parts 0 to 2 are stored in the engine's staging register and answered
  OKAY at once. The staging register holds one value for each part, whatever
  slot, word or code the part was written for.
- A write of part 3 commits the word: parts 0 to 2 from the staging register
  and part 3 from the write, to the code, slot and word of the part-3
  address.
- The commit is made in the target slot's own turn, and only if the page
  that is active in that turn has a type for the slot that reads no code
  memory (``CONTROL.type`` not 3, 5 or 6). Then the write is answered OKAY.
  Otherwise nothing is written and the write is answered SLVERR.
- While the core domain is in reset or the engines are idle, the commit is
  made at once and answered OKAY.

Software therefore loads a code, or a CS100 word, while the slot is off or
on type 1, 2 or 4 in the active page, and then swaps it in.

Address map
-----------

Byte addresses, 20 bits. Every register is 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - address
     - region
   * - 0x00000 to 0x00014
     - top registers
   * - 0x80000 + 0x10000 *t* + 0x4000 *e*
     - tile *t* (0 to 7), engine *e* (0 to ``ENGINES`` - 1): slot
       registers at offset 0x100 *r* + 0x20 *s* + 4 *w*, row *r* (0 the
       parameter row, 1 and 2 the start record), slot *s* (0 to 7), word
       *w* (0 to 5, and 0 to 4 in row 2)
   * - same base + 0x2000
     - code memory: offset 0x2000 + 0x1000 *c* + 0x200 *s* + 0x10 *word* +
       4 *part*, code *c* (0 E1-B, 1 E1-C, whose word 0 is also the CS100
       code of a type-3 slot), slot *s*, word 0 to 31, part 0 to 3

Any other address, including an engine at or beyond ``ENGINES``, slot
register offsets with bits [12:10] set or row 3, and words 6 and 7 of every
row and word 5 of row 2, is answered SLVERR with no effect.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 12 58

   * - offset
     - name
     - access
     - domain
     - fields
   * - 0x00
     - ``ID``
     - RO
     - control
     - 0x4C430100
   * - 0x04
     - ``CONFIG``
     - RO
     - control
     - [3:0] tiles (8), [7:4] ``ENGINES``, [15:8] channels
       (64 ``ENGINES``)
   * - 0x08
     - ``STATUS``
     - RO
     - control
     - [0] core domain in reset. Once it has read 0, every later access
       to ``SWAP``, ``GAIN`` and ``EPOCH`` is performed, until ``rst_n`` is
       asserted again. A read accepted within 16 core cycles after ``rst_n``
       falls may still read 0, and the accesses after it may then be
       answered SLVERR.
   * - 0x0C
     - ``SWAP``
     - RW
     - core
     - write: [0] = 1 arms a swap (no effect while one is pending).
       Read: [0] pending, [1] active page, [2] armed
   * - 0x10
     - ``GAIN``
     - RW
     - core
     - [15:0] output gain, unsigned, reset 0x4000
   * - 0x14
     - ``EPOCH``
     - RO
     - core
     - [15:0] ``count``, strobes since the core reset, [31:16] ``swap``,
       the count of the strobe that took the last arm

A new ``GAIN`` applies to every sample whose ``sample_valid`` is high 8 or
more cycles after ``bvalid`` of the write, and to no sample before the write
was accepted.

Slot registers
~~~~~~~~~~~~~~

Every slot register is write-only and reads as zero. Row 0 writes the slot's
row of the shadow page.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - word
     - name
     - fields
   * - 0
     - ``CODE_RATE_LO``
     - [31:0] code rate bits [31:0]
   * - 1
     - ``CODE_RATE_HI``
     - [13:0] code rate bits [45:32]. The rate is chips per turn in units of
       2\ :sup:`-46`, so it stays below one chip per turn.
   * - 2
     - ``CARRIER_RATE``
     - [31:0] carrier phase step, 2\ :sup:`-32` cycle a unit
   * - 3
     - ``POWER``
     - [13:0] amplitude scale, unsigned
   * - 4
     - ``NAV_WORD``
     - [31:0] next navigation word, sent from bit 31 down
   * - 5
     - ``CONTROL``
     - [3:0] type, [4] restart

Rows 1 and 2 hold the slot's start record, which a restart loads in its
first and second turn. The record is kept through both resets and is
undefined after power-up, like the pages.

.. list-table::
   :header-rows: 1
   :widths: 8 8 18 66

   * - row
     - word
     - name
     - fields
   * - 1
     - 0
     - ``START_LFSR01``
     - [13:0] ``lfsr0``, [29:16] ``lfsr1`` at the start chip
   * - 1
     - 1
     - ``START_CHIP``
     - [13:0] start value of ``chip``
   * - 1
     - 2
     - ``START_LFSR23``
     - [13:0] ``lfsr2``, [29:16] ``lfsr3`` at the start chip
   * - 1
     - 3
     - ``RELOAD2``
     - [13:0] ``reload2``
   * - 1
     - 4
     - ``RELOAD01``
     - [13:0] ``reload0``, [29:16] ``reload1``
   * - 1
     - 5
     - ``RELOAD3``
     - [13:0] ``reload3``
   * - 2
     - 0
     - ``START_PHASE_LO``
     - [31:0] ``START_PHASE`` bits [31:0]
   * - 2
     - 1
     - ``START_PHASE_HI``
     - [13:0] ``START_PHASE`` bits [45:32]. The code phase counts in
       2\ :sup:`-46` chip, like the code rate.
   * - 2
     - 2
     - ``START_CARRIER``
     - [31:0] start carrier phase, 2\ :sup:`-32` cycle a unit
   * - 2
     - 3
     - ``START_SYMBOL``
     - [13:0] start value of ``symbol``
   * - 2
     - 4
     - ``START_NAV``
     - [31:0] start value of ``nav``

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - access
     - response
   * - unmapped address
     - SLVERR, no effect, read data zero
   * - ``GAIN``, ``SWAP`` or ``EPOCH`` while the core domain is in reset
     - SLVERR, no effect, read data zero
   * - a slot register write while ``SWAP.pending`` is set
     - SLVERR, not written
   * - code part 3 whose slot has type 3, 5 or 6 in the active page
     - SLVERR, not written
   * - read of a write-only register or of the code memory
     - OKAY, data zero
   * - any other access
     - OKAY

Bus order
---------

The slave takes one transaction at a time and answers it only after the
addressed logic has acted.

- When idle, the slave raises ``awready`` and ``wready`` together for one
  control cycle at a control edge at which ``awvalid`` and ``wvalid`` are
  both high, or else ``arready`` at one at which ``arvalid`` is high. A write
  and a read that meet are therefore taken write first.
- An access is accepted at the next control edge, its handshake. Every rule
  on this page that names acceptance refers to that edge.
- ``bvalid`` and ``rvalid`` stay high until ``bready`` or ``rready``. Nothing
  new is accepted before that handshake.
- Every access is answered within 64 control cycles.

Tile boundary
-------------

The tile ``lugenda_tile`` is hardened once and placed eight times. Its ports
are all on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 6 10 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_core_n``, ``rst_ctrl_n``
     - in
     - 1
     - synchronized resets, synchronous in their domains
   * - ``ctrl_clk_en``
     - in
     - 1
     - control-clock phase, delayed by an even number of cycles at the top
   * - ``cbus_valid``
     - in
     - 1
     - request, one control cycle high, taken from the second control cycle
       after ``rst_ctrl_n`` rises; ``cbus_write``, ``cbus_addr[13:0]``
       (byte address [15:2]) and ``cbus_wdata[31:0]`` are held until the
       response
   * - ``cbus_resp_valid``
     - out
     - 1
     - response, one control cycle high, 2 to 7 control cycles after the
       request, with ``cbus_resp_error``, which is zero when
       ``cbus_resp_valid`` is low. Every tile register is write-only, so the
       top answers reads of a tile with data zero.
   * - ``epoch_swap``
     - in
     - 1
     - one core cycle high, the same cycle in every tile
   * - ``tsum_valid``, ``tsum_i``, ``tsum_q``
     - out
     - 1, 19, 19 (1, 18, 18 on the derivative)
     - tile sum, signed, high 16 cycles after the rotation boundary
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - 1, 4, 4
     - four scan chains

A running tile pages over at the first rotation boundary at least two cycles
after ``epoch_swap`` is high. An idle tile starts with its first rotation
boundary two cycles after ``epoch_swap``. The top answers the top registers
itself, refuses slot register writes while a swap is pending, and sends
every other access to the addressed tile.

The 128-channel derivative
--------------------------

The derivative ``lugenda_cst_e2`` is the same block with two engines in
every tile. Its ports, clocks, resets, bus order, register layout, start
and swap rules and sample arithmetic are those given above for
``ENGINES`` = 2. This section lists what software and the chip see
differently from release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.0
     - derivative
   * - ``ENGINES``
     - 3
     - 2
   * - channels
     - 192, 24 a tile
     - 128, 16 a tile
   * - ``ID``
     - 0x4C430100
     - 0x4C430100
   * - ``CONFIG``
     - 0x0000C038 (tiles 8, ``ENGINES`` 3, channels 192)
     - 0x00008028 (tiles 8, ``ENGINES`` 2, channels 128)
   * - tile sum, ``tsum_i`` and ``tsum_q``
     - 19 bits
     - 18 bits
   * - top sum
     - 22 bits
     - 21 bits
   * - tile cell
     - ``lugenda_tile``
     - ``lugenda_tile_e2``

Reading the configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` is the same in both products, so software tells them apart by
``CONFIG``. It reads the tile count, the engine count and the channel count
from ``CONFIG`` and derives every channel's address from them. Slot *s* of
engine *e* in tile *t* is channel ``8 ENGINES t + 8 e + s``, which is
``16 t + 8 e + s`` on the derivative.

Software must not assume 24 channels a tile. Mapped that way, only
channels 0 to 15 reach their own slots. Every other channel of the
derivative either reaches engine 2, which is answered SLVERR, or lands on
another channel with an OKAY response. Channel 24, for example, is slot 0
of engine 1 in tile 1 on the derivative, but software that assumes 24 a
tile writes slot 0 of engine 0 in tile 1, which is channel 16.

Sums
~~~~

The engine sample is 17 bits as in 1.0. Two engines give a tile sum of at
most 2 x 46,208 = 92,416 in magnitude, which 18 bits hold, and eight tiles
a top sum of at most 739,328, which 21 bits hold. No sum can overflow, and
the output is ``sat16((SUM_I * GAIN + 8192) >> 14)`` as before. The sample
timing does not change: ``sample_valid`` is high 24 cycles after the
boundary of the rotation that made the sample, and 32 cycles after the
strobe of the first swap.

Addresses of engine 2
~~~~~~~~~~~~~~~~~~~~~

Engine 2 of every tile exists in 1.0 and not in the derivative, where it is
an engine at or beyond ``ENGINES`` and so unmapped. Its region is
0x88000 + 0x10000 *t* to 0x8BFFF + 0x10000 *t*. Within it, the addresses
that 1.0 maps are the slot registers at 0x88000 + 0x10000 *t* +
0x100 *r* + 0x20 *s* + 4 *w* and the code memory at 0x8A000 +
0x10000 *t* + 0x1000 *c* + 0x200 *s* + 0x10 *word* + 4 *part*, with the
fields as in the address map. The other addresses of the region are
unmapped in both products.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - access in engine 2
     - release 1.0
     - derivative
   * - slot register write
     - OKAY and written to the shadow page or the start record, or SLVERR
       while ``SWAP.pending`` is set
     - SLVERR, nothing written
   * - slot register read
     - OKAY, data zero
     - SLVERR, data zero
   * - code part 0 to 2 write
     - OKAY, stored in engine 2's staging register
     - SLVERR, no staging register changes
   * - code part 3 write
     - committed and answered OKAY, or SLVERR when the slot has type 3, 5
       or 6 in the active page, by the rules of the code memory
     - SLVERR at once, nothing committed
   * - code memory read
     - OKAY, data zero
     - SLVERR, data zero

Every access to engine 2 on the derivative is answered SLVERR with read data
zero, and nothing changes. No parameter page, start record, staging
register, code memory or top register is written, the sample stream is not
affected, and the access waits for no slot's turn. The tile's decode gives
the answer, in the same way as for any other unmapped address in a tile, so
the outcome is the same whether the core domain is in reset, the engines are
idle or running, or a swap is pending. A slot register write while
``SWAP.pending`` is set is refused by the top before it reaches the tile,
with the same SLVERR and no effect.

Erratum of releases 1.0 and 1.1
-------------------------------

In the released revisions, an arming write of ``SWAP`` that is accepted at
the last control edge at which ``SWAP.pending`` reads 1 is answered OKAY and
still arms a swap. The slave hands the write to the core domain for one
control cycle, which is two core cycles, and pending clears before the
second. For a strobe high in cycle *E* that took an arm, this is a write
accepted at the control edge of *E* + 31, or of *E* + 32 when *E* + 31 is not
a control edge. ``SWAP.armed`` and ``SWAP.pending`` are then set, the next
strobe swaps the pages, and slot writes are refused with SLVERR while that
swap is pending. A write accepted at any other edge behaves as this page
says. Release 1.2 corrects it: the slave takes an arming write only while
pending reads 0 at acceptance.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - product
     - revision
     - arming write while pending
   * - 192 channels
     - release 1.0, base (``lugenda_cst``) and aging (``lugenda_cst_aging``)
     - may arm, at one control edge
   * - 128 channels
     - release 1.1 (``lugenda_cst_e2``)
     - may arm, at one control edge
   * - 192 channels
     - release 1.2 (``lugenda_cst_swap_fix``)
     - no effect
   * - 128 channels
     - release 1.2 (``lugenda_cst_e2_swap_fix``)
     - no effect

Software for releases 1.0 and 1.1 arms a swap only after it has read
``SWAP.pending`` as 0. Pending rises only through an arming write, so a
write that follows that read is always accepted after pending cleared and
arms as this page says. The same software runs unchanged on release 1.2.
