Own checks: first runs and bad inputs
=====================================

The project's own checks of the targets that the sign-off command does not
measure ran for the first time, through ``flow/checks.mk``. Their default
inputs are the routed layouts and the sign-off runs of both levels (final
netlists, SS and FF parasitics). No sign-off run of either level exists yet,
so with the defaults every check that reads one fails on the missing files,
as it should:

::

   FAIL inputs    mode func, corner slow, missing TOP_NETLIST build/signoff/lugenda_cst/layout/final.v, ...
   FAIL inputs    level tile, missing SPEF build/signoff/lugenda_tile/parasitics/SS.spef
   FAIL reset_check routed: missing build/signoff/lugenda_tile/layout/final.v build/signoff/lugenda_cst/layout/final.v

We then pointed the checks at the route stages' own netlists and extracted
parasitics of both levels (the tile routed first, the top routed against its
abstract), and before those existed at the routed tile with the placed top of
run 007. Each check was also shown to fail on a bad copy of a good input. The
copies and logs are kept in ``build/checks``.

Flat timing
-----------

``flow/flat_timing.tcl`` links the top's netlist with the tile's, reads the
top's parasitics and the tile's once for each of the eight instances
(``read_spef -path``), and reads the top's constraints after them, one
session a mode and corner. It judges every path between registers and
macros. Paths from and to the top's ports are only counted: their budgets
count from the mean clock arrival of the top's own registers, and a flat
session takes the tiles' registers into that mean.

.. list-table:: Both levels routed, the route stages' extraction
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - port paths failing
   * - func, slow
     - +22.1
     - +24.4
     - 0
   * - func, fast
     - +402.2
     - +12.4
     - 0
   * - shift, slow
     - +8,728.8
     - +24.4
     - 0
   * - shift, fast
     - +9,256.9
     - +12.4
     - 0

::

   PASS setup    worst 22.1 ps at u_tile6/g_engine[0].u_engine.u_power_scale.scaled_i[7]$_DFF_P_/D, 0 endpoints failing
   PASS hold     worst 12.4 ps at u_tile4/g_engine[2].u_engine.u_start_states.g_slot[0].g_half[1].state[22]$_DFF_P_/SI, ...

The worst paths lie inside the tiles, and they equal the tile's own route
report (setup +22.1 ps, hold +24.4 and +12.4 ps), so this top costs the tiles
nothing in flat timing. Each session took about 20 s on four threads. With
the placed top instead, hold missed by 44.4 ps (slow) and 28.5 ps (fast) on
scan links of the top's own registers, which the top's placement does not
repair. The first development run, with both levels placed, gave
-18.7 ps of setup on the top's output stage, as run 005 reported for the top
alone.

Bad inputs:

- The tile's SPEF cut to half of its nets: ``FAIL parasitics 145888 loaded
  nets without parasitics``.
- The top's SPEF given as the tile's: ``FAIL parasitics not read: STA-1644``.

Targets at each level
---------------------

``flow/check_targets.tcl`` measures the SLVT share, the hold buffer area, the
clock transition at the slow corner and the M6 bands of the routed tile. The
floorplan check then runs on the same layouts for the outline, channels, pins
and chains. Both levels routed, the route stages' extraction:

.. list-table::
   :header-rows: 1

   * - item
     - tile
     - top
     - limit
   * - SLVT share of cells
     - 6.3% (2,185 of 34,469)
     - 22.0% (2,210 of 10,041)
     - 25%
   * - hold buffer area
     - 4.68% (4,582 cells, 271.3 of 5,798.1 um2)
     - 2.73% (474 cells, 36.3 of 1,329.0 um2)
     - under 8%
   * - clock transition, SS
     - 70.6 ps
     - 53.9 ps
     - 75 ps
   * - M6 bands free of tile wires
     - 46 bands, no shape inside
     -
     -
   * - utilization, aspect
     - 50.7%, 1:2.12
     -
     - about 50%, about 1:2
   * - widest channel, spine
     -
     - 11.66 um, 11.88 um
     - 12 um

A hold buffer is counted by its name. The router's hold repair names every
buffer and delay cell it adds ``hold`` with a number (304 of 304 in a trial
repair on the placed tile), and no other step uses that name. The clock
transition limit is in the constraints (``set_max_transition -clock_path
75``), but the timer's limit report leaves it out: with the limit set to
10 ps, ``report_check_types -max_slew`` named no clock pin. The script
therefore reads the slew of every pin on a clock net, and fails when a clock
net has no parasitics.

