Integration notes
=================

``icx`` is a hard block in ASAP7 that lets the eight SIMD clusters of one
stream processor trade one 128-bit word each per cycle at 1228.8 MHz. It
holds eight copies of the hardened tile ``icx_tile`` in one row along its
south edge, the spine and spill SRAMs in a band above them, and the
sequencer, microcode SRAM, BIST controller and AXI4-Lite register port at
the north centre. You place it as one macro. The ports and registers are
specified in ``doc/interface.rst`` and the internal rules in
``doc/spec.rst``. This page gives what you need at the SoC level.

The top is not final. Its figures below come from the routed top of
sign-off run ``signoff-top-2f04fd6`` or are rows marked "to be measured on
the final top". The top has since been rebuilt with a scripted clock trunk,
a taller spine strip and a denser supply mesh (``signoff-top-65ba645``,
875.07 x 215.46 um), and these notes are to be brought up to that build.
Figures of the tile come from its signed-off ECO (``signoff-tile-842faf1``,
SIGNOFF PASS).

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
     - the three corners are one extraction, because the platform has one
       set of extraction rules
   * - Tile abstract
     - ``lef/icx_tile.lef``, ``lib/icx_tile_{slow,typical,fast}.lib``
     - each Liberty view written in a session of its own, with the clock
       port's driving cell left out
   * - Constraints
     - ``sdc/icx_func.sdc``, ``icx_shift.sdc``, ``icx_tile_func.sdc``,
       ``icx_tile_shift.sdc``
     - one per mode and level, as signed off

Note that the SDC files source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which puts every port budget at the mean clock
arrival of the registers. You need that file, or the reference pins that
it resolves to, to read them.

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
clocks are timed as synchronous paths and are never synchronized, so a
phase error between the two ports is taken directly out of their slack.
Clock uncertainty is 24 ps for setup and 8 ps for hold on both clocks in
both modes, and 5% of on-chip variation applies to cells and wires.

The insertion delays below tell you how early your tree must deliver each
clock. The tile's own figures are final. The top's are not, because its
clock distribution is being redesigned.

.. list-table::
   :header-rows: 1

   * - Insertion, mean to the registers
     - SS
     - TT
     - FF
     - Source
   * - tile, ``clk`` pin to its registers
     - 335.9 ps
     - 246.6 ps
     - 197.5 ps
     - ``signoff-tile-842faf1``
   * - ``icx``, ``clk`` port to its registers
     - to be measured on the final top
     - to be measured on the final top
     - to be measured on the final top
     - 
   * - ``icx``, ``aclk`` port to its registers
     - to be measured on the final top
     - to be measured on the final top
     - to be measured on the final top
     - 
   * - phase error between ``clk`` and ``aclk`` that the top tolerates
     - to be measured on the final top
     - to be measured on the final top
     - to be measured on the final top
     - 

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
     - the first access may be issued in the first ``aclk`` cycle with
       ``aresetn`` high and the core out of reset
     - ``doc/interface.rst``, Resets

While the core is in reset, the register port holds ``s_axi_awready`` and
``s_axi_arready`` low and answers an access that was already accepted with
exactly one response.

Port budgets
------------

Every input is timed behind a ``BUFx4_ASAP7_75t_R`` and every output into
5 fF, 10 fF on the register port's outputs and ``irq``. An input delay is
the time that your logic may take before the port, and an output delay the
time that it needs after the port. Both count from the mean arrival of the
clock at the registers of ``icx``, not from its clock port, so your own
budgets move with the insertion delays above. All figures are from
``constraints/icx_func.sdc`` and ``constraints/icx_shift.sdc``.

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

Pin map
-------

The die is 875.07 um wide. It was 198.18 um tall in the last routed top, and
the rebuild's taller spine strip makes it 215.46 um (``doc/spec.rst``), to
be confirmed on the final top. Ports are placed by
``flow/top/floorplan.tcl`` from the tile pins that they feed, so each
cluster and SRF port lies on a straight line with its tile pin. The counts
and extents below are read from the database of ``top-route-66c11f9``, which
``signoff-top-2f04fd6`` judged. The final top places its ports by the same
script, and its coordinates must be read again from its own database. Every
port is 0.25 um deep at the die edge.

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
     - M3 and M5, each port on the layer of its tile pin
     - 14.5 to 860.4 um, under the tile that owns the bit
   * - ``srf_rd_out_*``, ``srf_wr_in_*``
     - 4,112
     - south
     - M3 and M5, as above
     - 14.7 to 860.9 um, under the tile
   * - ``srf_rd_in_*``, ``srf_wr_out_*``
     - 4,112
     - north
     - M5 over a tile pin on M5, M7 over a tile pin on M3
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
     - M5 and M7, every other free track
     - 434.2 to 441.1 um, over the channel between tiles 3 and 4
   * - ``VDD``, ``VSS``
     - 
     - top face
     - M9 straps under the bumps
     - see Supply

Tile k owns bits ``[128k +: 128]`` of a cluster bus, ``[256k +: 256]`` of an
SRF bus and bit ``[k]`` of a per-tile vector, with tile 0 at the west end.
Signals use M2 to M7, and M8 and M9 carry only power over the whole
outline, so the block leaves no routing layer free above it.

Supply
------

