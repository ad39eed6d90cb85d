Integration notes
=================

``icx`` is a hard block in ASAP7 that lets the eight SIMD clusters of one
stream processor trade one 128-bit word each per cycle at 1228.8 MHz. It
holds eight copies of the hardened tile ``icx_tile`` in one row near its
south edge. Above the tiles lies the spine strip with its repeaters and the
centre register, and above the strip a band with the eight spill SRAMs along
its north edge and the sequencer, microcode SRAM, BIST controller and
AXI4-Lite register port at its centre. You place it as one macro. The ports
and registers are specified in ``doc/interface.rst`` and the internal rules
in ``doc/spec.rst``.

The top is not signed off. Its figures come from the routed top built at
commit c3d7294 and judged by sign-off run ``signoff-top-65ba645`` (reports in
``build/signoff/icx_c3d7294``), and each figure names that run. A scripted
ECO of this database (``make top-eco``, run ``signoff-top-11a041f``) meets
port skew and clock slew but misses setup by 960.6 ps, so the figures on
this page stay those of the base top. The tile is final, and its figures
come from its signed-off ECO (``signoff-tile-842faf1``, SIGNOFF PASS).

Views
-----

``scripts/handoff.sh`` writes the views into one folder and lists each in
``manifest.txt`` with its source file, sha256, the sign-off run that judged
its database and the commit that made it. It refuses a database, GDS or SDC
that differs from what the named sign-off run read.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - Layout
     - ``gds/icx.gds``, ``gds/icx_tile.gds``
     - The top's GDS contains the tiles' layout. Its SRAM cells are empty,
       because the platform's SRAMs have no layout (``flow/top/config.mk``).
   * - Netlists
     - ``netlist/icx.v``, ``netlist/icx_tile.v``
     - Each is exported by its level's sign-off run, and ``icx.v``
       instantiates ``icx_tile`` eight times.
   * - Parasitics
     - ``spef/icx_{slow,typical,fast}.spef``, ``spef/icx_tile_*.spef``
     - The three corners are one extraction, because the platform has one
       set of extraction rules.
   * - Tile abstract
     - ``lef/icx_tile.lef``, ``lib/icx_tile_{slow,typical,fast}.lib``
     - Each Liberty view is written in a session of its own. Setup and
       hold are tables over the input transition (14 to 320 ps), taken from
       the tile's derated timing with no driving cell, and every input
       carries a 320 ps transition limit.
   * - Constraints
     - ``sdc/icx_func.sdc``, ``icx_shift.sdc``, ``icx_tile_func.sdc``,
       ``icx_tile_shift.sdc``
     - one per mode and level, as signed off

Note that the SDC files source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which puts every port budget at the mean clock arrival
of the registers. You need that file to read them. On the current top it
resolves to the register whose clock arrives nearest the mean at each corner
(``reference`` rows of ``timing/func/*/sta.tsv``, ``signoff-top-65ba645``).
The shift mode resolves to the same registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` reference
     - ``aclk`` reference
   * - SS
     - ``g_slice[1].u_slice.bist_tail_q[1]$_SDFF_PN0_/CLK``, 722.6 ps
     - ``u_axi_port.s_axi_rdata[7]$_SDFFE_PP0P_/CLK``, 794.7 ps
   * - TT
     - ``g_slice[1].u_slice.read_pending_q$_SDFF_PN0_/CLK``, 546.2 ps
     - ``u_axi_port.reg_write_data[10]$_DFFE_PP_/CLK``, 586.3 ps
   * - FF
     - ``g_slice[3].u_slice.spill_rsp_data[33]$_DFF_P_/CLK``, 445.6 ps
     - ``u_axi_port.reg_write_strobe[2]$_DFFE_PP_/CLK``, 463.3 ps

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period
     - Relation
     - Source
   * - ``clk``
     - ``clk``
     - 1228.8 MHz
     - 813.8 ps
     - core clock
     - ``constraints/icx_func.sdc``
   * - ``aclk``
     - ``aclk``
     - 614.4 MHz
     - 1,627.6 ps
     - ``clk`` divided by two, rising at 0 and falling at 813.8 ps
     - ``constraints/icx_func.sdc``
   * - shift
     - ``clk``, ``aclk``
     - 100 MHz
     - 10 ns
     - both clocks at the same frequency with aligned edges
     - ``constraints/icx_shift.sdc``

You must deliver ``aclk`` so that each of its rising edges coincides with
every other rising edge of ``clk`` at the ports. The paths between the two
clocks are timed as synchronous paths and are never synchronized. Clock
uncertainty is 24 ps for setup and 8 ps for hold on both clocks in both
modes, and 5% of on-chip variation applies to cells and wires. The
uncertainty is the only allowance for a phase error between the two ports,
so their rising edges must stay within 8 ps of each other.

The insertion delays below tell you how early your tree must deliver each
clock. The top's figures are the clock arrivals at its own registers
(``sink`` rows of ``timing/func/*/sta.tsv``, which match
``clock_arrival_*`` in ``report.json``). The tiles' registers sit behind the
tile views and are not among them. The top's tree is built to drive each
tile clock pin early by the tile's mean insertion, so that the tiles'
registers are clocked with the top's (``doc/spec.rst``, Clock trees).

