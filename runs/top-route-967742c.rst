Top with the per-tile control gates, 967742c
============================================

The top at RTL 967742c (each tile's control output copy on a gate of its
own and held by its tile, and the registers by the tiles reset from the
tile's registered reset term; design review 41) with the flow of 967742c,
on the tile views of ``top-route-a1b4cd3`` (build ``icx_h3``). Placement
ran on 3 threads, the tree and global routing on 4
(``runs/top-control-copies.rst``), detailed routing on 8 with
``ICX_SPINE_ROUTE_STOP=0``. ``build/flow/icx`` links to this build.

Routing
-------

::

   [INFO FLW-0802] spine route: 13031 nets, 0 unrouted, 198 over 10% of their placed length, worst ratio 2.651
   [INFO FLW-0805] spine route: 18.3% of the guide length on M1 to M3
   [INFO DRT-0199]   Number of violations = 10723.    (pass 0, 49 min)
   [INFO DRT-0199]   Number of violations = 1419.     (pass 1, 63 min)
   [INFO DRT-0199]   Number of violations = 685.      (pass 2, 11 min)
   [INFO DRT-0199]   Number of violations = 0.        (pass 3, 6 min)

Times: global routing 13 min on 4 threads, detailed routing 2 h 13 min on
8 threads (peak 37.8 GB). The final report wrote ``6_final.odb``, ``.def``,
``.v`` and ``.spef`` and was then stopped in its drop analysis, to give its
memory to the routing ECO (``runs/top-eco-layers.rst``); the GDS was
streamed on its own (``do-gds``). The layout is
``runs/img/icx_final_967742c.png``.

Timing in sign-off
------------------

Not a whole run. ``signoff run signoff/icx.toml -D variant=base --only
parasitics,corners,slack,clocks,electrical -j 1 --out
build/signoff/icx_h3_timing`` on cores 0 to 6, beside the ECO's detailed
routing::

   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   OPEN  slack        28 of 36 items passed
   OPEN  electrical   7 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Row
     - ``signoff-top-7a16917`` (RTL 2145acf)
     - this build (RTL 967742c)
   * - setup, SS
     - -202.4 ps, 174 endpoints, 3.81 ns; ``u_reset.entry_q`` to
       ``u_tile0/rst_n``, control copies -177.5 ps
     - -34.3 ps, 30 endpoints, 0.30 ns; ``u_reset.entry_q`` to
       ``u_regs.u_response_gate`` through the reset run up to the band;
       no control copy misses
   * - setup, TT
     - -12.0 ps, 1 endpoint
     - met
   * - output setup, SS
     - -54.3 ps, 104 endpoints
     - -55.7 ps, 135 endpoints, 1.93 ns (``srf_wr_out_data[262]`` from
       tile 1)
   * - hold, SS / TT / FF
     - -50.5 / -46.9 / -44.7 ps (11 / 32 / 2,480, 40.48 ns at FF)
     - -11.7 / -13.3 / -29.4 ps (5 / 220 / 3,295, 52.38 ns at FF); worst
       at FF ``scan_in[4]`` into tile 1, then the AXI write data, the
       cluster send data and the SRF write inputs into the tiles
   * - slew
     - 17 pins at SS, worst 0.387 ns
     - 11 pins at SS (9 at TT and FF), worst
       ``u_tile5/spine_in_data[922]`` 0.362 ns

The control class of ``signoff-top-7a16917`` is gone: the per-tile gates
and copies by the tiles (design review 41) hold. The worst setup paths
are now the reset entry register's run up to the band (two BUFx12f
stages of 70 and 76 ps over about 108 um each, the first with 94.9 um of
its wire on M2 and M3) and the SRF write outputs.
