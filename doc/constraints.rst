Constraints
===========

Lugenda-CST is timed with two clocks from one input pin, in two modes, at
two levels. Each level and mode has its own constraint file in
``constraints/`` (``lugenda_tile.func.sdc``, ``lugenda_tile.shift.sdc``,
``lugenda_cst.func.sdc`` and ``lugenda_cst.shift.sdc``). Each of these sets
the mode and then reads ``lugenda_common.sdc``, which holds the clocks, the
variation, the design rules and the port environment, and the level's own
file (``lugenda_tile.sdc`` or ``lugenda_cst.sdc``) with its interfaces and
exceptions. Times are in ps and loads in fF, the units of the kit's Liberty.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 14 14

   * - clock
     - source
     - period, func
     - period, shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - port ``clk``
     - 888
     - 10,000
     - 27
     - 5
   * - ``clk_ctrl``
     - output of every control-clock gate
     - 1,776
     - 10,000
     - 53
     - 5

The control clock is created on the ``GCLK`` pin of every clock-gate cell
whose instance name contains ``u_ctrl_gate``, which finds the top's gate and
the tile's own. In functional mode the gate passes one core pulse in two, so
``clk_ctrl`` is described by edges 1, 2 and 5 of ``clk_core``. It rises with
``clk_core``, stays high for 444 ps and repeats every 1,776 ps. In shift mode
``scan_en`` holds every gate open, and ``clk_ctrl`` follows ``clk_core``.

Paths between the two clocks are ordinary synchronous paths of one core
period. They take the control clock's 53 ps of setup uncertainty in both
directions.

Modes
-----

- ``func``: ``scan_en`` is 0 by case analysis.
- ``shift``: ``scan_en`` is 1 by case analysis, and both clocks run at
  10 ns. The port budgets are those of ``func``, because they follow from
  wires and cells, not from the period.

The layout flow reads the functional files and then releases the case
analysis on ``scan_en``, so that repair also sees the shift paths.

Variation and design rules
--------------------------

- Cell and net delays are derated by 5%, early and late.
- The SRAM macros (``fakeram_256x128`` and ``fakeregfile_32x46``) have
  typical views only, so their cell delays are derated by 10% instead. The
  derate is set on their library cells in the tile's file.
- The maximum transition is 150 ps on signals and 75 ps on clock paths.
- Every input, the clock included, is driven by ``BUFx4_ASAP7_75t_R``, and
  every output is loaded with 10 fF.

Port budgets count from the mean clock arrival at the level's own registers.
The files take the reference from the sign-off command's SDC procedure
``at_mean_arrival``, which gives the plain clock before the tree and a
register at the mean arrival after it. Every ``-min`` delay is 0.

Top ports
---------

The top's budgets are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axi_*`` but ``s_axi_aresetn``
     - ``clk_ctrl``
     - 800
     - 710
   * - ``sample_data``, ``sample_valid``
     - ``clk_core``
     -
     - 355
   * - ``epoch_strobe``, ``ctrl_clk_en``
     - ``clk_core``
     - 445
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 5% of the period in ``func``, 30% in ``shift``
     - 5% of the period in ``func``, 30% in ``shift``

The scan ports carry no data in the functional mode, so the top gives them
only 5% of the period there (44 ps), and the chains of the eastern tiles have
nearly the whole core period to reach the west edge (about 500 um). In the shift mode
they get 30% of the 10 ns period on each side.

Asynchronous resets
-------------------

The raw resets ``rst_n`` and ``s_axi_aresetn`` are the only asynchronous
inputs. Each feeds the first stage of its own synchronizer, and
``s_axi_aresetn`` also forces the AXI4-Lite handshake outputs low at once.
They get the following exceptions and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - path
     - bound
     - reason
   * - from ``rst_n``
     - 888
     - set_max_delay -ignore_clock_latency, one core period. The
       synchronizer resolves whatever arrives, but its wire is bounded.
   * - from ``s_axi_aresetn``
     - 1,776
     - set_max_delay -ignore_clock_latency, one control period, for the
       same reason.
   * - ``s_axi_aresetn`` to ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - 1,776
     - set_max_delay, one control period. The timer counts the outputs'
       710 ps budget and the uncertainty into it, which leaves 1,013 ps for
       the gates between the pins.
   * - from ``rst_n`` and from ``s_axi_aresetn``
     -
     - set_false_path -hold. An asynchronous input has no hold requirement.

The tile has no asynchronous input. Its resets come from the top's
synchronizers and reset tree, and are timed as ordinary inputs.

Tile port budgets
-----------------

We derive the tile's budgets from the top floorplan. Every tile pin lies on
the tile's south edge, which faces the 12 um spine between the two rows. The
top drives each tile input from a register in the spine of the tile's column,
because it registers the control bus, the resets and the epoch swap once per
column. The control-clock phase is the exception: every tile takes the top's
second ``ctrl_clk_en`` register directly, so that the count of stages ahead
of every gate stays even (two at the top and two in the tile), and that one
wire runs the length of the spine with the same 300 ps budget. It takes each tile output into a register of
the same column: the tile sums into the adder chain, which has one stage per
column and adds the column's two tiles to the sum from the west, and the
response into the registered OR chain.