.. list-table::
   :header-rows: 1

   * - Insertion
     - SS
     - TT
     - FF
     - Source
   * - ``icx``, ``clk`` port to its 3,736 ``clk`` registers, mean
     - 723.6 ps
     - 547.6 ps
     - 445.6 ps
     - ``signoff-top-65ba645``
   * - ``icx``, earliest and latest ``clk`` register
     - 643.7 to 804.5 ps
     - 488.9 to 668.1 ps
     - 400.4 to 601.2 ps
     - ``signoff-top-65ba645``
   * - ``icx``, ``aclk`` port to its 94 registers, mean
     - 793.8 ps
     - 586.3 ps
     - 463.2 ps
     - ``signoff-top-65ba645``
   * - ``icx``, earliest and latest ``aclk`` register
     - 787.9 to 799.5 ps
     - 579.5 to 592.1 ps
     - 456.1 to 468.9 ps
     - ``signoff-top-65ba645``
   * - ``icx``, mean ``aclk`` arrival after the mean ``clk`` arrival
     - 70.2 ps
     - 38.7 ps
     - 17.5 ps
     - ``signoff-top-65ba645``
   * - ``icx``, port register furthest from the mean, ``clk`` (limit
       40.7 ps)
     - 51.2 ps
     - 36.5 ps
     - 25.8 ps
     - ``signoff-top-65ba645``, ``checks.clocks`` in ``report.json``
   * - ``icx``, port register furthest from the mean, ``aclk`` (limit
       81.4 ps)
     - 6.0 ps
     - 6.7 ps
     - 7.1 ps
     - ``signoff-top-65ba645``, ``checks.clocks`` in ``report.json``
   * - ``icx_tile``, ``clk`` pin to its registers, rising minimum and
       maximum clock tree path
     - 265.9 to 328.7 ps
     - 204.2 to 247.8 ps
     - 167.1 to 202.8 ps
     - ``icx_tile_{slow,typical,fast}.lib`` of ``signoff-tile-842faf1``
   * - ``icx_tile``, mean of the two
     - 297.3 ps
     - 226.0 ps
     - 185.0 ps
     - ``icx_tile_{slow,typical,fast}.lib`` of ``signoff-tile-842faf1``

The ``clk`` port register furthest from the mean is ``u_reset.entry_q``,
which takes ``rst_n``. At SS it is clocked at 774.8 ps, and it is one of
the 2 of the 7 ``clk`` port registers that miss the port skew limit. The
tile's own sign-off reports a mean of 335.9, 246.6 and 197.5 ps, which
counts a ``BUFx4_ASAP7_75t_R`` driving the clock port, left out of the
views.

The table below gives the worst slack on the paths between the two clocks.
A rising edge of ``aclk`` that reaches its port e later than the matching
``clk`` edge adds e to the ``clk`` to ``aclk`` setup slack and to the
``aclk`` to ``clk`` hold slack, and takes e from the other two. Two of the
rows already miss at the nominal phase, so the current top leaves no margin
for a phase error in either direction. Flat timing (``make flat-timing``)
gives -20.7 ps for the ``aclk`` to ``clk`` setup and -31.6 ps for the
``clk`` to ``aclk`` hold at SS.

