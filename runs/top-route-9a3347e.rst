Top with the extracted clock estimate and split leaves, 9a3347e
==============================================================

The top at RTL 2145acf with the flow of 9a3347e, on the tile views of
``top-route-a1b4cd3`` (tile flow of edbc3d8, ``signoff-tile-0cba2aa``).
Synthesis, floorplan and placement are those of ``top-route-fee504d``: a
placement from synthesis with the flow of 9a3347e on 6 threads gave the same
databases (sha1 of ``3_3_place_gp`` 68f42fe4, of ``3_5_place_dp``
a631962f). The tree, global and detailed routing ran on 8 threads
(``build/flow/icx``) with ``ICX_SPINE_ROUTE_STOP=0``.

Changes against fee504d
-----------------------

- ``flow/top/set_rc.tcl`` (f794bc5): the top's clock wires are estimated
  at the extracted trunk's 20.5 ohm/um and 0.095 fF/um, so that the balance
  pass times the trunk as it routes (design review 45).
- ``flow/top/clock_split.tcl`` (9a3347e): a leaf of the tree builder whose
  sinks lie more than 50 um apart in x or y (``ICX_LEAF_SPAN``) is cut at
  its widest gap, and the far part gets a copy of the leaf buffer on the
  same input, before the balance pass. On this placement it made five
  copies: the three slice-7 leaves of the centre register that spanned 98
  to 102 um of the strip's height now span at most 44 um (design review
  52). After the tree, one-corner SS timing with the estimate was the same
  with and without the split (-65.4 ps; 263 against 298 endpoints).

Routing
-------

::

   [INFO FLW-0611] clock balance: target 644.9 ps, 3955 sinks, 0 early (up to 0.0 ps), 1058 late (up to 23.3 ps)
   [INFO FLW-0721] clock leaves: 5 copies made for sinks over 50 um apart
   [INFO RSZ-0032] Inserted 12870 hold buffers.
   [INFO FLW-0802] spine route: 13031 nets, 0 unrouted, 34 over 10% of their placed length, worst ratio 3.032
   [INFO DRT-0199]   Number of violations = 0.                     (after 7 passes)

Times on 8 threads: tree 6 min, global routing 15 min (8 extra
iterations, no overflow), detailed routing 1 h 44 min (peak 36.1 GB),
final report 21 min. The flow's final report reads setup -168.2 ps at SS
in its two-corner view and a static drop of 1.39%. The global route's
demand is in ``runs/img/icx_grt_congestion_9a3347e.png`` (mean horizontal
share 0.21, 99th percentile 0.89, 520 bins of 2 um over 0.8), the layout in
``runs/img/icx_final_9a3347e.png``.

Sign-off
--------

``signoff run signoff/icx.toml -D variant=base -j 11 --record`` at a6801ce
(``signoff-top-a6801ce``, 59 minutes)::

   SIGNOFF FAIL icx (not signed off): 26 passed; failed: clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Row
     - ``signoff-top-f91830d`` (fee504d)
     - ``signoff-top-a6801ce`` (9a3347e)
   * - setup, SS
     - -93.2 ps, 1,140 endpoints, 21.67 ns, ``ctl_step_mode[1]`` to
       ``u_tile0``
     - -168.2 ps, 731 endpoints, 14.62 ns, ``ctl_step_src[21]`` to
       ``u_tile7``
   * - hold, SS / TT / FF
     - -87.3 / -74.1 / -66.7 ps (43 / 68 / 136)
     - -61.5 / -57.0 / -54.1 ps (12 / 35 / 1,274, 14.37 ns at FF)
   * - output setup, SS
     - -8.9 ps, 1 endpoint
     - -37.4 ps, 19 endpoints (``srf_wr_out_data[1024]`` from tile 4)
   * - slew
     - 46 pins, worst 0.441 ns
     - 48 pins, worst 0.400 ns, all inbound spine tile pins
   * - port skew, SS / TT
     - 54.3 ps (``u_regs.irq_level`` late) / met
     - 48.9 ps / 43.4 ps (``g_slice[3].request_data_q[120]`` early)
   * - clock slew, TT
     - 61.3 ps on 2 pins
     - met
   * - static drop, VDD / VSS
     - 1.51% / 1.74%
     - 1.50% / 1.76%

What each row shows:

