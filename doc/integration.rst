Integration notes
=================

``lugenda_cst`` takes one core clock, the phase of the chip's control clock,
two resets, the sample-epoch strobe and an AXI4-Lite master, and delivers one
16-bit I/Q sample every 8 core cycles to the DAC interface block, the sum of
its 192 channels (128 on the derivative). The chip carries two instances, one per RF output. Port
timing is given on the constraints page and port behaviour on the interface
page. Sizes marked *estimate* are the plan's, derived from the first
synthesis. The records of the placement runs in ``runs/`` give the measured
outlines.


Clock and reset hook-up
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - port
     - connect to
     - requirement
   * - ``clk``
     - chip core clock, 1.125 GHz
     - Running whenever a reset is asserted or released. It is the only
       clock input.
   * - ``ctrl_clk_en``
     - a register on the core clock in the chip clock unit
     - High in each core cycle that ends at a rising edge of the chip's
       control clock (see below). It toggles in every cycle, also while
       either reset is asserted.
   * - ``rst_n``
     - core reset
     - Asynchronous, active low. Held low for at least 8 core cycles.
   * - ``s_axi_aresetn``
     - control (AXI4-Lite) reset
     - Asynchronous, active low. Held low for at least 8 control cycles
       (16 core cycles).
   * - ``epoch_strobe``
     - timing unit
     - One core cycle high per sample epoch. Strobes after the one that
       starts the engines must come a multiple of 8 core cycles after it,
       and both subsystems of the chip must get the same strobe in the same
       cycle.
   * - ``s_axi_*``
     - AXI4-Lite master on the chip's control clock
     - 32-bit whole-word accesses only (no WSTRB, no PROT).
   * - ``sample_data``, ``sample_valid``
     - DAC interface block
     - Core clock. I in [31:16], Q in [15:0].
   * - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - chip test controller
     - 32 chains of about 2,270 flops (*estimate*), shifted at 100 MHz.
       Chain 4t + i holds chain i of ``u_tile{t}`` and, ahead of it, a share
       of the top's own flops.

Both resets are sampled by two-stage synchronizers on the running clock,
since no register in the block has an asynchronous reset. A shorter pulse, or
one given while ``clk`` is stopped, may be missed. The AXI4-Lite ready and
valid outputs are the exception, since the raw ``s_axi_aresetn`` forces them
low at once. Each domain may be reset alone. Software can load codes and
parameters while ``rst_n`` is held, and a write to a core-domain register is
answered with SLVERR until the core leaves reset.

Starting the sample stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the engines are idle and ``sample_valid`` stays low. The
first swap starts them, and its strobe times the rotation, so the two
subsystems give their samples in the same cycles when both are started by
the same strobe. The two subsystems are armed by two bus writes, and a
strobe can fall between them or before both. A subsystem whose arm is taken
by a later strobe than the one its start records were written for starts
one epoch late, and its output lags by one epoch. ``SWAP.armed`` and
``EPOCH`` show which strobe took each arm. Software starts the two
subsystems A and B for the strobe *T* of its own time base as follows, and
issues every access only after the previous one has been answered:

1. Hold ``rst_n``. Load the code memories and, for every slot of page 1
   (the shadow page), the whole parameter row, with ``CONTROL.restart`` set
   for the slots that run and type 0 for the others. Write the start record
   of every running slot with its state at strobe *T*.
2. Release ``rst_n``, and wait until ``STATUS`` shows the core domain out of
   reset in both subsystems.
3. Poll ``EPOCH`` of A until its count changes at the strobe before *T*.
   Then read ``EPOCH.count`` of A and of B (*cA* and *cB*), and arm A and B
   through ``SWAP``. Each arming write must be answered OKAY.
4. Wait until ``SWAP.armed`` reads 0 in both. Subsystem A started from
   strobe *T* exactly when its ``EPOCH.swap`` equals *cA* + 1 (modulo
   2\ :sup:`16`), and B likewise with *cB* + 1.
