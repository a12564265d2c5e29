Hand-off
========

Lugenda-CST is handed to chip integration in two revisions of the same
design. The base revision is the database signed off with 5 ps of hold
uncertainty and a 150 ps transition limit. The aging revision is the ECO of
that database for the revised aging guidance, signed off with 10 ps and
100 ps. Each revision has the tile (``lugenda_tile``, one layout placed eight
times) and the top (``lugenda_cst``, which contains the tiles). The chip
carries two instances of the top, one per RF output.

Every layout, view, netlist and parasitics file is built by the Makefile
from committed scripts, and none of them is committed. The constraints and
ECO scripts are copies of committed files. ``make signoff`` builds both levels of both
revisions from a clean checkout, runs the sign-off of each and ends with
``make handoff``, which gathers the files below into ``build/handoff/``.
``make handoff`` alone rebuilds whatever layout or view is out of date, and
takes the netlists and parasitics from the last sign-off runs. It stops
when a file is missing or when a sign-off run judged a GDS other than the
one it gathers.


What is delivered
-----------------

Both revisions carry the same views. Each level has a folder of its own
under ``build/handoff/base/`` and ``build/handoff/aging/``, and each
revision has an ``eco/`` folder with the scripts that made it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - view
     - files in each level's folder
     - base revision, from
     - aging revision, from
   * - GDS
     - ``lugenda_tile.gds``, ``lugenda_cst.gds``
     - ``make route-tile``, ``make route-top``
     - ``make aging-tile``, ``make aging-top``
   * - abstract
     - ``lugenda_tile.lef``, ``lugenda_cst.lef``
     - ``make views-tile``, ``make views-top``
     - ``make views-aging-tile``, ``make views-aging-top``
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``make views-tile``, ``make views-top``
     - ``make views-aging-tile``, ``make views-aging-top``
   * - netlist
     - ``LEVEL.v``
     - ``make signoff-tile``, ``make signoff-top``
     - ``make signoff-aging-tile``, ``make signoff-aging-top``
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - ``make signoff-tile``, ``make signoff-top``
     - ``make signoff-aging-tile``, ``make signoff-aging-top``
   * - SDC
     - ``constraints/``, modes ``func`` and ``shift``
     - committed files
     - committed files, in ``constraints/aging/``
   * - ECO scripts
     - ``eco/`` of the revision
     - run by ``make eco-tile``, ``make eco-top``
     - run by ``make aging-tile``, ``make aging-top``

The views in detail:

- **GDS.** The tile's layout holds the SRAM macros (``fakeram_256x128`` and
  ``fakeregfile_32x46``) as empty cells, because the kit has no layout for
  them. The top's GDS contains the tiles' own GDS of the same revision.
- **Abstract.** The tile's LEF shows its pins on the south edge and closes
  M1 to M6 except the 46 horizontal M6 bands that the top routes in, which
  it shows open. The top's LEF closes every layer that the top uses. The
  ECO moved no pin, so the abstracts of the two revisions are the same.
- **Liberty.** One file per corner: slow (SS, 0.63 V, 100 C), typical (TT,
  0.7 V, 25 C) and fast (FF, 0.77 V, 0 C). Each is written in a session
  that holds that corner alone, because with several corners loaded every
  view gets the slow corner's clock-to-output. The constraints are read
  without the inputs' driving cell, which the model would otherwise count
  into every arc. The top's views are timed with the tile's view of the
  same corner and revision. Arcs count from the ``clk`` pin and include the
  level's clock tree, whose insertion delay the files give as clock tree
  path arcs. The tile registers its control-bus inputs at its pins on its
  own control clock, so their arcs are setup and hold checks against
  ``clk``. The files carry no power. The SS and FF files are estimates
  (see below).
- **Netlist.** The sign-off run's final Verilog, with the scan chains
  stitched, four in each tile and 32 at the top.
- **SPEF.** The sign-off run's extraction at SS, TT and FF. The kit has
  one set of extraction rules for every corner, so the three files of a
  level are the same.
- **SDC.** One file per mode and level, with the files it reads, in the
  folders they read them from. The aging files in ``constraints/aging/``
  read the base files one folder up and add the revised hold uncertainty
  and transition limit.
