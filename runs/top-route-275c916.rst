Top to GDS at 275c916
=====================

The top was built from synthesis to GDS on the routed tile's views
(``signoff-tile-77cd0e6``) with the flow at c023354 and the RTL of 275c916,
on 6 threads (``make top``). A first build on the same tile views, from the
RTL before the top's leaf gates, was stopped in its global-route repair and
gave the fixes below.

First build
-----------

After the tree, the worst path was 469 ps short, from a ``clk`` register
into the register port on ``aclk``. The ``clk`` tree leads each tile clock
pin by the tile's insertion (269.7 ps at SS), which puts the top's own
``clk`` registers about 825 ps down their tree, while the ``aclk`` tree
reached its 94 registers far earlier. The two clocks are timed as
synchronous. Fix (``flow/top/post_cts.tcl``): buffers go in front of the
``aclk`` tree until its mean arrival is within one buffer of the ``clk``
registers' at SS::

   [INFO FLW-0601] aclk tree: 22 delay buffers, mean arrival 857.7 ps against clk 852.2 ps

The next worst paths were the tiles' scan inputs and outputs, up to 396 ps
short: their top ports sat at the north centre with the control ports, up to
430 um from a tile's west edge. Each tile's scan ports now sit on the south
edge under the channel west of it::

   [INFO FLW-0118] ports: 6200 south, 4112 north over the tiles, 64 scan ports by their tiles, 127 at the north centre

The tree's repair inserted 12,251 hold buffers, and the global-route repair
then worked for over half an hour on the tile inputs at -124 ps in the
flow's two-corner view, against -60.6 ps at FF timed alone, without
converging. The second build skips the global-route repair.

Second build
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement (ideal clocks)
     - WNS -94.95 ps at ``scan_out[34]``, TNS -513.7 ps; spine wire 599.3 ps
       against its 560 ps share, with 27.4 ps of end-to-end slack
   * - Clock tree
     - ``aclk`` led by 22 buffers; 9,439 hold buffers; setup WNS -365.6 ps
       at the enable of ``u_sequencer.u_hold_gate``
   * - Global route
     - no overflow (19.7% of the resources)

The new hold gate of the sequencer takes ``TILE_EMPTY`` from the tiles. Its
clock edge comes early in the top's deep tree, so a tile's output reaches
its enable 365.6 ps late. The enable has to come from a register of the
top, loaded a cycle ahead. That is an RTL change, not made yet.

The sign-off runs of this build are recorded in ``signoff-top-275c916``.
