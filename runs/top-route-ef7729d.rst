Top with the centre register bits staggered, to global routing, ef7729d
======================================================================

The top of ``top-route-c3d7294`` taken up again from resizing with the
flow of ef7729d (``build/flow/icx_j``, 5 threads), which places the centre
register bits on 16 columns 6 um apart that step with the row, so that a
column holds a bit in about every fourth row. Synthesis, floorplan, grid
and global placement are those of c3d7294.

Placement and tree::

   [INFO FLW-0302] spine: outbound least slack 299.0 ps, inbound least slack 68.8 ps
   [INFO FLW-0613] clock balance: 377 buffers, sink margins from -18.8 to 9.9 ps
   setup repair, final: WNS -50.342 ps, u_tile0/rst_n
   hold repair, final:  WNS -41.177 ps, u_tile0/clu_recv_ready, 11,908 hold buffers

Global routing took 10 min 39 s with 9 extra iterations (15 at c3d7294),
and the routed-length check still stopped the flow::

   Total         20833817       4654181           22.34%             0 /  0 /  0
   [INFO FLW-0802] spine route: 13004 nets, 0 unrouted, 907 over 10% of their placed length, worst ratio 2.103

The column of stacked bits is gone from the demand picture, and the worst
detour fell from 5.4 to 2.1 times the placed length, but the centre still
carries 80% to 100% of the horizontal tracks over about 90 um
(``runs/img/icx_grt_congestion_ef7729d.png``). Of the 907 nets, 508 are
within 20% of their estimate and 40 over 1.5 times; 470 are inbound
segments, 287 of them the first ones leaving the bits, and 429 outbound. The strip has now
missed the check in three builds (bits 8 um apart, 24 um apart, staggered),
so the cause is the strip's height at the centre rather than the bits'
places. The next step is the taller strip at the centre only, where the
inbound trunks and the outbound trunks of one half run together.

.. image:: img/icx_grt_congestion_ef7729d.png

This build was not routed.
