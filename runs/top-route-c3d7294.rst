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

Detailed routing and sign-off
-----------------------------

Detailed routing ended with no violations after 2 h 17 min on 8 threads
(12,585, 2,082, 1,323, 137 ... 0; the routed top of ``top-route-66c11f9``
took 1 h). The folder was then renamed to ``build/flow/icx``. Whole run,
``signoff run signoff/icx.toml -j 14 --record`` at 65ba645
(``build/signoff/icx``), named ``signoff-top-65ba645``::

   SIGNOFF FAIL icx (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical

``ir`` fails only because its two pending rows now find nothing to cover:
both rails pass. Every other miss is a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-top-2f04fd6``
     - ``signoff-top-65ba645``
   * - setup at SS
     - -717.3 ps, detoured inbound spine
     - -334.8 ps, the sequencer's reset to the hold registers (710 endpoints)
   * - hold at FF
     - -120.3 ps, cluster ports (5,085 endpoints)
     - -39.5 ps, scan inputs (231 endpoints); the cluster ports pass
   * - output setup at SS
     - -87.4 ps, ``scan_out[34]``
     - -16.8 ps, one north SRF output
   * - static drop, VDD and VSS
     - 5.21% and 4.52%
     - 1.61% and 1.89%, both passing
   * - port skew at SS
     - 98.5 ps
     - 51.2 ps (2 of 7 port registers)
   * - clock slew at TT
     - 207.3 ps on 47 pins
     - 93.9 ps on 2 pins
   * - mean ``clk`` arrival, SS and FF
     - 949.6 and 601.4 ps
     - 723.6 and 445.6 ps
   * - mean ``aclk`` arrival, SS and FF
     - 1,000.5 and 583.0 ps
     - 793.8 and 463.2 ps
   * - slew over the limit at SS
     - 601 pins, worst 1.78 ns on the spine
     - 613 pins, worst 1.158 ns at a delay chain's input
   * - power
     - 319.3 mW
     - 311.7 mW
   * - die
     - 875.07 x 198.18 um
     - 875.07 x 215.46 um

The spine's 886 detoured segments cost no path its slack: the worst setup
path is now the sequencer's reset. The scripted ECO (``make top-eco``) was
not run on this database in this build.

Own checks on this database: gate share passes (``make metrics-top``). The
scan shift (``scripts/scan_shift.sh``) traces all 36 chains of the routed
netlists and shifts 34 of them; chains 32 and 33 of the top lose two bits in
the simulation (651 and 639 of about 1,312 bits differ, output known two
shifts early). The likely cause, not proved, is a race in the zero-delay
simulation between registers of local trees with different chain depths.
The targets check reports one miss at the top, its latency-constant probe
(``icx_tile 4+1, none in icx_pkg``). The power ratios and the IR maps
were not run on this database.

Flat timing (``make flat-timing`` with the eco tile's sign-off run, both
routed netlists linked, each tile copy with its own parasitics; 2,361
drivers were reported unannotated and were not examined) fails at both
corners. It shows what the tile's Liberty view hides: the inbound spine
misses by 313.5 ps at SS through the tiles' own capture paths, and the
control ports by 415.3 ps::

   Flat timing at the slow corner (SS), slack in ps
     All paths                                -415.3      -44.3   FAIL
     Spine, centre register to capture        -313.5       61.9   FAIL
     Tile port srf_rd_in_*                    -130.7       69.7   FAIL
     Tile port ctl_*                          -415.3       85.5   FAIL
     aclk to clk                               -20.7       94.5   FAIL
   Flat timing at the fast corner (FF), slack in ps
     All paths                                 -48.2      -39.5   FAIL
     Tile port clu_recv_*                      204.1      -24.1   FAIL
     clk to aclk                               236.5      -10.2   FAIL

The full tables are in ``build/own_checks/flat-timing.log`` (not kept).
