Aging ECO of the signed-off tile and top
========================================

The revised aging guidance raises the hold uncertainty from 5 to 10 ps and
lowers the signal transition limit from 150 to 100 ps. The ECO is a script
on each level's signed-off routed database (run 012), with constraints in
``constraints/aging/`` that read the base ones and add the two new values.
``make aging-tile`` repairs the tile, ``make views-aging-tile`` writes its
abstract and timing views one corner a session, and ``make aging-top``
repairs the top against those views. One tile ECO serves all eight
instances. The runs used the databases of run 012 (commit ad0b3ed) and the
scripts of this commit.

Flops, clock gates, the clock nets and the cells that drive them, the
macros and the tiles are marked as not to be touched, so repair can only add
buffers and resize combinational cells on data nets. Filler cells come out
before repair and go back after it. The repair works on the router's
extracted parasitics and routes and extracts again after each round. It
aims at 4 ps of hold over the new uncertainty in the tile and 9 ps at the
top, the largest differences seen between the router's extraction and
sign-off's at the fast corner (3.7 ps in the tile and 8.6 ps at the top's
worst endpoint, run 012).

Before the ECO
--------------

Timed with the ECO's constraints on the router's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - hold at FF, 10 ps uncertainty
     - +14.5 ps
     - +17.1 ps
   * - hold endpoints under 10 ps of slack
     - 0
     - 0
   * - signal nets over 100 ps at SS
     - 16
     - 1

Sign-off's extraction of the base tile had 14 such nets (run 012), and the
router's extraction of the same layout 16.

The ECO
-------

.. list-table:: Edits against the ECO's limits
   :header-rows: 1

   * - level
     - instances at the start
     - added
     - resized
     - edits, 4% allowed
     - moved, 2% allowed
   * - tile
     - 35,447
     - 3
     - 14
     - 17 of 1,417
     - 0 of 708
   * - top
     - 9,942
     - 1
     - 0
     - 1 of 397
     - 0 of 198

Repair found no hold endpoint under its margin at either level. It resized
14 drivers and buffered three nets in the tile, and buffered one net at the
top. No cell moved, and the router left no marker and no open.

.. list-table:: After the ECO, router's extraction, ECO constraints (ps)
   :header-rows: 1

   * - level
     - setup, SS
     - hold, FF
     - nets over 100 ps
   * - tile
     - +24.3
     - +10.0
     - 0
   * - top
     - +36.4
     - +17.1
     - 0

The tile's worst hold endpoint after the ECO is the write data of a
parameter macro (``g_engine[2].u_engine.u_param0.u_macro/wdata_in[27]``, which
asks 50 ps of hold), at +10.0 ps. Before the ECO no endpoint was under
+14.5 ps. The cells of that path are unchanged, so the difference lies in its
wires and their new extraction.

Sign-off
--------

``signoff run signoff/lugenda_tile_aging.toml --record``, after a first run
that failed only ``record``, since ``runs/signoff.csv`` had no row for the
revision::

   PASS  frozen       6 of 6 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS lugenda_tile_aging: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

``signoff run signoff/lugenda_cst_aging.toml --record``, with the revised
tile's views and GDS, after the tile's run had passed. A first run without
``--record`` was stopped during drc, since it would have failed ``record``
as the tile's first run did::

   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed, 2820 s
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS lugenda_cst_aging: 31 passed; not applicable: antenna,
   rebuilt, record

.. list-table:: Sign-off of the revision
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup, SS
     - +32.4 ps
     - +52.0 ps
   * - hold, FF, 10 ps uncertainty
     - +10.8 ps
     - +8.8 ps
   * - cells added, resized, moved
     - 3, 14, 0
     - 1, 0, 0
   * - nets rerouted
     - 15
     - 2
   * - static IR drop
     - 0.69%
     - 1.47%
   * - DRC, router violations
     - 0, 0
     - 0, 0

Both worst hold endpoints lost about 5 ps to the new uncertainty and
nothing to the ECO: the tile's is the parameter macro input above
(+10.8 ps), the top's the scan link listed as ``hold-repair-top`` in
``signoff/pending`` (+13.8 ps in run 012, +8.8 ps now).

Own checks
----------

The own checks ran on the two revision runs' netlists and parasitics, with
the ECO's constraints (the variables of ``make aging-checks``), and every
item passed:

.. list-table::
   :header-rows: 1

   * - check
     - tile
     - top
   * - flat timing, func, SS setup and FF hold
     - +32.1 ps setup, +8.8 ps hold (the top's scan link), +10.7 ps inside the tiles
     -
   * - SLVT share
     - 6.2%
     - 17.6%
   * - hold-buffer area
     - 5.59%
     - 3.64%
   * - clock transition at SS
     - 71.5 ps
     - 60.0 ps
   * - outline, channels, M6 bands, chains
     - as in run 012
     - as in run 012
   * - scan flush of the routed netlists
     - 8,956 bits
     - 72,970 bits
   * - four-state reset simulation of the routed netlists
     - 8 control outputs known
     - (both levels in one run)

Flat timing reports one port path under 0 ps of hold at FF, from
``s_axi_bready`` to ``u_axi_slave.rvalid_q`` (-0.2 ps). The script leaves
port paths to the sign-off command, because it measures the port budgets
from the mean clock arrival of the tiles' registers as well as the top's,
and sign-off's ``slack`` check, which judges the port budgets, passed.

Open
----

- ``make signoff`` now runs the ECO and its sign-off after the base, but has
  not yet run whole with it. The runs above are its targets run one by one
  on the databases of run 012.
- The top's scan link from run 012 stays under the base flow's 16 ps hold
  target (+8.8 ps at the ECO's 10 ps uncertainty).
- The port hold path that flat timing reads at -0.2 ps, above.