The longest wire on the top's side runs from a register anywhere in the
column's stretch of spine to a pin anywhere on the tile's 119 um edge, about
119 + 12 = 131 um. The pins lie between the two code macros of the nearest
band, over the middle 85 um of the edge, so we take 120 um. The top's delays below were
timed at SS, 0.63 V, 100 C on the kit's Liberty. The register, buffer and
gate are RVT, and the adder is as synthesis built it for speed (mostly SLVT).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - element on the top's side
     - delay
   * - column register, clock to output (DFFHQNx2)
     - 98
   * - BUFx4 driving 120 um of M4 or M5 (23 fF)
     - 95
   * - 120 um of wire, 20 ohm and 0.19 fF per um (Elmore)
     - 30
   * - three-input 22-bit add of the adder chain
     - 240
   * - three-input OR of the read-data chain
     - 57
   * - register setup
     - 22

The budget is the top's part rounded up, with margin for the skew between
the top's column registers and the tile's mean clock arrival, which the top's
tree balances, and for the 5% derates. The tile keeps the rest of the period
less the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 12 12 12

   * - tile ports
     - clock
     - top's part
     - input
     - output
     - tile keeps
   * - ``rst_core_n``, ``ctrl_clk_en``, ``epoch_swap``
     - ``clk_core``
     - 223
     - 300
     -
     - 561
   * - ``rst_ctrl_n``, ``cbus_valid``, ``cbus_write``, ``cbus_addr``,
       ``cbus_wdata``
     - ``clk_ctrl``
     - 223
     - 300
     -
     - 1,423
   * - ``tsum_valid``, ``tsum_i``, ``tsum_q``
     - ``clk_core``
     - 387
     -
     - 450
     - 411
   * - ``cbus_resp_valid``, ``cbus_resp_error``
     - ``clk_ctrl``
     - 204
     -
     - 300
     - 1,423
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk_core``
     -
     - 30% of the period
     - 30% of the period
     -

The control-bus inputs get the same 300 ps as the core inputs, since the
wire and the register are the same. The tile registers its outputs and its
inputs in a strip along its pins between the nearest band's code macros, so
its side of a port path is a clock-to-output or a setup and a short wire.
The control bus and both resets are registered once at the pins in their own
domains, so no input reaches the engines or the code macros without a
register. The scan ports reach a top port through the spine, and 30% of the
period leaves either side a wide margin at 10 ns.

Checks
------

We read the four files with the sign-off command's early run in CI, on the
placed tile and on the top's synthesized netlist, with the tile's timing views
at every corner and its abstract. Its sdc, constrained and exceptions checks
passed in both modes, with port entries in the configurations for the tile
budgets above and for the top's scan ports and shift mode. That run times
nothing, and slack is judged only by the full run on a routed layout.

The 128-channel derivative
--------------------------

The derivative has four constraint files of its own in ``constraints/``:
``lugenda_tile_e2.func.sdc``, ``lugenda_tile_e2.shift.sdc``,
``lugenda_cst_e2.func.sdc`` and ``lugenda_cst_e2.shift.sdc``. Each reads
release 1.0's file of the same level and mode and then changes two values,
the bars at which the derivative is closed from the start.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - setting
     - release 1.0
     - derivative
   * - hold uncertainty, ``clk_core`` and ``clk_ctrl``
     - 5
     - 10
   * - maximum transition, signals
     - 150
     - 100
   * - everything else
     - as above
     - as above

The clocks and periods, the setup uncertainties of 27 and 53 ps, the
derates, the 75 ps clock-path transition limit, the port environment, the
reset exceptions and every port budget are 1.0's. A change to one of 1.0's
files therefore reaches the derivative too. The derivative's sign-off
configurations (``signoff/lugenda_tile_e2.toml``,
``signoff/lugenda_cst_e2.toml``) read its files in each mode, and its
limits hold the same 10 ps and 100 ps. The files in ``constraints/aging/``
serve only 1.0's aging revision, since the derivative has no aging ECO.

The control clock is found by the instance name of its gate, as in 1.0. In
``lugenda_tile_e2`` the gate lies one level further down, inside the
wrapper's ``u_tile``. The hierarchical pattern ``*u_ctrl_gate*`` matches
its name there as well, and the early run below is the check of it.

Port budgets
~~~~~~~~~~~~

The top's ports and their budgets are the specification's and the same in
both products. The tile's budgets were derived above for 1.0's 119 um tile
edge and 22-bit adder chain. The derivative's tile edge is about 103 um, so
the longest wire on the top's side is about 103 + 12 = 115 um against the
120 um taken for 1.0, and its adder chain adds 21 bits. The top's part of
every tile port path is therefore at most 1.0's, and the tile keeps 1.0's
budgets:

- 300 ps on every input, in both clock domains
- 450 ps on ``tsum_valid``, ``tsum_i`` and ``tsum_q``
- 300 ps on ``cbus_resp_valid`` and ``cbus_resp_error``
- 30% of the period on the scan ports

The tile sums are one bit narrower (18 bits), which the port patterns
follow without change. At the top, the chains of the eastern tiles reach a
west-edge ``scan_out`` over about 440 um instead of 500 um, inside the same
5% functional budget.

CI reads the derivative's files with the same early run, on its placed tile
and synthesized top in both modes. A hold uncertainty below the limits'
10 ps fails its sdc check there, and so does a control clock that finds no
gate.