An earlier routed tile failed that item. Its 15 clock nets
``macro_clock_pad_*`` and ``macro_clock_root_*`` had the names of instances,
and the reader took their SPEF nodes for the instances' pins
(``STA-1652 pin macro_clock_pad_5:21 not found``). The sign-off command's
timing logs of that tile show the same warnings for the scan enable tree. The
flow has since given those nets names of their own.

Bad inputs, each a copy of the routed tile's DEF, timed with estimated wires:

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - every cell swapped to its SLVT twin
     - ``FAIL slvt_share 100.0% (34469 of 34469 cells)``
   * - the unnamed logic cells renamed ``hold0N``
     - ``FAIL hold_buffer_area 32.40% (18692 cells named hold*)``
   * - every leaf clock buffer replaced by ``BUFx2``
     - ``FAIL clock_transition worst 263.3 ps at clkbuf_5_5_0_clk/A``
   * - one M6 segment of net ``_00002_`` moved into a band
     - ``FAIL m6_band_wires ... 1 shapes in the bands {_00002_ at y 30.592}``
   * - the placed tile (no wires)
     - ``FAIL m6_band_wires 46 bands, 0 routed nets``
   * - the top with the SPEF of an older placement
     - ``FAIL clock_transition ... 84 clock nets without them``

Four-state reset check
----------------------

``tb/reset_check_tb.sv`` holds both resets for 40 cycles, releases them
together and checks the eight control outputs in each of the next 400
cycles, with ``ctrl_clk_en`` toggling and no bus traffic. It ran in the
four-state simulator, the netlists with the kit's cell models (copies renamed
for the LVT and SLVT flavours). Every run passed: the RTL (1 s), the
synthesized netlists (7 s), the placed netlists (10 s) and the route stages'
netlists of both levels (7 s).

Bad inputs:

- The AXI4-Lite slave with the reset of ``slverr_q`` removed:
  ``ERROR: cycle 8 after the release: s_axi_bresp is x0`` and
  ``RESET CHECK FAIL: 800 unknown values in 400 cycles after the release``.
- The synthesized top with that register's D input tied to ``1'bx``: the
  same failure.

Scan shift flush
----------------

Each netlist is written from its DEF, ``tb/scan/scan_chains.py`` traces
every chain from ``scan_in`` through buffers, inverters and SDFH flops to
``scan_out`` (into a tile and out again at the top), and the bench loads each
chain with its own pseudo-random pattern of twice its length at 10 ns, with
``scan_en`` high, and compares the second half at ``scan_out``, inverted
where the chain has an odd number of inversions. Cells come from the slow
Liberty, and the clock gates from ``tb/scan/clock_gate_cells.v``.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains
     - bits compared
     - build, flush
   * - placed tile
     - 4 of 2,239 flops
     - 8,956
     - 2 min, 3 s
   * - routed tile
     - 4 of 2,239 flops
     - 8,956
     - 2 min, 2 s
   * - placed top with placed tiles
     - 32 of 2,280 and 2,281 flops
     - 72,970
     - 12 min, 73 s
   * - routed top with routed tiles
     - 32 of 2,280 and 2,281 flops
     - 72,970
     - 10 min, 70 s

The chain lengths agree with the stitching log (2,239 flops a tile chain)
and with the floorplan check (longest top chain 2,281). Verilator refuses an
instance that has the name of a net, as 598 instances of the earlier routed
tile did, so the netlist step gives such instances a suffix before the build.
The sign-off command's netlist simulation stopped on one of them in that tile
(``Cannot add cell `\macro_clock_pad_1' because a signal with the same name
was already created``).

Bad inputs:

- The chain table with chain 2 one flop longer: ``SCAN FLUSH FAIL: 1099 of
  8957 bits wrong``.
- The test enable of the tile's control clock gate tied low: ``SCAN FLUSH
  FAIL: 4528 of 8956 bits wrong``.
- The SI pin of one flop tied low: ``FAIL chains lugenda_tile: scan_in[3]:
  0 scan loads after 1314 flops``.

Not run
-------

- Flat timing, the targets and the routed reset check on the sign-off
  command's own netlists and parasitics, which do not exist yet. The figures
  above rest on the route stages' extraction.
- The clock transition at the fast corner, which no target asks for.