5. If either differs, pick a later strobe *T*, wait until ``SWAP.pending``
   reads 0 in both, and write every running slot's start record for the new
   *T* in both subsystems. Write the whole row of every slot into both
   shadow pages as in step 1, since the shadow page is now one that may
   never have been written. Then go back to step 3. The restarts of that
   swap set every running slot of both subsystems from its record at the
   same sample, so the outputs are in step again.
6. The first sample comes 32 cycles after the strobe that took the arms.
   ``SWAP.pending`` clears when the restarts are done, and the next page can
   then be written.

Steps 3 and 4 read and write five times between two strobes. At most 64
control cycles per access, that needs strobes more than 640 core cycles
apart, and the epochs of the timing unit are far longer. Step 3 arms just
after a strobe, so a strobe falls between the two arms only if the bus is
held up for a whole epoch, and step 4 then finds it.

A single subsystem checks its own start with steps 3 to 5 alone. A change of
satellite or a jump of code or carrier phase is made the same way at any
later swap, by writing the slot's start record and setting its restart bit
in the shadow page, and is checked in the same way. A restart bit stays set
in its page, so software writes ``CONTROL`` with the bit clear into every
page that carried a restart before that page is swapped in again.

The phase of ``ctrl_clk_en``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block makes its control clock itself, by clock gates on ``clk`` enabled
from ``ctrl_clk_en``. The AXI4-Lite master must run on the chip's control
clock (562.5 MHz, divided from the core clock and synchronous to it), and
``ctrl_clk_en`` must mark the core cycles that end at its rising edges:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - core cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - chip control clock at the end of the cycle
     - rises
     - falls
     - rises
     - falls
     - rises
     - falls
   * - ``ctrl_clk_en``
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0

If the enable is one cycle off, every internal control edge falls on the
chip's falling edge, and the AXI4-Lite inputs keep 35 ps of their 923 ps
window. Static timing cannot show this, because the SDC fixes the generated
clock's edges. The chip's own simulation should check, as our testbench does,
that every AXI4-Lite output changes only at a rising edge of the chip's
control clock.


Floorplan and abstracts
-----------------------

The top is about 532 x 516 um (*estimate*), with AXI4-Lite, ``clk``,
``ctrl_clk_en``, the resets, the epoch strobe and the 65 scan pins on the
west edge within 40 um of the die's horizontal centre line, and the sample
output on the east edge. It routes signals on M1 to M7 and carries its
supply mesh on M8 and M9, fed from bumps on a 50 um grid for each rail.

The tile abstract (``lugenda_tile``, about 119 x 252 um, *estimate*)
matters only to whoever rebuilds the top:

- Signal pins lie on the south edge on M5, between the two code macros that
  stand on that edge, and supply pins are the M6 straps.
- The obstructions cover M1 to M6 except 46 horizontal M6 bands of 29
  tracks (1.86 um), one in each 5.4 um strap period. The tile's grid step
  reports them as 85.38 um of the tile's 252.72 um (33.8%). These bands are
  open for the top's wiring and hold nothing of the tile.
- A tile is placed R0 in the upper row and MX in the lower row, so that its
  pins face the spine. No other orientation is planned or timed.


Hand-off views
--------------

The files handed over for each revision are described on the hand-off page.


What the chip must not do
-------------------------

- Derive ``ctrl_clk_en`` from the control clock through logic, or let its
  phase drift from the table above.
- Feed a control clock into the block, or run the AXI4-Lite master on any
  clock but the chip's control clock.
- Stop ``clk`` while a reset is asserted or released.
- Declare the paths between ``clk`` and the AXI4-Lite ports asynchronous, or
  put a false path on the raw ``s_axi_aresetn`` path, whose delay is bounded
  by a written exception.
- Route inside a tile except in its reserved M6 bands, place a tile in
  another orientation, or move its pins.
- Change one tile instance alone. One tile ECO serves all eight.
- Time the block with views written in a session that held several corners,
  since such views mix the corners' clock-to-output delays.