- Clock slew is met: the split leaves remove the 98 um leaf.
- Setup: the control copy for tile 7 leaves the sequencer at 0.711 ns and
  reaches the tile at 1.422 ns through five placement buffers, two of them
  BUFx3 on 31 fF and 16 fF of wire (220 ps in one stage); the tile's pin
  is clocked at 0.341 ns. This is design review 41 (the copies stand
  behind one control gate at the sequencer); the clock estimate does not
  touch it. 731 endpoints miss against 1,140.
- Hold: worst from slice 3's scan register (0.553 ns) into the sequencer's
  ``hold_low_q`` (0.706 ns): 153 ps of skew against 180 before, where the
  balance after the tree had left every sink within -23.3 to +9.9 ps of
  its target in the estimate. Routed, slice 3's group comes early and the
  control group late, so the estimate still misses the local trees. At FF, 747 ``srf_wr_in_data`` and 358
  ``clu_send_data`` input ports miss hold into the tiles by up to 19.6 ps
  (a one-corner FF session on the sign-off parasitics): the ports' budgets
  count from the top registers' mean arrival, which the balance now sets
  about 100 ps earlier, and the flow repairs no hold margin
  (``HOLD_SLACK_MARGIN = 0``).
- Port skew: ``g_slice[3].request_data_q[120]``, a scan port register on
  slice 3's tree, 49 ps before the port registers' mean, the same early
  slice group as in hold.