- **ECO scripts.** The base revision's scripts are the hold ECO stages on
  the routed layouts, ``flow/lugenda_tile.eco.tcl`` and
  ``flow/top/eco.tcl``, which repair hold to the 16 ps margin that the
  aging ECO needs. The aging revision's are ``flow/lugenda_tile.aging.tcl``
  and ``flow/top/aging.tcl``, which repair the signed-off databases for the
  constraints in ``constraints/aging/``. Each set comes with the scripts
  that it sources, the constraints that it reads and the router's option
  procedures (``tools/layout_options.tcl``). The make rules that run them
  are in ``flow/flow.mk``, ``flow/top.mk`` and ``flow/aging.mk`` of the
  same commit. In runs 015 and 016 the aging ECO changed 12 instances of
  the tile, against 1,494 allowed, and none of the top, against 378, and
  moved none. The top's aging revision is therefore the signed-off top's
  layout with the revised tiles. The sign-off command's frozen check
  cannot judge a layout equal to its start, so that revision is not signed
  off (see the README).

A top timed only with the tile's Liberty leaves out the paths inside the
tiles. We check flat timing across both levels with our own script
(``make flat-timing``), and a chip team that times the block flat should
read each level's netlist and SPEF the same way, the tile's SPEF once for
each of the eight instances.

Reading the constraints
~~~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the level's own
registers. The constraint files take that reference from the sign-off
command's SDC procedure ``at_mean_arrival``, which they source from its
installed place (``/opt/signoff/sdc.tcl``), so a chip team needs that file
to read them. The procedure gives the plain clock unless the Tcl variable
``::clock_tree_built`` is 1 when the file is read, so a routed netlist must
be timed with that variable set before ``read_sdc``.


The manifest
------------

``build/handoff/MANIFEST`` states where the files come from:

- the commit of the checkout that ran ``make handoff`` (``git rev-parse
  HEAD``), and whether that checkout was clean or which files it had
  changed
- the time it was written
- for each revision and level, the sign-off run that the netlist and SPEF
  come from, its verdict, and that the run judged the GDS handed over
- the SHA256 checksum of every file, which ``sha256sum -c MANIFEST`` checks
  in ``build/handoff/``

The commit and the runs of a hand-off are those in its manifest, not the
ones named on this page. A hand-off written from a checkout with changes,
or with a verdict other than SIGNOFF PASS, is not a release.


The 128-channel derivative
--------------------------

The derivative is handed over in one revision, closed at 10 ps of hold
uncertainty and a 100 ps transition limit from the start. ``make
signoff-e2`` builds it from a clean checkout, runs the sign-off of both its
levels and the own checks, and ends with ``make handoff-e2``, which gathers
the same views as the 192-channel product's into ``build/handoff_e2/derivative/`` with a
``MANIFEST`` of its own. The folders are named after the cells:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - files
     - from
   * - tile
     - ``lugenda_tile_e2.gds``, ``.lef``, ``_slow.lib``, ``_typical.lib``,
       ``_fast.lib``, ``.v``, ``_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the tile's flow and the sign-off run ``lugenda_tile_e2``
   * - top
     - ``lugenda_cst.gds``, ``.lef``, ``_slow.lib``, ``_typical.lib``,
       ``_fast.lib``, ``.v``, ``_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the top's flow and the sign-off run ``lugenda_cst_e2``
   * - both
     - ``constraints/`` (``*_e2.func.sdc`` and ``*_e2.shift.sdc`` with the
       1.0 files they read) and ``eco/`` (the post-route hold ECO stages)
     - committed files

The tile's cell is ``lugenda_tile_e2`` in every view, so it cannot be bound
in place of the 192-channel product's ``lugenda_tile``: its tile sums are 18 bits
against 19, and the top's synthesis stops when the netlist's tile cell and
the abstract, Liberty or GDS it is built with disagree. The top module is
``lugenda_cst`` in both products. Software tells them apart by ``CONFIG``
(0x00008028 on the derivative).

