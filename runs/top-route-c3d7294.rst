Top with the scripted clock trunk, the wider spine strip and the dense mesh, c3d7294
===================================================================================

The top at RTL 2145acf with the flow of c3d7294 (``build/flow/icx_h``, 6
threads to the tree, 8 for detailed routing), on the eco tile's views of
``signoff-tile-842faf1``. Every stage ran from synthesis.

Floorplan and grid
------------------

The spine strip is sized for 65% of the M4 and M6 signal tracks
(``flow/top/outline.tcl``)::

   [INFO FLW-0103] south strip 5.4, spine strip 71.01 for 1560 trunks (at least 69.713), SRAM band 84.0, north strip 5.1
   [INFO FLW-0104] die 875.07 x 215.46, core 1.08 1.08 873.99 214.38

The grid has M7 at 5.4 um and M8 and M9 pairs of 2.0 um straps at 6.25 um,
each pair centred on its bump row or column. ``make bump-sources`` writes
306 feed points on each rail (nine under every pad).

Placement
---------

Each inbound trunk takes the row next to the outbound trunk of the same
centre register bit, and the bit stands on it within 16 um of the centre,
8 um from the next::

   [INFO FLW-0411] spine: 1040 of 1040 outbound trunks paired with their inbound trunk
   [INFO FLW-0408] spine: 10919 repeaters in rows 54.27 to 125.28 um
   [INFO FLW-0302] spine: outbound least slack 328.9 ps, inbound least slack 99.1 ps

Placed timing at SS with ideal clocks is met (WNS 0, TNS 0).

Clock tree
----------

``flow/top/clock_tree.tcl`` builds the trunk (44 BUFx12f) and hands the tree
builder the ten local nets, ``aclk`` and the 59 gated nets. The balance pass
then delays every local tree::

   [INFO FLW-0706] clock trunk: 44 buffers, taps at y 167.28 um; tree builder on 10 local nets, aclk and 59 gated nets
   [INFO FLW-0610] clock balance: tile insertion 297.3 ps
   [INFO FLW-0613] clock balance: 410 buffers, sink margins from -23.7 to 9.4 ps

against a target of 820.3 ps at SS (1,042.1 ps with the tree builder's own
tree in ``top-route-66c11f9``). Timed alone at each corner after repair on
the placement estimate (one corner a session, clock wires as M5):

.. list-table::
   :header-rows: 1

   * - Point
     - SS (ps)
     - FF (ps)
   * - middle of the binary tree
     - 90.6
     - 55.2
   * - tile clock pins
     - 504.6 to 522.5
     - 329.5 to 356.3
   * - top ``clk`` registers, mean (range)
     - 774.9 (756.7 to 804.7)
     - 481.5 (466.8 to 592.9)
   * - ``aclk`` registers, mean
     - 800.0
     - 466.2
   * - worst setup, worst hold
     - -36.2, -5.3
     - +183.5, -3.0

A first build of the same structure with repeaters every 54 um
(``build/flow/icx_g``, not kept) reached the tile pins at 540 ps; one
repeater a pitch is as fast, with 44 buffers in place of 61.

Repair after the tree, in the flow's view of both corners::

   setup repair, final: WNS -49.839 ps, u_tile0/rst_n
   hold repair, final:  WNS -41.498 ps, u_tile0/clu_recv_ready, 13,191 hold buffers

Global routing
--------------

Global routing took 20 min 42 s, against 1 h 53 min in ``top-route-66c11f9``,
but still needed 15 extra iterations, and the new routed-length check
stopped the flow::

   Total         20833913       4624319           22.20%             0 /  0 /  0
   [INFO FLW-0802] spine route: 12999 nets, 0 unrouted, 886 over 10% of their placed length, worst ratio 5.443

Every overflowing cell after five extra iterations lay between x 429 and
444 um, along the column of centre register bits, which stood with their
inverters and first repeaters at the same few x positions in every row
(``runs/img/icx_grt_congestion_c3d7294.png``, against
``runs/img/icx_grt_congestion_2f04fd6.png``). Of the detoured nets, 326 are
first inbound segments leaving the bits, the rest the outbound segments
that end on them. A trial with the bits 24 um apart (``build/flow/icx_i``)
moved the overflow to the new columns (x 414, 438 and 460 um), and
ef7729d staggers the bits over 16 columns.

.. image:: img/icx_grt_congestion_c3d7294.png

The database was routed as it stood, as a first judgement of the new clock
and grid, with the 886 detours left in.
