Tile clock tree, routing, GDS and the first whole sign-off
==========================================================

The RTL that registers both resets at the tile pins (commit 9bb4979) was
synthesized and placed again (``make place-tile``), and the tile then went
through the new stages ``cts-tile``, ``route-tile`` and ``views-tile`` to a
routed DEF, a GDS and timing views from the routed tile. Sign-off ran whole
(``signoff run signoff/lugenda_tile.toml``) twice. The flow used four threads
and sign-off four others.

Synthesis counted 24,207 cells, 8,956 of them registers, and met 888 ps by
18 ps in its own estimate. The placement met the core clock by 15.5 ps
behind its trial tree.

Clock tree
----------

The register tree is built with the macros' clock pins taken off it and a
30 ps bound on skew. Each clock then gets a small tree of its own for its
macro pins, rooted at the clock port (15 pins) or at the output of
``u_ctrl_gate`` (the 9 write clocks), and each macro pin is padded back to a
lead of 50 ps over its registers' mean arrival at the fast corner. The fast
corner sets the lead because hold at a macro input asks 50 ps at every corner
and the fast corner leaves the least of it. Thirteen pads were added.

Two attempts were dropped on the way:

- A buffer at each macro pin, fed from the register tree net whose arrival
  fitted. Near the top band no net was early enough within reach, and the
  taps on long trunk nets moved the registers behind them by up to 40 ps.
- Pads of the smallest buffer. One of them, driving the 25 fF of a macro pin,
  took 35 ps at the fast corner and overshot the lead by half. The pads are
  now ``BUFx6f``, added in rounds.

Arrivals behind the tree, from the placement estimate (ps, mean and spread):

.. list-table::
   :header-rows: 1

   * - registers
     - slow
     - fast
   * - core clock, all
     - 391.6
     - 213.8
   * - context banks (4,704)
     - 383.3 to 400.4, mean 392.0
     - 208.6 to 222.0, mean 214.2
   * - context write-back, core clock (718)
     - 386.7 to 395.5, mean 391.8
     - 207.9 to 218.3, mean 213.6
   * - control clock, all (1,814)
     - 384.0 to 407.9, mean 395.7
     - 207.1 to 229.5, mean 214.9
   * - input and output registers, both clocks
     - 389.9 to 398.0
     - 208.1 to 215.6
   * - code and read-clock macro pins, lead
     - 116 to 150
     - 45 to 55
   * - write-clock macro pins, lead
     - 72 to 80
     - 19 to 29

The context banks and the registers that write them back sit at the same
depth, each bank behind its clock gate. The write clocks of the parameter
macros lead by only 19 to 29 ps at the fast corner, because their tree starts
at the control-clock gate, whose own registers are its only earlier point.
Hold repair covers the rest.

Setup was repaired after the constraints were read again behind the tree, and
hold to 16 ps at both corners with the kit's delay cells. Repair put 4,147
hold buffers, almost all on scan links between flops of different clock-gate
branches, where the skew between the branches and the 5% derates on their
unshared part take most of the 16 ps. Scan enable stays free in the flow, so
the shift paths are repaired with the functional ones.

Routing
-------

The first route of this run left 12 router violations that did not close:

- Five shorts and two spacing faults between tile pins and the ``VSS`` M5
  straps. The pins were placed before the grid, and the straps reach the
  south edge. The floorplan now places the pins after the grid and keeps
  them 0.1 um clear of every strap.
- Four spacing faults at the corners of abutting code macros, where a pin of
  one macro (``rd_out[0]``) lies 0.05 um from the other's obstruction. The
  code macros of neighbouring bands now stand 0.288 um (six M4 tracks) apart,
  inside the 0.72 um that the outline left at the north edge. The outline is
  unchanged, 119.232 x 252.720 um.

Global routing then had no overflow::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2        501698    49698      9.91%     0 / 0 / 0
   M3        723735   145160     20.06%     0 / 0 / 0
   M4        542642   133061     24.52%     0 / 0 / 0
   M5        745685    86208     11.56%     0 / 0 / 0
   M6        269152    37418     13.90%     0 / 0 / 0
   Total    2782912   451545     16.23%     0 / 0 / 0

On global routes hold fell to -2.5 ps at the fast corner (393 endpoints under
16 ps), and two rounds of repair with a route after each brought it back to
13.5 ps. The repair pads only endpoints that miss the margin, because the
default also padded endpoints that met it and put 1,788 buffers on 285
endpoints. A last round aimed at 19 ps was tried and dropped: it took 904
buffers and left 17 endpoints under 16 ps after extraction in place of 95.
Detailed routing ended with no violation. The kit states no antenna rules,
so the antenna check found nothing to repair.

