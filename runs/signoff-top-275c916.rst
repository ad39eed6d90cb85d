Top sign-off at 275c916
=======================

The top built in ``top-route-275c916`` was judged by ``signoff run
signoff/icx.toml`` in groups run side by side, each with its own output
folder, because a whole run did not fit the session:

.. list-table::
   :header-rows: 1

   * - Folder
     - Checks
     - Result
   * - ``icx_function``
     - lock, design, bench, coverage, mutants
     - pass; mutants 28 of 30, control 18 of 20
   * - ``icx_logic``, ``icx_logic2``
     - size, equiv, rtl, gatesim, structure, crossings
     - pass (structure and crossings after the related clocks and the
       unread AXI inputs were stated); 8,616 logic cells
   * - ``icx_timing``
     - parasitics, corners, slack, electrical, clocks, sdc, constrained,
       exceptions
     - slack, electrical and clocks fail, all at the sequencer's hold
       gate but one slack item; sdc, constrained and exceptions pass
   * - ``icx_layout``
     - placement, macros, grid, routing, antenna, power, ir
     - ir fails; routing had not finished when this record was written
   * - ``icx_decks``
     - drc, lvs, levels, goals, faults, record
     - lvs passes; drc had not finished when this record was written

The first layout run found 16,640 supply pins on no net: the spine
repeaters are marked do-not-touch, and ``global_connect`` skips such cells.
The connection step now releases them for the call; the database was
connected by that script and the layout and deck groups were run again.

Timing
------

Every slack miss but one comes from one new clock gate, ``u_hold_gate`` in
the sequencer, added at 275c916 to reach the 92% gated-flop target::

   setup/func/SS: -0.47198 ns, u_sequencer.hold_in_q[0][70]/QN to u_sequencer.u_hold_gate.u_cell/ENA; 672 of 21306 endpoints miss
   hold/func/FF:  -0.14712 ns, u_tile7/ctl_hold[7] to u_sequencer.hold_in_q[0][70]/D; 1535 of 21306 endpoints miss
   pulse_width/func/SS: -0.13257 ns, u_sequencer.hold_in_q[0][66]/CLK; 6 of 2754 endpoints miss

The gate's clock edge arrives early in the top's tree, whose registers sit
about 850 ps down it, and its enable is decoded from the registers behind
it and from the tiles' ``TILE_EMPTY``. The enable has to come from a
register loaded a cycle ahead. The other miss is 14.0 ps into
``scan_out[35]``.

Flat timing
-----------

``make flat-timing`` linked both routed netlists with each tile copy's own
parasitics. The spine, from tile 0's send register to tile 7's capture
register, misses by 350.1 ps at SS::

   u_tile0/u_send.spine_out_cond/CLK            887.5 ps
   seven BUFx12f repeaters, each segment        48 to 80 ps of wire
   u_tile7/u_capture.slice_cond[0]/D           1870.9 ps
   u_tile7 capture clock                       1540.7 ps (726.9 ps after the edge)

Two causes add up. The routed trunks take about 900 ps against the 560 ps
share (the placement estimate was 599 ps), and tile 7's clock pin arrives
160 ps before tile 0's, so the tile pins are not balanced to each other.
The plan's reserved centre register (latency five) is the fallback for the
first; the second needs the tile pins balanced in the tree.

Drop
----

::

   drop/VDD: 6.5727 % (at most 2), 46 mV at u_tile4
   drop/VSS: 39.696 % (at most 2), 278 mV at u_tile4

The drop sits at the tiles' supply pins. The M6-to-M7 connection over the
tiles has not been examined yet.