The derivative's figures at the workload (run 025,
``runs/025_release_1_3_make_signoff.rst``), in the functional mode at TT and
0.888 ns with all 128 channels active:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - level
     - power
     - static IR drop
     - share of the limit
   * - tile, each of eight
     - 27.3 mW, of it 15.6 mW macros
     - 0.33%
     - 1%
   * - top, one subsystem with its tiles
     - 220.8 mW, of it 2.7 mW its own cells
     - 1.26%
     - 2%

The port budgets, clocking, resets and the start of two subsystems are
the 192-channel product's, and the sections below hold for the derivative too. The
estimates that rest on the SRAMs' typical-only views hold for it in the
same way.


The swap-fix revisions
----------------------

The swap fix corrects the arming of a swap while one is pending (the
erratum on the interface page) in both products, by a functional ECO on the
top alone. **Integrate release 1.3 as its swap-fix revisions**: the fix
revision's top with the tile of the revision that it starts from.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - product
     - top
     - tile
   * - 192 channels
     - ``build/handoff/swap_fix/lugenda_cst/``, sign-off run
       ``lugenda_cst_swap_fix``
     - the aging revision's, ``build/handoff/aging/lugenda_tile/``
   * - 128 channels
     - ``build/handoff_e2/swap_fix/lugenda_cst/``, sign-off run
       ``lugenda_cst_e2_swap_fix``
     - the derivative's, ``build/handoff_e2/derivative/lugenda_tile_e2/``

``make handoff`` and ``make handoff-e2`` gather each fix revision beside
the revisions already there. Its folder holds the top's GDS, abstract,
Liberty at each corner, the sign-off run's netlist and parasitics at each
corner, and the constraints that it was signed off with. Its ``eco/``
folder holds the patch (``eco/swap_fix.patch``), the ECO script
``flow/top/swap_fix.tcl`` with the scripts that it reads, and those
constraints. The manifest gives each fix revision's verdict on the GDS
gathered, as for the others.

The fix adds one gate in front of the ``arm_write`` register of the top's
AXI4-Lite slave, and on the derivative two hold buffers on the gate's path,
which the ECO script's repair added because the path missed its 13 ps
margin. The top's ports, pins, outline, clock trees, registers and tiles
are those of the revision it starts from, so its place in the chip does not
change, and its abstract is byte-identical to the start's in both products
(run 025). Its Liberty is written again from the fix's database. The chip's
connections, budgets and start procedure below hold as they are. Software
written to the erratum's rule runs unchanged.


Clocks, resets and start of the two subsystems
----------------------------------------------

The two subsystems of the chip are connected alike, as the integration
notes describe:

- Both take the chip's core clock on ``clk``, and ``ctrl_clk_en`` from a
  register on the core clock in the chip clock unit, high in each core
  cycle that ends at a rising edge of the chip's control clock. Each makes
  its control clock itself from these two, and its AXI4-Lite master runs on
  the chip's control clock.
- Each reset is asynchronous at the port and synchronized inside, in its
  own clock domain. ``rst_n`` is held low for at least 8 core cycles and
  ``s_axi_aresetn`` for at least 8 control cycles (16 core cycles), with
  ``clk`` running.
- Both get the same ``epoch_strobe`` in the same cycle.

After a core reset the engines stay idle until the first swap, and the
strobe that takes the swap times the rotation, not the release of the
reset. Two subsystems armed for the same strobe therefore give their
samples in the same cycles. Software starts them with the procedure in the
integration notes, section "Starting the sample stream". It arms both just
after a strobe, checks through ``SWAP.armed`` and ``EPOCH`` that each arm was
taken by the intended strobe, and restarts both from start records for a
later strobe if either was not.


Port timing the chip must meet
------------------------------

The budgets are the specification's and are derived on the constraints
page. The chip's side of each path must fit in the budget below: an input
must be valid no later than that time after the clock edge, and an output
may take that time outside the block before the capturing edge. Every
``-min`` delay is 0. Both levels are timed with every input driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16 14

   * - ports
     - clock
     - input, ps
     - output, ps
     - period, ps
   * - ``s_axi_*`` but ``s_axi_aresetn``
     - ``clk_ctrl``
     - 800
     - 710
     - 1,776
   * - ``sample_data``, ``sample_valid``
     - ``clk_core``
     -
     - 355
     - 888
   * - ``epoch_strobe``, ``ctrl_clk_en``
     - ``clk_core``
     - 445
     -
     - 888
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 44 in ``func``, 3,000 in ``shift``
     - 44 in ``func``, 3,000 in ``shift``
     - 888 or 10,000