.. list-table:: Core clock at the slow corner, fast-corner hold (ps)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS, fast
     - hold under 16 ps
   * - placement, trial tree
     - +15.5
     - not repaired
     -
   * - clock tree and repair, placement wires
     - +23.8
     - +16.0
     - 0
   * - global routes, before repair
     - +12.0
     - -2.5
     - 393
   * - global routes, after repair
     - +16.5
     - +13.5
     - 34
   * - detailed routes, extracted
     - +22.1
     - +12.4
     - 95
   * - sign-off
     - +31.0
     - +12.4
     - 169

The GDS is the routed DEF streamed with the kit's cell layouts. The SRAM
macros have no layout in the kit and stay empty cells, which sign-off takes
as black boxes. The abstract and the three timing views were written from the
routed tile with its extracted parasitics, one corner a session. The clock to
``tsum_i[0]`` now reads 450 ps at the slow corner, 313 at the typical and
235 at the fast one.

Sign-off
--------

The first whole run failed ``rtl``, ``structure``, ``crossings``, ``equiv``,
``gatesim``, ``power``, ``ir`` and ``parasitics`` on one cause: 598 buffers of
the scan enable tree and the macro clock trees had a net of the same name, and
a Verilog reader refuses that::

   ERROR: Cannot add cell `\macro_clock_pad_1' because a signal with the same
   name was already created

The nets now have names of their own. The run also failed ``record``, since
``runs/signoff.csv`` had no row for the tile. The second run, on the same
layout with the names mended, was made with ``--record`` and wrote the tile's
16 figures there.

The second run ended::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS lugenda_tile: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table:: Sign-off slack (ps), both clocks, TNS 0 everywhere
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +31.0
     - +273.4
     - +329.0
     - +23.8
     - +21.1
     - +12.4
   * - shift
     - +6,697.0
     - +6,785.8
     - +6,833.3
     - +23.8
     - +21.1
     - +12.4

.. list-table:: Other sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - clock skew, port-register skew, clock slew at TT
     - 24.5 ps, 8.0 ps, 38.0 ps
   * - clock latency at SS
     - 369 ps
   * - placed cells, cell area
     - 34,469, 5,798 um2
   * - hold buffers, share of cell area
     - 4,582 cells, 271 um2, 4.7%
   * - wire length, vias
     - 256,009 um, 333,550
   * - router violations, DRC violations
     - 0, 0 (21,581 markers in rules that stock blocks break)
   * - power, of it macros
     - 39.9 mW, 23.4 mW
   * - static IR drop
     - 0.69% (4.83 mV)

The worst setup path is still the power multiply, from
``u_carrier_rotation.rotated_i`` to ``u_power_scale.scaled_i`` of engine 0,
26 cells in one cycle. Paths through the SRAM macros are estimates, since
their views are typical only. The DRC deck ran on 63 of the die's 312
windows. The RTL comparison rests on random cycles for 161 of 28,730 compare
points. Glitch power is not counted.

After the run the GDS is streamed without dates, so that the same DEF gives
the same bytes. The DEF was unchanged, and ``--only drc,lvs,routing`` on the
new GDS passed again (the same 63 windows, the same 21,581 stock markers).

ECO readiness
-------------

Counted from sign-off's timing at the fast corner, and the transitions from
its extraction at the slow corner. Both modes give the same counts, since the
shift mode's hold checks are those of the functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - hold endpoints under 16 ps
     - 169 (168 scan links, 1 macro input)
     - 169
   * - of them context write-back (bank D pins)
     - 0
     - 0
   * - hold endpoints under 14 ps
     - 19
     - 19
   * - hold endpoints under 10 ps
     - 0
     - 0
   * - signal nets over 100 ps and up to 150 ps at SS
     - 9
     - 9

The ECO raises hold uncertainty by 5 ps, and flat timing takes another 4 to
6 ps, so endpoints under about 11 ps fail. There are none, and 19 would if
the flat loss reached 8 ps. The nine slow nets are mostly hold delay cells
(``HB1xp67``, 122 to 127 ps), one resize each. The ECO's expected edits are
therefore about 10, and at most about 30, against a budget of 1,379 (4% of
34,484 instances, macros included), so the base flow's 150 ps transition
target can stay.

Open
----

- 169 endpoints end between 12.4 and 16 ps of hold at the fast corner, under
  the 16 ps that repair aimed at on global routes, because detailed routing
  and extraction moved them by a few ps.
- The scan links took about 4,150 hold buffers, one for nearly every link
  that crosses clock-gate branches. Ordering each chain by clock branch after
  the tree would save most of them.
- Not run here: the top with the new tile views, and the ECO.
