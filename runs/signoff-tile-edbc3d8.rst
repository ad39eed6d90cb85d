Tile sign-off with delay at the control inputs' hold registers, edbc3d8
======================================================================

The tile ECO gained a third step (``flow/tile/eco.tcl``, commit edbc3d8).
The top's hold repair cannot add the hold delay that the cluster and SRF
control inputs need at FF, because a delay at the top's side of the pin
also delays the tile's gate enables behind it, which have 13 to 35 ps of
setup at SS. The hold of those pins ends at other registers
(``doc/spec.rst``, Clock trees). The ECO now reads a minimum input delay
for each of the five inputs from ``constraints/icx_tile_eco_hold.sdc`` and
puts a chain of SLVT buffers at the data pin of every register behind them
that is left under 4 ps of hold at FF, as long as its setup at SS keeps
4 ps.

.. list-table::
   :header-rows: 1

   * - Input
     - Minimum input delay in the ECO
     - Reason
   * - ``clu_recv_ready``
     - -40 ps
     - the top's hold repair stopped 30.6 ps short here; at -50 ps three
       receive registers fell under the setup margin
   * - ``clu_send_valid``, ``clu_send_cond``, ``srf_wr_in_valid``
     - -50 ps
     - their hold registers keep 40 ps of setup and more
   * - ``srf_rd_in_valid``
     - -25 ps
     - its one hold register, ``u_srf_rd.out_valid``, had about 40 ps of
       setup, which a -50 ps budget would take to -32.4 ps

A first run at -50 ps on every input stopped with FLW-0711 on four
registers, as the step is written to. The run recorded here was made on
the working tree of edbc3d8, whose ``eco.tcl`` differed from the commit
in comments only, in a copy of the tile's flow folder
(``build/flow/icx_tile_hold``), from the base tile and the parasitics of
its sign-off run (``build/signoff/icx_tile``), on 3 threads::

   [INFO FLW-0705] eco: 101 hold buffers at scan inputs under 4 ps at FF
   [INFO FLW-0712] eco: 56 x BUFx2_ASAP7_75t_SL in 20 chains at control-input hold registers
   [INFO FLW-0713] eco: clu_recv_ready after legalization, worst hold at FF 4.3 ps, worst setup at SS 15.1 ps
   [INFO FLW-0713] eco: srf_rd_in_valid after legalization, worst hold at FF 8.0 ps, worst setup at SS 9.1 ps

Detailed routing of the touched nets ended with no violations (159, 49,
28, 0) in 3 min 21 s. The whole ECO with its final report, GDS and three
views took 10 minutes.

Whole run, ``signoff run signoff/icx_tile.toml -D work=icx_tile_hold -j 3``
(``build/signoff/icx_tile_hold``, 24 minutes, not recorded)::

   SIGNOFF PASS icx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-tile-842faf1``
     - This run
   * - Setup at SS
     - +4.6 ps
     - +4.6 ps
   * - Hold at FF
     - +2.1 ps
     - +2.1 ps
   * - Static drop
     - 0.285%
     - 0.289% (VSS), 0.281% (VDD)
   * - Power at TT, full-load window
     - 14.32 mW
     - 14.32 mW
   * - Cell area
     - 3,255.6 um2
     - 3,259.7 um2
   * - Clock latency, skew, port skew at SS
     - 336 ps, 44 ps, 26.9 ps
     - 336 ps, 44 ps, 26.9 ps

What the top sees, from the views of the two tiles (worst over edges and
input transitions, in ps)::

   pin               hold at FF        setup at SS
                     before  after     before  after
   clu_recv_ready    153.4   119.2      57.5    62.1
   clu_send_valid    145.6   101.9      80.7    81.0
   clu_send_cond     136.3   101.3     -43.6    27.3
   srf_rd_in_valid   143.4   125.1     -50.8   -32.3
   srf_wr_in_valid   132.6    98.5      63.3    63.3

``clu_recv_ready`` needs 34.2 ps less hold at the top, which covers the
30.6 ps that the top's repair left. ``clu_send_cond`` asks 70.9 ps more
setup at the pin, since its send register's chain now sets it. The tile's
own 400 ps budget on that pin still holds with 66 to 86 ps to spare.

Not done: the two-corner ECO session reads ``u_srf_rd.out_valid`` at
3.8 ps of setup after routing (one corner a session: 12.8 ps), 0.2 ps under
the ECO's own margin; sign-off passes. The top of bfba812 was built on the
views of ``signoff-tile-842faf1``, not on these, so the top's figures of
that build do not include the gain.