The raw resets are bounded by maximum delays from the port, 888 ps for
``rst_n`` and 1,776 ps for ``s_axi_aresetn``, and have no hold
requirement. ``s_axi_aresetn`` also forces the AXI4-Lite ready and valid
outputs low through gates, within 1,776 ps of the port, a bound that
includes the outputs' 710 ps. The constraints page gives the reasons.


Power and IR drop at the workload
---------------------------------

The figures below come from run 025 (``runs/025_release_1_3_make_signoff.rst``),
on the sustained workload with all 192 channels active, in the functional
mode at TT and 0.888 ns. The
static IR-drop limit of 3% is shared out as 1% in the tile and 2% at the
top, since the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - level
     - power
     - static IR drop
     - share of the limit
   * - tile, each of eight
     - 40.5 mW, of it 23.4 mW macros
     - 0.58% (4.1 mV)
     - 1%
   * - top, one subsystem with its tiles
     - 326.6 mW, of it 2.7 mW its own cells
     - 1.33% (9.3 mV)
     - 2%
   * - both levels
     -
     - at most 1.91%
     - 3%

The chip's two subsystems draw 653.2 mW together. The aging and swap-fix
revisions give the same figures to the last digit shown, because their ECOs
changed 107 cells of each tile and one or two of the top.


Estimates
---------

The SRAM macros have typical views only. The following rest on them and
are estimates:

- The Liberty files of both levels at SS and FF, which were written with
  the macros' typical views standing at every corner. No port arc passes
  through a macro, since the tile registers every port at its pins, but no
  corner view of the macros exists to confirm that they are unaffected.
  The TT files use the macros at their own corner.
- Timing of paths into and out of the macros at SS and FF, in the sign-off
  runs and in flat timing. The constraints derate the macros' delays by
  10% instead of 5% for this reason.
- Power and IR drop. Each macro counts with the specification's figure
  (3.0 mW a ``fakeram_256x128``, 0.6 mW a ``fakeregfile_32x46``), and its
  pin loads come from the typical view.


Checks on the views
-------------------

The aging top's abstract and Liberty were first written with the rules
above from run 014's databases, one corner a session. We compared them
with the base top's views of the same run. The abstracts are the same file.
At 20 ps slews and a 10 fF load, 628 of the 662 timing tables agree to
0.05 ps at each corner. The others are the setup and hold checks of the
eight ``scan_in`` ports of chain 0 of the tiles and the clock-to-output of
``scan_out[15]``, on the nets that the top's ECO changed. They moved by
26 to 35 ps at SS, 12 to 18 ps at TT and 5 to 10 ps at FF.

Each corner's file has its own clock-to-output. The late arc of
``sample_data`` at 20 ps clock slew and 10 fF, in both revisions:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - view
     - SS
     - TT
     - FF
   * - ``lugenda_cst``
     - 860 to 942 ps
     - 613 to 663 ps
     - 468 to 503 ps

The aging top's hand-off files (netlist, SS parasitics, the revised
tile's slow view and the aging constraints) were also read into a static
timer in their hand-off folders with ``::clock_tree_built`` set. They gave
+71.5 ps of setup slack at SS, the sign-off run's figure.


Not run or not checked
----------------------

- The comparison of the two revisions' top views above was made on run
  014's databases, before the top's RTL changed. The release run's views
  were not compared in the same way.
- The Liberty models were compared with each other, not with flat timing
  of a top built on them.
- Sign-off ran the kit's DRC deck on a sample of windows (63 of the tile's
  312, 562 of the top's 2,808 in run 014), and the markers in rules that
  stock blocks break too are not judged. ASAP7 has no LVS deck, so LVS
  traced the metal to the cells' pins and extracted no device. The SRAM
  macros were black boxes in both. Nothing further was run on the GDS.
- The ECO scripts were not run outside the project's make rules, and need
  the routed databases of the same commit, which are not handed over.
- The abstracts carry no antenna information.