The package bumps form a 50 um array over the whole block, starting 25 um
from the die corner, with VDD and VSS alternating in both directions.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Bumps
     - 34 VDD and 34 VSS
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
   * - Full-load power at TT
     - 319.3 mW, an estimate because it includes the SRAMs (see SRAM
       figures)
     - ``signoff-top-2f04fd6``
   * - Mean current a VDD bump carries at full load
     - 13.4 mA (319.3 mW at 0.70 V over 34 bumps) and 16.8 mA at 1.25 times
       full load, both estimates
     - derived from ``signoff-top-2f04fd6``
   * - Current of each bump on the final top
     - to be measured on the final top
     - 
   * - Static drop limit, bumps to cells, at full load
     - 2.0% for the top and 0.4% for the tile, so 2.4% for the unit, which is
       3% at 1.25 times full load
     - ``signoff/icx.limits.toml``, ``doc/spec.rst``
   * - Static drop measured
     - 5.21% VDD and 4.52% VSS at the top (over the limit), on the earlier
       grid with M8 at 12.5 um, M9 at the bump pitch and one feed point a
       bump, and 0.285% in the tile
     - ``signoff-top-2f04fd6``, ``signoff-tile-842faf1``
   * - Static drop on the final top
     - to be measured on the final top
     - 

The drop limits count from the bumps. The drop in your package and bumps is
not part of them and must be budgeted by you.

Scan and test controls
----------------------

Every flop is a scan flop, and every clock gate takes ``scan_en`` as its
test enable. The block has 36 chains, stitched by location.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Source
   * - ``scan_in[4k+i]``, ``scan_out[4k+i]``
     - chain i of tile k (i = 0 to 3)
     - ``clk``
     - ``doc/spec.rst``, Scan
   * - ``scan_in[34:32]``, ``scan_out[34:32]``
     - the top's chains
     - ``clk``
     - ``doc/spec.rst``, Scan
   * - ``scan_in[35]``, ``scan_out[35]``
     - the top's chain
     - ``aclk``
     - ``doc/spec.rst``, Scan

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

Shift runs at 100 MHz on both clocks with aligned edges. The ASAP7 scan flop
has only an inverted output, so a chain inverts the data once per flop, and
your patterns must account for the parity of each chain's length. Chain 34
holds 1,245 flops on the placed top of ``top-place-6273e52``, where all 36
chains shifted a pattern through. The chain lengths of the final top are to
be measured on the final top. Only the shift mode is timed, and capture uses
the functional constraints.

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

The BIST run of the testbench passes on the netlist of
``signoff-top-2f04fd6``. The run on the final top's netlist is to be
measured on the final top.

SRAM figures
------------

The platform's SRAMs (``fakeram_256x128`` for the spill stores and
``fakeram7_256x32`` for the microcode) have a single typical Liberty view.
Every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - SRAM timing at SS and FF
     - the typical view with 10% of on-chip variation in place of 5%
     - ``constraints/icx_func.sdc``, ``constraints/icx_shift.sdc``
   * - SRAM power counted for the drop
     - 9 mW per enabled spill SRAM, 3 mW for the microcode SRAM
     - ``signoff/icx.limits.toml``
   * - Full-load power and bump current
     - 319.3 mW, 13.4 mA a VDD bump (Supply)
     - ``signoff-top-2f04fd6``
   * - Static drop of the top
     - 5.21% VDD, 4.52% VSS
     - ``signoff-top-2f04fd6``
   * - BIST at 1228.8 MHz
     - passes in simulation of the netlist, with the typical view's SRAM
       access times
     - ``signoff-top-2f04fd6``

Open items
----------

* The top is not signed off. ``signoff-top-2f04fd6`` misses setup by
  717.3 ps on detoured inbound spine segments and hold by 120.3 ps at FF on
  the cluster ports, and its static drop is over the limit
  (``signoff/pending``). Until the hold miss is closed, your cluster inputs
  need about 120 ps of minimum delay at FF in place of zero.
* The top's clock distribution is being redesigned, so every insertion
  figure above is a placeholder.
* The hand-off holds no LEF or Liberty view of ``icx`` itself yet, so a
  placement at the SoC level must take its outline and pins from the GDS
  or the database.
* The SDC files need ``/opt/signoff/sdc.tcl``. An SDC with the reference
  pins written out is not part of the hand-off yet.
* The tile's Liberty view was compared with flat timing of both netlists on
  the views of ``signoff-tile-842faf1`` and ``signoff-top-2f04fd6``
  (``scripts/handoff.sh compare``). Three effects were found, so the top's
  sign-off on that view can pass paths that miss flat:

  - The mean clock arrival that places the port budgets is 63.1 ps later at
    SS (49.9 ps at FF) when the tiles' registers are counted, so a cluster
    input that meets by 35.3 ps on the view misses by 24.2 ps flat.
  - The view's setup and hold values are scalars, so they do not follow
    the slew at the pin. A tile input with a slow edge
    (``u_tile4/ctl_step_src[0]``, 1,670 ps at the pin behind an overloaded
    buffer) is 238.6 ps worse flat at SS and 144.6 ps worse at FF.
  - Register paths through a tile pin are 3 to 24 ps worse flat than on the
    view, which is of the order of 5% of the tile's own 336 ps tree.
