Tile outline of three bands and its first placement
===================================================

We synthesized the tile from the RTL that registers the control bus at the
tile pins, gave it the new outline and placed it with the placement script as
it stood. The slack figures are at the slow corner behind a trial clock tree
that the report session builds and does not keep, with the constraints read
again as after a tree. Each run used four threads.

Synthesis gave 23,747 cells, 8,954 of them registers, and 13,267.7 um2 with the
macros. Its estimate met 888 ps by 4 ps.

Outline
-------

The pin strip's logic no longer has a strip of its own above the pins. It
sits in the southern engine band, between that band's two code macros, and the
height is the three bands rounded up to an even number of rows (468 rows).
The width follows from 50% utilization of the cells as they will be after the
scan swap, the tree and repair (synthesized area plus 652.7 um2 of scan
flops, times 1.15).

.. list-table::
   :header-rows: 1

   * - outline
     - core (um)
     - aspect
     - utilization expected
     - pins
   * - before
     - 110.592 x 272.160
     - 1:2.46
     - 49.9%
     - south edge, 110.6 um
   * - now
     - 118.800 x 252.720
     - 1:2.13
     - 50.0%
     - south edge between the southern code macros, 85.4 um

The code macros stand on the south edge, so the 135 pins lie between them,
from 16.72 to 102.08 um. The 125 registers and clock gates of the bus slave,
the tile sum and the pin registers are held to a region 2.16 um high along the
south edge, 5 um clear of the macros' pin edges.

Placement with the old script
-----------------------------

::

   ideal clocks
   wns max -259.2
   tns max -615.0
   clocks propagated through a trial tree
   wns max -304.1
   tns max -3343.8
   worst slack min -52.8

The control clock had nothing failing (worst +122.1 ps, on ``scan_en``).
We timed the same placement again with every failing endpoint listed. Its
tree, built anew, gave -306.7 ps, and the endpoints fell into a few kinds:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
     - launch / capture clock (ps)
     - stages
   * - ``request_data`` to ``wd_in`` of the code macros
     - 11
     - -306.7
     - 386 / 343
     - 17
   * - ``rst_core_n`` to ``addr_in``, ``ce_in``, ``we_in``
     - 28
     - -108.7
     - 387 / 222
     - 16
   * - ``slot`` to ``addr_in``
     - 5
     - -105.1
     - 384 / 212
     - 16
   * - ``request_address`` to ``addr_in`` and ``ce_in``
     - 14
     - -75.1
     - 386 / 206
     - 16
   * - ``scan_en`` to ``u_ctrl_gate`` test enable
     - 1
     - -15.8
     - 387 / 106
     - 3
   * - carrier rotation to power scaling
     - 7
     - -12.2
     - 377 / 326
     - 25

Diagnosis
---------

- The tree builder put the code macros on short branches of their own, so
  they were clocked 40 to 180 ps ahead of the registers. Every path into a
  code macro lost that much, far more than the planned 50 ps.
- The script repaired slew and load but not setup. A ``request_data`` bit
  reaches about 72 loads in all three bands (code macros, staging, start
  states, parameter pages), and was left as a chain of 15 and more buffers
  and inverters over 280 um, 1,064 ps from clock to macro pin.
- At a target density of 0.6 the placer gathered the logic in the middle of
  the tile. Engine 0's registers spread from 108 to 222 um, far into the band
  of engine 1, and no cell stood within 15 um of the pin edge of engine 0's
  E1-B macro or 20 um of its E1-C macro.
- The scan enable had the tree that repair left: 891 buffers, with the
  enable reaching flops through 3 to 14 of them.
- ``rst_core_n`` still reaches the code macros' ``addr_in``, ``ce_in`` and
  ``we_in``, through the commit logic of ``lugenda_code_commit`` (``fire``
  and ``refuse``), without a register on the way. That is an RTL matter and
  was reported with the path of run 004.

Run 004 takes up the first four. Not run here: hold repair, routing and the
fast corner.
