Tile sign-off at 77cd0e6
========================

The tile was rebuilt to GDS at 77cd0e6 (M5 stripes every 2.7 um, a second
hold pass that may add buffers beside setup misses) and judged by
``signoff run signoff/icx_tile.toml -j 6 --record``. The working tree also
held the top RTL changes of the next commits, which reach the tile's run
only through the bench. Verdict::

   SIGNOFF OPEN icx_tile (not signed off): 25 passed; open: slack

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (fe4ca72)
     - This run
   * - Setup slack, func, SS
     - -44.7 ps
     - -42.1 ps
   * - Hold slack, worst corner
     - -24.4 ps (FF, 235 scan inputs)
     - -30.8 ps (FF, ``spine_out`` against 60 ps); scan inputs -14.4 ps
   * - Static drop, VDD
     - 0.572% (limit 0.4%)
     - 0.282%
   * - Power, full-load window
     -
     - 14.20 mW (clock 4.18 mW)
   * - Clock latency, skew
     -
     - 332 ps, 32.6 ps at SS
   * - Cells, utilization
     - 12,162 logic cells, 72%
     - 12,162 logic cells, 71.8%
   * - Route violations
     - 0
     - 0

Every other check passed: lock, design, bench, coverage, mutants (30 of
30, control 17 of 20), gatesim, size, equiv, rtl, structure, crossings,
placement, grid, routing, power, ir, drc, lvs, corners, parasitics, clocks,
electrical, sdc, constrained and exceptions.

Open
----

The slack rows in ``signoff/pending`` give each miss. Two are one cause.
The spine capture registers get about 75 ps after their 715 ps input
budget, and the send registers about 86 ps before their 680 ps output
budget. With 5% variation on a 330 ps tree and no common clock path to the
reference register, about 32 ps of each goes to the derates, so both miss
by some 42 ps at SS. Lengthening the send path for its 60 ps hold budget
widens the setup miss. A fix needs a shallower tree for the port registers
or a different share of the spine cycle. The scan-input hold misses
(-14.4 ps at FF) were repaired on global-route parasitics in the flow's
two-corner session and reappear on the routed parasitics at one corner a
session. A post-route hold ECO has not been written.
