Top with the spine strip sized for the centre's load, bfba812
============================================================

The top at RTL 2145acf with the flow of bfba812, from synthesis
(``build/flow/icx``, 6 threads to global routing, 8 for detailed routing),
on the tile views of ``signoff-tile-842faf1``. Two changes against
``top-route-ef7729d``:

- The spine strip is sized so that the trunks beside the centre register
  take 42% of the M4 and M6 signal tracks, not 65%. In three builds at 65%
  the centre register's own wires and the control nets beside the trunks
  loaded the centre's horizontal tracks to 80% to 100%, 1.54 times the
  trunks' share (``doc/spec.rst``, Top).
- Placement repair splits every net over 100 um, since the control and
  reset nets of ``signoff-top-65ba645`` kept routed hops of 150 um and more
  (5,797 long wires, 5,979 buffers).

Floorplan and placement
-----------------------

::

   [INFO FLW-0103] south strip 5.4, spine strip 109.89 for 1560 trunks (at least 107.889), SRAM band 84.0, north strip 5.1
   [INFO FLW-0104] die 875.07 x 254.34, core 1.08 1.08 873.99 253.26
   [INFO FLW-0421] spine centre register: 5244 cells within 25.4 um of x 437.7 um
   [INFO FLW-0408] spine: 10951 repeaters in rows 54.27 to 164.16 um
   [INFO FLW-0302] spine: outbound least slack 266.1 ps, inbound least slack 7.7 ps

The taller strip costs the inbound spine time: its longest path, from the
centre register to an end tile, is 47 ps longer in wire than in
``top-route-c3d7294`` (569.9 against 523.1 ps in a strip of 92.6 um), since
the drops from the upper rows to the tile pins are longer. A second build
at 50% of the tracks (92.6 um, ``build/flow/icx_k50``, not routed) read
10.0 ps on the inbound spine and routed worse globally (below).

Clock tree and repair, in the flow's two-corner view::

   [INFO FLW-0613] clock balance: 457 buffers, sink margins from -34.2 to 9.9 ps
   setup repair, final: WNS -90.9 ps, u_tile0/rst_n (697 endpoints)
   hold repair, final:  WNS -60.7 ps, u_tile0/clu_recv_ready, 16,133 hold buffers

Global routing
--------------

Global routing took 8 min 24 s with 3 extra iterations (9 in
``top-route-ef7729d``, 15 in ``top-route-c3d7294``) and no overflow. The
routed-length check still finds detours, now short ones. The report lists
every detoured net since bfba812::

   Total         25772363       5405004           20.97%             0 /  0 /  0
   [INFO FLW-0802] spine route: 13031 nets, 0 unrouted, 94 over 10% of their placed length, worst ratio 2.651

.. list-table::
   :header-rows: 1

   * - Build
     - Spine nets over 10% and 5 um
     - Longest detour
     - Horizontal share, mean, 99th percentile
     - 2 um bins over 80%
   * - ``top-route-ef7729d`` (65%)
     - 907
     - 2.1 times
     - 0.25, 1.04
     - 1,115
   * - 50% (``icx_k50``)
     - 144
     - +49 um (84 to 133 um)
     - 0.22, 0.94
     - 610
   * - 42% (this build)
     - 94
     - +23.6 um (211.8 to 235.4 um)
     - 0.21, 0.89
     - 549

The 94 nets are all 11% to 19% over, none by more than 24 um, and most
start in the lowest rows of the strip (y 54 to 78 um), just above the west
tiles' north pins, where the drops of every trunk come down. The centre
column no longer overflows (``runs/img/icx_grt_congestion_bfba812.png``,
against ``runs/img/icx_grt_congestion_ef7729d.png``). M6 carries 2.9% of
its capacity and M4 12.8%: the router keeps the trunks on M4.

.. image:: img/icx_grt_congestion_bfba812.png

The check stops the flow by default. This build was routed with
``ICX_SPINE_ROUTE_STOP=0``, with the 94 detours left in, to judge the
floorplan routed.

Detailed routing
----------------

Detailed routing ended with no violations after 5 passes in 1 h 40 min on
8 threads, with a peak of 37.0 GB (2 h 17 min and 12,585 violations after
the first pass at c3d7294)::

   pass 0: 8,845    pass 1: 1,190    pass 2: 566    pass 3: 2    pass 4: 0

The flow's final report reads setup -225.7 ps (TNS -14.0 ns) at SS, against
-334.8 ps (TNS -30.0 ns) at c3d7294.

Sign-off, partial
-----------------

``make signoff-top TOP_VARIANT=base JOBS=14`` at 453cac8, with the bump feed
points of this floorplan in ``signoff/icx.sources.toml`` (``make
bump-sources``: 387 VDD and 378 VSS points), ran every check up to ``lvs``;
a machine restart ended it before ``routing``, ``antenna`` and ``record``,
and took the build folder with it. It gave no verdict and is not recorded.
The figures below were read from its reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-top-65ba645`` (c3d7294)
     - This build, partial
   * - setup at SS
     - -334.8 ps, 711 endpoints
     - -225.7 ps, 902 endpoints, ``u_sequencer.ctl_en[0]`` to
       ``u_tile7/ctl_en``
   * - setup at TT
     - passes
     - -16.3 ps, 2 endpoints
   * - hold at FF
     - -39.5 ps, 231 endpoints
     - -216.0 ps, 430 endpoints, worst the scan path
       ``g_slice[1].bist_tail_q[1]`` to ``g_slice[0].bist_tail_q[0]/SI``
   * - hold at SS and TT
     - -44.3 ps (SS)
     - -49.3 ps (SS, 52), -154.9 ps (TT, 68)
   * - output setup
     - -16.8 ps, 1 endpoint
     - -10.8 ps, 3 endpoints, ``srf_wr_out_data[1032]``
   * - slew
     - 613 pins, worst 1.158 ns
     - 54 pins, worst 1.424 ns at ``clock_balance_3752534/A``, then 0.554 ns
       at ``wire46641/A``
   * - capacitance
     - 1 pin, 53.4 fF
     - passes
   * - clock slew at TT
     - 93.9 ps on 2 pins
     - 179.1 ps on 10 pins, worst ``u_sequencer.stage_valid_q[0]``
   * - port skew
     - 51.2 ps
     - passes
   * - ir, drc, lvs, grid, macros, power, placement, corners, parasitics
     - pass (ir fails on stale rows)
     - pass

The split of long nets and the wider strip took setup from -334.8 to
-225.7 ps and the slew misses from 613 to 54. The worst setup path is now a
sequencer control bit across half the die to the east end tile.

Hold and clock slew got worse. The worst hold paths and the slow clock pins
belong to registers placed far from the rest of their local clock group:
``clock_tree.tcl`` groups the top's registers by module (each slice with its
tap, the sequencer's hold stages with their slice, the rest from the
trunk's middle), so a register that the placer put elsewhere hangs at the
end of a long leaf wire, behind balance chains. With 5% derate on a clock
path that the two ends do not share, that costs hold at FF.
