Top with M2 and M3 reduced in the spine strip, 7a16917
=====================================================

The top at RTL 2145acf with the flow of 7a16917, on the tile views of
``top-route-a1b4cd3``. Synthesis, placement and the tree are those of
``top-route-9a3347e`` (the flow of 7a16917 changes nothing before global
routing). Global routing ran on 4 threads with
``ICX_STRIP_LOW_ADJUSTMENT=0.75`` (build ``icx_g2``, judged at global
routing in ``runs/top-route-9a3347e.rst``), which 7a16917 makes the
default; detailed routing and the final report ran on 8 threads, with
``ICX_SPINE_ROUTE_STOP=0`` (``build/flow/icx``).

Routing
-------

::

   [INFO FLW-0811] spine strip west of the centre ... and east of it ...: M2 and M3 reduced by 0.75
   [INFO FLW-0802] spine route: 13031 nets, 0 unrouted, 244 over 10% of their placed length, worst ratio 3.032
   [INFO FLW-0805] spine route: 19.2% of the guide length on M1 to M3
   [INFO DRT-0199]   Number of violations = 0.                     (after 5 passes)

Times: global routing 13 min on 4 threads (8 extra iterations, no
overflow), detailed routing 1 h 47 min on 8 threads (peak 37.0 GB, 11,415
violations after the first pass against 8,935 in ``top-route-9a3347e``),
final report 29 min. Wire by layer in sign-off: M2 333 mm, M3 757 mm,
M4 731 mm, M5 952 mm, M6 197 mm, M7 129 mm (3,099 mm in all). The layout
is ``runs/img/icx_final_7a16917.png``.

Sign-off
--------

``signoff run signoff/icx.toml -D variant=base -j 11 --record`` at 7a16917
(``signoff-top-7a16917``, 63 minutes on 11 cores)::

   SIGNOFF FAIL icx (not signed off): 26 passed; failed: clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Row
     - ``signoff-top-a6801ce`` (9a3347e)
     - ``signoff-top-7a16917``
   * - setup, SS
     - -168.2 ps, 731 endpoints, 14.62 ns, ``ctl_step_src[21]`` to
       ``u_tile7``
     - -202.4 ps, 174 endpoints, 3.81 ns, ``u_reset.entry_q`` to
       ``u_tile0/rst_n``; control copies -177.5 ps (``ctl_step_src[2]`` to
       ``u_tile0``)
   * - setup, TT
     - met
     - -12.0 ps, 1 endpoint, the same reset path
   * - hold, SS / TT / FF
     - -61.5 / -57.0 / -54.1 ps (12 / 35 / 1,274, 14.37 ns at FF)
     - -50.5 / -46.9 / -44.7 ps (11 / 32 / 2,480, 40.48 ns at FF)
   * - output setup, SS
     - -37.4 ps, 19 endpoints
     - -54.3 ps, 104 endpoints (``srf_wr_out_data[1555]`` from tile 6)
   * - slew
     - 48 pins, worst 0.400 ns
     - 17 pins at SS (11 at TT, 9 at FF), worst
       ``u_tile1/spine_in_valid[6]`` at 0.387 ns
   * - port skew, SS / TT
     - 48.9 ps / 43.4 ps
     - met / 41.3 ps (``u_reset.entry_q`` late, 524.7 ps against the mean
       483.4 ps)
   * - static drop, VDD / VSS
     - 1.50% / 1.76%
     - 1.50% / 1.76%
   * - power at TT
     - 330.6 mW
     - 331.7 mW

What each row shows:

- Slew: the spine kept 19.2% of its guide length on M2 and M3 against
  66.5%, and the slow inbound pins fell from 48 to 17 (design review 53).
- Setup: the control copies improved (731 to 174 endpoints, 14.62 to
  3.81 ns in all) but still miss by up to 177.5 ps to the end tiles
  (design review 41). The worst path is now the core reset's entry
  register to tile 0's ``rst_n``: ``u_reset.entry_q`` is clocked at
  0.722 ns on tile 4's local group, and its five channel repeaters take 96
  to 143 ps a stage over their 107 um hops, against tile 0's clock pin at
  0.317 ns. The same path read -134.1 ps in ``signoff-top-a6801ce``, where
  its stages took 96 to 112 ps.
- Hold: the scan paths from spill slice 3 into the sequencer improved by
  11 ps; at FF, twice as many input ports into the tiles miss (up to
  31.3 ps into tile 6), with the tiles' clock pins now routed later
  against the top registers' mean.
- Port skew at SS is met, so its pending row goes; at TT the reset entry
  register, on tile 4's group behind a chain of balance buffers, is
  0.6 ps over.

equiv, rtl, gatesim, drc, lvs, routing, grid, power and ir pass.
``signoff/pending`` is rewritten with these figures, without the SS port
skew row.

Own checks
----------

``make own-checks`` on this build (one core, started when the sign-off's
parasitics were written, 42 minutes). It fails on flat timing alone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset simulation
     - pass, 4 cases
   * - scan shift
     - top 36 of 36 chains, tile 4 of 4
   * - targets
     - top 24 of 24, tile 11 of 11
   * - flops behind clock gates, SLVT
     - top 92.08% (3,626 of 3,938), SLVT 0%; 94.60% and 4.75% with the
       tile copies
   * - power ratios
     - idle 7.2%, partial 29.2% of 239.15 mW of standard cells
   * - drop at 1.25 times full load
     - top and tile 2.110% VDD at ``u_tile2``, 1.973% VSS at ``u_tile7``;
       top alone 1.754% and 2.083% against 2.5%
       (``runs/img/ir_top_VDD_7a16917.png``, ``runs/img/ir_top_VSS_7a16917.png``)
   * - flat timing, every tile copy flat
     - FAIL. SS: setup -190.4 ps (control ports -165.6, inbound spine
       -62.4, SRF read inputs -60.7, SRF write outputs -19.3, receive
       ports -8.7, SRF write inputs -8.2), hold -50.5 ps. FF: setup met,
       hold -44.7 ps (``aclk`` to ``clk`` -24.9, inbound spine -16.7)

Flat, the SRF write and send inputs into the tiles meet hold at FF (+6.2
and +6.5 ps), where sign-off, which times the tiles by their Liberty
views, reads up to -31.3 ps on them.