.. list-table::
   :header-rows: 1

   * - Paths, worst slack in ``signoff-top-65ba645``
     - SS
     - TT
     - FF
   * - ``aclk`` to ``clk``, setup
     - -20.7 ps (4 endpoints)
     - +245.7 ps
     - +399.1 ps
   * - ``aclk`` to ``clk``, hold
     - +102.3 ps
     - +48.8 ps
     - +17.5 ps
   * - ``clk`` to ``aclk``, setup
     - +141.7 ps
     - +331.8 ps
     - +425.5 ps
   * - ``clk`` to ``aclk``, hold
     - -17.7 ps (32 endpoints)
     - -11.3 ps
     - -10.2 ps

Resets
------

Both resets are active low and synchronous. Each is registered once where it
enters, with no synchronizer behind it, so you must release each reset
synchronously to its own clock within its input budget. The resets may be
asserted in any cycle, alone or together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Clears
     - After release
     - Source
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - the exchange, FIFOs, spill stores, sequencer, BIST, SRF valids and
       registers except ``ID`` and the microcode contents
     - The core leaves reset at most 8 ``clk`` cycles after ``rst_n``
       rises, and ``clu_send_ready`` stays low until a program is started.
     - ``doc/interface.rst``, Resets
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` cycles
     - the AXI4-Lite port and ``irq``
     - The first access may be issued in the first ``aclk`` cycle with
       ``aresetn`` high and the core out of reset.
     - ``doc/interface.rst``, Resets

While the core is in reset, the register port holds ``s_axi_awready`` and
``s_axi_arready`` low and answers an access that was already accepted with
exactly one response.

On the current top ``rst_n`` meets its 406.9 ps budget with 115.4 ps to
spare at SS and misses hold by 14.3 ps at FF at its entry register, which is
clocked 25.8 ps after the mean at FF (``signoff-top-65ba645``). Until that
is closed, ``rst_n`` must change no earlier than 14.3 ps after the mean
``clk`` arrival at FF.
``aresetn`` meets both, with 243.6 ps at SS and 13.1 ps at FF.

Port budgets
------------

In ``func`` each input is timed behind a ``BUFx4_ASAP7_75t_R`` and each
output into 5 fF, 10 fF on the register port's outputs and ``irq``. In
``shift`` each output drives 5 fF. An input delay is the time that your
logic may take before the port, and an output delay the time that it needs
after the port. Both count from the mean arrival of the clock at the
registers of ``icx``, not from its clock port, so your own budgets move with
the insertion delays above. All budgets are from ``constraints/icx_func.sdc``
and ``constraints/icx_shift.sdc``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - Cluster send and receive
     - ``clu_*``
     - ``clk``
     - 330 ps, 0
     - 330 ps, 0
   * - SRF lanes
     - ``srf_*``
     - ``clk``
     - 370 ps, 0
     - 370 ps, 0
   * - Register port
     - ``s_axi_*``, ``irq``
     - ``aclk``
     - 810 ps, 0
     - 810 ps, 0
   * - Core reset
     - ``rst_n``
     - ``clk``
     - 406.9 ps, 0
     - 
   * - Register port reset
     - ``aresetn``
     - ``aclk``
     - 813.8 ps, 0
     - 
   * - Test, functional mode
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 406.9 ps, 0
     - 406.9 ps, 0
   * - Every port, shift mode
     - all
     - ``clk`` or ``aclk``
     - 5,000 ps, 0
     - 5,000 ps, 0

The current top does not meet all of its budgets. The table gives the worst
slack of each interface in ``func`` from two runs. Sign-off
(``signoff-top-65ba645``) times the tiles through their Liberty views. Flat
timing (``make flat-timing``) links the routed netlists of
``signoff-top-65ba645`` and ``signoff-tile-842faf1``, each tile copy with its
own parasitics, and it is the figure for paths through a tile pin (Open
items). It groups the paths by the tile pin that they cross, so its cells
for the register port, the resets and the scan ports are empty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Sign-off, setup at SS
     - Sign-off, hold at FF
     - Flat, setup at SS
     - Flat, hold at FF
   * - ``clu_send_*`` (inputs and ``clu_send_ready``)
     - -0.6 ps (``clu_send_valid[0]``)
     - -5.0 ps (``clu_send_valid[4]``)
     - -28.0 ps
     - -7.6 ps
   * - ``clu_recv_*`` (``clu_recv_ready`` and outputs)
     - +6.2 ps
     - -19.7 ps (7 of the 8 ``clu_recv_ready``)
     - -16.1 ps
     - -24.1 ps
   * - ``srf_rd_in_*``, north inputs
     - -88.4 ps (147 endpoints)
     - +16.0 ps
     - -130.7 ps
     - +14.2 ps
   * - ``srf_rd_out_*``, south outputs
     - +168.5 ps
     - +76.4 ps
     - +183.8 ps
     - +55.0 ps
   * - ``srf_wr_in_*``, south inputs
     - -15.4 ps (24 endpoints)
     - +1.1 ps
     - -50.9 ps
     - -0.2 ps
   * - ``srf_wr_out_*``, north outputs
     - -16.8 ps (``srf_wr_out_data[1029]``)
     - +111.8 ps
     - -1.9 ps
     - +91.6 ps
   * - ``s_axi_*``, ``irq``
     - +461.1 ps
     - -0.8 ps (``s_axi_wdata`` and ``s_axi_araddr``, 3 endpoints)
     - 
     - 
   * - ``rst_n``, ``aresetn``
     - +115.4 ps
     - -14.3 ps (``rst_n``)
     - 
     - 
   * - ``scan_in``, ``scan_out``
     - -0.5 ps (``scan_in[2]``)
     - -21.0 ps (``scan_in[35]``)
     - 
     - 

Until these paths are closed, take the worse of the two figures off your
budget. Your SRF must then deliver ``srf_rd_in_*`` within 239.3 ps and
``srf_wr_in_*`` within 319.1 ps, and your clusters ``clu_send_*`` within
302.0 ps and ``clu_recv_ready`` within 313.9 ps. ``srf_wr_out_*`` leaves you
353.2 ps. The minimum input delay at FF must be at least 24.1 ps on
``clu_recv_ready``, 7.6 ps on ``clu_send_*``, 14.3 ps on ``rst_n``, 0.8 ps
on ``s_axi_*`` and 0.2 ps on ``srf_wr_in_*``. The scan inputs are given in
Scan and test controls. In ``shift`` the least setup slack is 4,429.8 ps at
SS.

Pin map
-------

The die is 875.07 x 215.46 um, and the tile row sits at y 6.48 um. Ports are
placed by ``flow/top/floorplan.tcl`` from the tile pins that they feed, so
each cluster and SRF port lies on a straight line with its tile pin. The
counts, layers and extents below are read from the database of
``signoff-top-65ba645`` (``layout/final.def``). The targets check on the
same database finds all 6,200 south ports under their tile pins with no
offset. Each port is 0.25 um deep at the die edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Edge
     - Layers
     - Position (x)
   * - ``clu_send_*``, ``clu_recv_*``
     - 2,088
     - south
     - 1,048 on M3 and 1,040 on M5, each port on the layer of its tile pin
     - 14.4 to 860.4 um, under the tile that owns the bit
   * - ``srf_rd_out_*``, ``srf_wr_in_*``
     - 4,112
     - south
     - 2,056 on M3 and 2,056 on M5, as above
     - 14.7 to 860.9 um, under the tile
   * - ``srf_rd_in_*``, ``srf_wr_out_*``
     - 4,112
     - north
     - M5 over a tile pin on M5, M7 over a tile pin on M3, 2,056 each
     - 14.9 to 860.9 um, over the tile
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 64
     - south
     - M5
     - 7.0 to 760.7 um, under the channel west of each tile
   * - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``s_axi_*``, ``irq``,
       ``scan_en``, ``scan_mode``, ``scan_in[35:32]``, ``scan_out[35:32]``
     - 127
     - north
     - 73 on M5 and 54 on M7, every other free track
     - 434.2 to 441.1 um, over the channel between tiles 3 and 4
   * - ``VDD``, ``VSS``
     - 139 and 140 straps
     - top face
     - M9 straps over the height of the core
     - see Supply

Tile k owns bits ``[128k +: 128]`` of a cluster bus, ``[256k +: 256]`` of an
SRF bus and bit ``[k]`` of a per-tile vector, with tile 0 at the west end.
Signals use M2 to M7, and M8 and M9 carry only power over the whole
outline, so the block leaves no routing layer free above it.

Supply
------

The package bumps form a 50 um array over the whole block, starting 25 um
from the die corner, with VDD and VSS alternating in both directions. The
array has 17 columns and 4 rows, and the bump at (25, 25) um is VDD.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Bumps
     - 34 VDD and 34 VSS, each fed at nine points (306 a rail)
     - ``signoff/icx.sources.toml``
   * - M9 straps (supply pins) and M8 straps
     - VDD and VSS pairs, 2.0 um wide with 1.0 um between them, every
       6.25 um (an eighth of the bump pitch) in both directions, so each pad
       covers three straps of its net on each layer and nine feed points
     - ``flow/top/pdn.tcl``, ``signoff/icx.sources.toml``
   * - M7 straps
     - 0.544 um at a 5.4 um pitch over everything, landing on the tiles' M6
       stripes
     - ``flow/top/pdn.tcl``
   * - Band and strips
     - M5 and M6 stripes at 5.4 um, M1 and M2 rails
     - ``flow/top/pdn.tcl``
   * - Tile grid
     - M5 stripes at 2.7 um, M6 stripes at 5.4 um (its supply pins), M1 and
       M2 rails
     - ``flow/tile/pdn.tcl``
   * - Full-load power at TT, as the drop analysis counts it
     - 311.7 mW, of which 114.6 mW are the eight tiles at 14.32 mW each and
       92.4 mW the SRAMs (an estimate, see SRAM figures)
     - ``signoff-top-65ba645``
   * - Current of a rail at full load
     - 445.2 mA at 0.70 V, 13.1 mA a bump on average
     - ``signoff-top-65ba645``
   * - Current of a single bump at full load
     - VDD 4.6 to 20.9 mA, VSS 5.4 to 21.1 mA (table below), so at most
       26.3 mA at 1.25 times full load
     - derived from ``signoff-top-65ba645`` (``ir/*.current.csv``)
   * - Workload power at TT, standard cells and SRAMs
     - full load 217.18 and 17.35 mW, idle 16.21 and 4.47 mW, partial load
       68.42 and 4.47 mW
     - ``runs/power-ir-c3d7294.rst``
   * - Static drop limit, bumps to cells, at full load
     - 2.0% for the top and 0.4% for the tile, so 2.4% for the unit, which is
       3% at 1.25 times full load
     - ``signoff/icx.limits.toml``, ``doc/spec.rst``
   * - Static drop at full load
     - top 1.61% on VDD (11.3 mV) and 1.89% on VSS (13.2 mV), both near the
       centre channel, tile 0.285%
     - ``signoff-top-65ba645``, ``signoff-tile-842faf1``
   * - Static drop at 1.25 times full load, top and tile together
     - 2.119% on VDD and 1.918% on VSS, against 3%
     - ``runs/power-ir-c3d7294.rst``

The current of each bump is the sum of the solver's branch currents that
leave its nine feed points, in the static drop of ``signoff-top-65ba645``
with ideal supplies at the bumps. Each row of the table lists the bumps of
one rail from west to east, starting at the x given. The largest currents
flow through the bumps over the centre channel (x 425 and 475 um) and, on
VSS, along the south row.

.. list-table::
   :header-rows: 1

   * - Row (y)
     - VDD bumps from x
     - VDD current, mA
     - VSS bumps from x
     - VSS current, mA
   * - 25 um
     - 25 um
     - 10.7, 14.1, 14.0, 14.5, 17.9, 15.0, 14.9, 15.9, 17.3
     - 75 um
     - 17.9, 20.0, 20.9, 20.1, 19.0, 15.5, 14.1, 13.9
   * - 75 um
     - 75 um
     - 11.0, 13.3, 14.6, 17.1, 20.5, 14.0, 12.8, 9.8
     - 25 um
     - 6.0, 10.1, 10.9, 11.6, 21.0, 12.7, 12.1, 11.7, 13.3
   * - 125 um
     - 25 um
     - 11.3, 15.1, 12.4, 12.0, 20.9, 12.2, 9.6, 7.5, 4.6
     - 75 um
     - 5.4, 6.4, 7.1, 9.8, 16.0, 14.5, 16.0, 15.1
   * - 175 um
     - 75 um
     - 8.5, 7.5, 7.1, 11.4, 13.8, 13.4, 15.1, 15.6
     - 25 um
     - 11.5, 15.5, 10.2, 9.8, 19.9, 11.5, 10.3, 9.3, 5.9

The drop limits count from the bumps. The drop in your package and bumps is
not part of them and must be budgeted by you.

Scan and test controls
----------------------

Every flop is a scan flop, and every clock gate takes ``scan_en`` as its
test enable. The block has 36 chains with 36,198 flops, stitched by
location. ``scripts/scan_shift.sh`` traced the lengths below from the
routed databases judged by ``signoff-top-65ba645`` and
``signoff-tile-842faf1`` and then shifted a pattern through all 36 chains,
with flop outputs changing 10 ps after the clock in the simulation models
since commit 86d4f8d (``build/scan_q/top/simulation.log``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Flops
   * - ``scan_in[4k+i]``, ``scan_out[4k+i]``
     - chain i of tile k (i = 0 to 3)
     - ``clk``
     - 1,011 for i = 0 and 2, 1,012 for i = 1 and 3
   * - ``scan_in[32]``, ``scan_out[32]``
     - the top's chain
     - ``clk``
     - 1,245
   * - ``scan_in[33]``, ``scan_out[33]``
     - the top's chain
     - ``clk``
     - 1,246
   * - ``scan_in[34]``, ``scan_out[34]``
     - the top's chain
     - ``clk``
     - 1,245
   * - ``scan_in[35]``, ``scan_out[35]``
     - the top's chain
     - ``aclk``
     - 94

.. list-table::
   :header-rows: 1

   * - Control
     - Functional use
     - Shift
     - Notes
   * - ``scan_en``
     - low
     - high
     - selects the scan input of every flop and opens every clock gate
   * - ``scan_mode``
     - low
     - high
     - No logic reads it at either level yet. Hold it as the SDCs assume.

Shift runs at 100 MHz on both clocks with aligned edges, so a full load of
the longest chain takes 1,246 cycles. The ASAP7 scan flop has only an
inverted output, so a chain inverts the data once per flop. The chains of
odd length (1,011 and 1,245 flops) invert the pattern and the others do not,
and your patterns must account for that. Only the shift mode is timed, and
capture uses the functional constraints. In ``shift`` the current top misses
hold by 44.3 ps at SS and 39.5 ps at FF on the same 55 and 231 endpoints as
in ``func`` (``signoff-top-65ba645``). At the ports ``scan_in`` misses hold by
up to 28.0 ps at SS (``scan_in[35]``), so until that is closed the scan
inputs must change no earlier than 28.0 ps after the mean clock arrival.

BIST
----

The March C- BIST tests all nine SRAMs at speed on ``clk`` and is started
from the register port. Follow these steps (registers in
``doc/interface.rst``):

1. Stop the sequencer with ``CTRL.STOP`` and wait until ``STATUS.RUNNING``
   is low and ``STATUS.ALL_EMPTY`` is high.
2. Write ``CTRL`` with ``BIST_START`` (bit 2) alone and ``s_axi_wstrb[0]``
   set. The write gets SLVERR and sets ``IRQ_STATUS.CMD_ERROR`` if the
   sequencer runs, BIST is busy or a tile is not empty.
3. Wait for ``STATUS.BIST_DONE``, or for ``irq`` with ``IRQ_ENABLE`` bit 1
   set. A run takes 2,566 ``clk`` cycles (``doc/spec.rst``, BIST).
4. Read ``STATUS.BIST_FAIL`` and ``BIST_RESULT``, in which bits 7 to 0 name
   a failing spill SRAM and bit 8 the microcode SRAM.
5. Load the microcode again before ``CTRL.START``, because the run clears
   ``UCODE_LOADED`` and leaves every SRAM all zeros.

The BIST run of the testbench passes on the routed netlist of
``signoff-top-65ba645`` from four initial register states (``gatesim``
check, ``final/test=bist``). It also plants a stuck bit in spill SRAM 0 and
one in the microcode SRAM and reads ``BIST_RESULT`` as 0x001 and 0x100. The
simulation is cycle-based, without cell or SRAM delays, with the project's
SRAM models and the tiles' RTL in place of their views, so it checks the
function and not the at-speed timing.

SRAM figures
------------

The platform's SRAMs (``fakeram_256x128`` for the spill stores and
``fakeram7_256x32`` for the microcode) have a single typical Liberty view.
Each figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - SRAM timing at SS and FF
     - the typical view with 10% of on-chip variation in place of 5%
     - ``constraints/icx_func.sdc``, ``constraints/icx_shift.sdc``
   * - Setup into the SRAMs at SS
     - -33.9 ps at the microcode SRAM's address pins (8 endpoints)
     - ``signoff-top-65ba645``
   * - Hold into the SRAMs at FF
     - -23.5 ps, 121 endpoints, nearly all on spill SRAM 7's address and
       write data
     - ``signoff-top-65ba645``
   * - SRAM power counted for the drop
     - 92.4 mW for the nine, as the sign-off drop analysis counts them
     - ``signoff-top-65ba645``
   * - SRAM power of the workloads
     - 17.35 mW at full load, 4.47 mW idle and at partial load
     - ``runs/power-ir-c3d7294.rst``
   * - Full-load power, bump currents and static drop of the top
     - see Supply
     - ``signoff-top-65ba645``
   * - BIST at 1228.8 MHz
     - timed on the typical view only, and simulated without delays
     - ``signoff-top-65ba645``

Open items
----------

* The top is not signed off. ``signoff-top-65ba645`` ends in SIGNOFF FAIL
  with slack, clocks and electrical open. Its ir check fails only because
  two pending rows for the drop have nothing left to cover, and both rails
  pass. ``signoff/pending`` lists each miss with its cause.
* Setup misses by 334.8 ps at SS on 710 endpoints: 50 hold registers and
  hold gate enables of the sequencer behind its reset (the worst), 76 other
  sequencer endpoints with the microcode SRAM's address (-33.9 ps), 245
  spill request registers of slices 5 to 7 behind ``u_bist.bist_active``
  (-57.3 ps), the 173 tile inputs fed from ports (Port budgets), 159 tile
  control, reset and spine inputs (-312.4 ps), and 7 others.
* Hold misses by 39.5 ps at FF on 231 endpoints: 121 SRAM input pins, 53
  scan inputs, 32 read data registers of the register port fed from
  ``clk``, 9 tile inputs from the cluster and scan ports, and 16 others,
  among them the ``rst_n`` entry register.
* 613 pins exceed the 320 ps slew limit at SS, one pin its capacitance
  limit, two clock pins the 60 ps clock slew at TT (93.9 ps), and the
  ``rst_n`` entry register the port skew limit.
* The scripted ECO (clock balance against the tiles' registers, setup
  resizing and hold buffers) met port skew (32.3 ps) and clock slew
  (42.3 ps) in ``signoff-top-11a041f``, but its routing detoured the nets
  that cross the spine strip at the centre, and it misses setup by
  960.6 ps. A later ECO may change any figure of the top on this page.
* The port misses in Port budgets take time out of your budgets, and the
  cluster, reset and scan inputs need a minimum delay at FF, until they are
  closed.
* The tile's Liberty views now give setup and hold tables over the input
  transition, taken from the tile's derated timing, and a 320 ps limit on
  every input. The figures of the top on this page come from
  ``signoff-top-65ba645``, which read the older views: one scalar value an
  input, nominal and measured behind a ``BUFx4_ASAP7_75t_R``, and no
  transition limit. Those views missed the slow edges that the top's long
  control nets deliver at the tile pins (up to 1,071 ps at SS in flat
  timing) and were up to 24.4 ps off the tile's own slack. For paths
  through a tile pin on that run the figure is flat timing
  (``make flat-timing``), not sign-off.
* Flat timing misses by 415.3 ps at SS on the tiles' ``ctl_*`` inputs and by
  313.5 ps on the inbound spine, 102.9 ps and 28.6 ps worse than sign-off on
  the same groups of pins. On the groups that start at a top port it is 22
  to 42 ps worse. There the edges at the tile pins are fast (12 to 45 ps on
  the worst flat paths), and the flat run places the port budgets at a
  later clock reference (785.7 ps at SS, against 723.6 ps in sign-off).
  2,361 drivers of that run were unannotated and were not examined.
* The paths between ``aclk`` and ``clk`` miss at the nominal phase (Clocks),
  so the top tolerates no phase error between the two ports yet.
* The comparison of the tile's Liberty views with flat timing
  (``make handoff-compare``) was last run on the older top
  ``signoff-top-2f04fd6`` and has not been repeated on this one.
* The hand-off holds no LEF or Liberty view of ``icx`` itself yet, so a
  placement at the SoC level must take its outline and pins from the GDS or
  the database.
* The SDC files need ``/opt/signoff/sdc.tcl``. An SDC with the reference
  pins written out is not part of the hand-off yet, and the pins of the
  current top are listed under Views.
* The SRAM figures are estimates, because the SRAMs have a typical view only.