- Slew: unchanged in cause (the spine's routes on M2 and M3, below).

equiv, rtl, gatesim, drc, lvs, routing, grid, power (330.6 mW at TT) and
ir pass. ``signoff/pending`` is rewritten with these figures: the two
clock slew rows are gone, and a port skew row at TT is added.

Clock arrivals against the estimate
-----------------------------------

Rising clock arrivals at SS with the 5% derate (early : late, ps), on the
database after the tree with the placement estimate (set_rc.tcl), on the
global route with its parasitics, and on the routed top with the sign-off
parasitics (one-corner sessions):

.. list-table::
   :header-rows: 1

   * - Clock pin
     - After the tree
     - Global route
     - Routed
   * - ``u_tile0/clk``, ``u_tile3/clk``, ``u_tile7/clk`` (early)
     - 298, 306, 315
     - 382, 393, 415
     - 322, 321, 341
   * - slice 3, ``request_data_q[7]`` and ``[120]`` (early)
     - 553, 554
     - 635, 636
     - 553, 554
   * - slice 0, ``request_data_q[7]`` (early)
     - 569
     - 679
     - 604
   * - centre, ``g_slice[7].slice_q[116]`` (early)
     - 564
     - 648
     - 637
   * - control group: ``hold_low_q[0]``, ``ctl_step_src[21]``,
       ``irq_level`` (early)
     - 584, 562, 583
     - 643, 670, 639
     - 621, 619, 617
   * - ``u_reset.sequencer_rst_n`` (early)
     - 583
     - 691
     - 642

With the extracted figures the tile pins come 23 to 26 ps after the
estimate and slice 3 exactly on it, but the groups at the root (control,
centre, reset, slice 0), each on a long chain of balance buffers, come 35
to 73 ps after it; with the M5 estimate of ``top-route-fee504d`` those
groups matched within about 15 ps. The lower capacitance suits the trunk's
long wires and not the chains' short ones. The global route's parasitics
put every clock pin 60 to 110 ps after the routed figure and do not keep
the order between groups (slice 3 against ``hold_low_q``: 8 ps apart
there, 68 ps routed), so a balance after global routing on them is not
well founded.

Stage by stage, the control group's clock path (to ``hold_low_q[0]``)
matches the estimate within about 1 ps at every stage but one: the first
balance buffer of the group's chain, ``clock_balance_13552924`` at
(420.7, 222.8) um, which hangs directly on ``clock_middle``'s net, takes
87.1 ps routed against 55.6 ps estimated. That net carries the two trunk
halves (107 and 108 um east and west) and the heads of the control and
centre chains (53 and 144 um away), 324 um routed on M4 to M6 under the
trunk's rule. The other late groups also start on a trunk net (the reset
register's group on ``clock_pin4``, slice 0 on ``clock_tap0``). Next: a
tap buffer beside the trunk node for each local group, so that every
trunk net joins trunk buffers only and each branch is a net of two pins
that the estimate times as it routes.

That was tried after the tree only, on this placement
(``ICX_CLOCK_BRANCH_TAPS=1``, ``build/flow/icx_e3``, 6 threads): the tile
pins came at 278 to 280 ps estimated (298 to 315 without), the balance
target at 622.7 ps (644.9), with 353 balance buffers (458) and 12,206 hold
buffers (12,870). In the one-corner SS session after repair, however,
1,881 endpoints missed setup (-70.7 ps, -24.2 ns in all) against 263
(-65.4 ps, -3.3 ns): every ``srf_rd_in_data`` input port into the tiles
missed by about 22 ps, which it did not without the branch buffers. The
ports' budgets count from the top registers' mean arrival, which fell
14 ps (650.6 to 636.7 ps), while tile 5's clock pin came 38 ps earlier
(316.5 to 278.2 ps): the registers stand 24 ps later against the tile
pins than in this build (the balance left 228 sinks up to 19.8 ps late;
which share of the shift that explains was not measured). The option
stays off, and it is not routed.

The spine's layers
------------------

The spine route report now sums the guide length by layer. On this
placement 66.5% of the spine's guides are on M2 and M3, and a routed
inbound segment of ``top-route-fee504d`` (``spine_in_data[923]``, tile 2)
ran 108 um on M2 and dropped 100 um on M3 to its tile pin: about 6 kohm in
the sign-off parasitics, 41.5 fF of wire, 0.435 ns of transition at the
pin from 21 ps at its repeater. M4 to M7 are about a fifth used. Three
builds from this tree judged at global routing, with M2 and M3 reduced in
the spine strip before global routing
(``flow/top/pre_global_route.tcl``, ``ICX_STRIP_LOW_ADJUSTMENT``):

.. list-table::
   :header-rows: 1

   * - Build
     - Spine guides on M2, M3
     - Spine nets over 10%
     - Global routing
     - Slew misses (estimate)
     - Setup TNS (estimate)
   * - this build, stock adjustment
     - 66.5%
     - 34
     - 7 min
     - 403 (319 spine pins)
     - -13.9 ns
   * - ``icx_g1``, 0.75 over the whole strip
     - 15.4%
     - 540 (449 of those listed near the centre)
     - 56 min
     - 224
     - -9.9 ns (worst -552.7 ps)
   * - ``icx_g2``, 0.75 outside the centre's columns
     - 19.2%
     - 244
     - 8 min
     - 47 (33 spine pins)
     - -6.9 ns
   * - ``icx_g3``, 0.5 outside the centre's columns
     - 37.4%
     - 65
     - 8 min
     - 119 (90 spine pins)
     - -8.2 ns

The first try over the whole strip reduced cells that reach into the tiles
and SRAMs, whose M3 capacity is zero: the router's reduction wrapped to
65,535 (233 GRT-0114 warnings, M3 capacity up 131%), so the regions stand
5 um inside the strip. ``icx_g2`` is the best judged: its demand is in
``runs/img/icx_grt_congestion_a6801ce_strip.png``. Most of its detours
start on the strip's lowest rows (y 55 to 72 um), where the 5 um band left
out of the region takes the M2 that the rows above gave up. It is not
routed; the option stays off by default.

Own checks
----------

``make own-checks`` on this build (one core, started when the sign-off's
parasitics were written, 1 h 36 min). It fails on flat timing alone:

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
     - idle 7.2%, partial 29.7% of 237.58 mW of standard cells
   * - drop at 1.25 times full load
     - top and tile 2.105% VDD at ``u_tile2``, 1.963% VSS at ``u_tile7``;
       top alone 1.750% and 2.081% against 2.5%
       (``runs/img/ir_top_VDD_9a3347e.png``, ``runs/img/ir_top_VSS_9a3347e.png``)
   * - flat timing, every tile copy flat
     - FAIL. SS: setup -162.6 ps (control ports -162.6, SRF read inputs
       -95.5, inbound spine -37.2, SRF write outputs -21.1, receive ports
       -16.4, SRF write inputs -15.9), hold -61.5 ps (outbound spine -7.0).
       FF: setup met, hold -54.1 ps (``aclk`` to ``clk`` -30.5, outbound
       spine -15.6, inbound spine -1.2). Before (fee504d): SS setup -92.3,
       inbound spine -83.7, SS hold -87.3, outbound spine -36.3, FF hold
       -66.7

Flat, the SRF write and send inputs into the tiles meet hold at FF (+0.4
and +0.7 ps), where sign-off, which times the tiles by their Liberty
views, reads up to -19.6 ps on them: the views are that much more
pessimistic on these inputs than the tiles flat. The inbound spine gained
46 ps of setup and the outbound spine 29 ps of hold with the tile pins
clocked where the balance set them.
