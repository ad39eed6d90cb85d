Top with the reset distribution from the floorplan, fee504d
===========================================================

The top at RTL 2145acf with the flow of fee504d, on the tile views of
``top-route-a1b4cd3`` (tile flow of edbc3d8, ``signoff-tile-0cba2aa``).
Synthesis, floorplan and the first global placement are those of
``top-route-9f50937``; the build ran from the second global placement on 8
threads (``build/flow/icx_d1``) with ``ICX_SPINE_ROUTE_STOP=0``. The
``run_points`` procedure that fee504d shares between the clock trunk and the
reset runs was checked to place the same 52 trunk buffers and the same reset
cells on this build's placement as the code that built it.

Causes
------

Traced in one-corner sessions at SS on the routed top of 9f50937 with its
sign-off parasitics:

- The sequencer's reset (``u_reset.sequencer_rst_n``) and the reset entry
  register feed every tile's channel and the sequencer in one cycle. Design
  repair's fanout tree ran each net up to the sequencer at y 200 um and
  back, then along the die's south edge in stages of about 55 um::

     u_reset.sequencer_rst_n/QN  (437,55)   780.0 ps
     place45183/Y                (436,198)  928.1 ps
     place43854/Y                (436,52)  1121.4 ps
     wire46898/Y                 (60,5)    1514.2 ps
     _13306_/Y  AND2x4           (10,31)   1579.2 ps   -211.6 ps at hold_in_q[0]

- Each split hold register's reset gate (a NOR2 from synthesis) stood in
  its collection register's channel, so the reset ran out to the channel
  and back to the decision: -240.0 ps at ``hold_high_q[0]``.
- The trunk was routed at double width on M4 to M6 (607, 1,586 and 977 um),
  at about half the resistance that the balance pass times. Clock arrivals
  at SS by local group, the flow's estimate after the tree against
  sign-off:

  .. list-table::
     :header-rows: 1

     * - Sinks
       - Estimate after the tree (ps)
       - Sign-off, routed (ps)
     * - tile clock pins
       - 437 to 461
       - 352 to 403
     * - slice groups, median
       - 744 to 764
       - 658 to 699
     * - hold groups, median
       - 738 to 761
       - 656 to 717
     * - gated registers, median
       - 746
       - 676
     * - centre, control, ``aclk`` groups, median
       - 741, 757, 769
       - 741, 745, 764

  The groups below the trunk came 40 to 100 ps early, so hold from the
  slices into the sequencer missed (-69.4 ps at SS), and setup from the
  control logic and the centre register into the tiles lost as much.

Fixes
-----

- ``flow/top/reset_tree.tcl`` (after global placement, with the spine
  repeaters): each reset register drives a BUFx12f beside it, a repeater in
  every channel one tile pitch apart, a tap per channel (an inverter for the
  loads behind an odd number of inverters), and a run at most 108 um a
  stage up to the sequencer's loads. The buffers and inverters of
  synthesis and placement on the nets are taken out first::

     [INFO FLW-0906] reset tree reset_entry: 12 loads, 10 cells removed, channels 0 to 7 from 4, 11 taps
     [INFO FLW-0906] reset tree reset_sequencer: 192 loads, 21 cells removed, channels 0 to 7 from 4, 15 taps
     [INFO FLW-0907] reset tree: 46 cells

- ``flow/top/pre_global_place.tcl``: each split register's reset gate is
  held on the row above its register during global placement
  (``[INFO FLW-0435] split register reset gates: 32 held above their
  registers``).
- ``flow/top/post_cts.tcl``: the trunk keeps double spacing at single width.

Three builds of the reset distribution were judged after the tree:

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Worst after the tree, one-corner SS
   * - ``icx_c5`` (``top-route-9f50937``)
     - design repair's fanout tree
     - -190.9 ps, sequencer reset to the split registers
   * - ``icx_d1``, first
     - reset tree, nothing do-not-touch
     - -53.5 ps at ``u_tile0/rst_n``: design repair split each 107.6 um
       hop (two buffers, about 100 ps a pitch)
   * - ``icx_d1``, second
     - repeaters and their nets do-not-touch, no gate cloning
     - -47.8 ps at ``u_tile0/rst_n``: the entry register's own output
       drove 120 um (232 ps of slew, 163 ps)
   * - ``icx_d1``, this build
     - a repeater beside each register
     - -38.0 ps on the inbound spine to tile 0; no reset path misses

Two runs stopped on the way: with the tree's nets do-not-touch, timing
repair cloned a tap onto the net ahead of it (ODB-0373), and with nothing
do-not-touch, design repair could not buffer ahead of the do-not-touch
repeaters (RSZ-3006). The classes after the tree, one-corner SS, placement
estimates:

.. list-table::
   :header-rows: 1

   * - Class
     - ``icx_c5``
     - This build
   * - sequencer reset to the split registers
     - -190.9 ps (23)
     - met
   * - sequencer reset to the collection registers
     - -163.6 ps (36)
     - met
   * - reset entry register to ``u_tile0/rst_n``
     - -156.5 ps
     - met
   * - inbound spine to the end tiles
     - -23.1 ps (12)
     - -38.0 ps (20)
   * - SRF read inputs to the tiles
     - -25.3 ps (about 1,900)
     - -14.9 ps (about 1,100)
   * - BIST enables into the slices
     -
     - -7.8 ps (46)

At FF after the tree the worst hold is -19.0 ps, on the inbound spine into
tile 4 below the centre register.

Routing
-------

::

   [INFO FLW-0302] spine: outbound least slack 266.5 ps, inbound least slack 9.4 ps
   [INFO GRT-0101] Running extra iterations to remove overflow.   (1 extra iteration, no overflow)
   [INFO FLW-0802] spine route: 13031 nets, 0 unrouted, 28 over 10% of their placed length, worst ratio 3.032
   [INFO DRT-0199]   Number of violations = 0.                     (after 7 passes)

Times on 8 threads: global routing 12 min, detailed routing 1 h 35 min
(peak 37.4 GB), final report 21 min. The flow's final report reads setup
-143.9 ps at SS in its two-corner view (SRF read input to tile 1) and a
static drop of 1.39%. The global route's demand is in
``runs/img/icx_grt_congestion_fee504d.png`` (mean horizontal share 0.21,
99th percentile 0.90, 557 bins of 2 um over 0.8), the layout in
``runs/img/icx_final_fee504d.png``. The routed trunk lies on M4, M5 and M6
(626, 1,574 and 933 um) with 392 um on M2 and M3 at its pins.

The clock trunk
---------------

The trunk at single width did not move the sinks: clock arrivals at SS by
local group on the routed database with the flow's parasitics, against
``top-route-9f50937`` at double width (sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - Sinks
     - 9f50937, double width (ps)
     - fee504d, single width (ps)
   * - tile clock pins
     - 352 to 403
     - 354 to 404
   * - slice groups, median
     - 658 to 699
     - 657 to 701
   * - control, centre, ``aclk``, median
     - 745, 741, 764
     - 759, 748, 764

The cause is the estimate itself. Extracted, the 34 trunk nets (3,525 um)
carry 20.5 ohm/um and 0.121 fF/um with their pins, against 19.3 ohm/um and
0.172 fF/um of wire alone in the estimate, and a stage of one pitch takes
about 27 ps at SS against about 55 estimated (``clock_half0_run1``:
1,649 ohm and 12.5 fF over 108 um). Design review 45 is rewritten with
this, and stays open.

Sign-off
--------

``signoff run signoff/icx.toml -D variant=base -j 14 --record`` at
f91830d (``signoff-top-f91830d``, 61 minutes)::

   SIGNOFF FAIL icx (not signed off): 26 passed; failed: clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Row
     - ``signoff-top-cb7cab7`` (9f50937)
     - ``signoff-top-f91830d`` (fee504d)
   * - setup, SS
     - -240.0 ps, 745 endpoints, 21.7 ns, sequencer reset
     - -93.2 ps, 1,140 endpoints, 21.67 ns, ``ctl_step_mode[1]`` to
       ``u_tile0``
   * - setup, TT
     - -63.4 ps, 29 endpoints
     - met
   * - hold, SS / TT / FF
     - -69.4 / -57.4 / -51.5 ps (29 / 62 / 131)
     - -87.3 / -74.1 / -66.7 ps (43 / 68 / 136, 1.455 ns at FF)
   * - output setup, SS
     - -25.0 ps, 3 endpoints
     - -8.9 ps, 1 endpoint (``srf_wr_out_data[1567]``)
   * - slew
     - 36 pins, worst 0.401 ns
     - 46 pins, worst 0.441 ns, all inbound spine tile pins
   * - port skew / clock slew
     - 38.7 ps / 46.7 ps (met)
     - 54.3 ps at SS on ``u_regs.irq_level`` / 61.3 ps at TT on 2 pins
       (fail)
   * - static drop, VDD / VSS
     - 1.67% / 1.75%
     - 1.51% / 1.74%

The sequencer's reset meets but for one path through a reset gate that
the placer left in the band, whose register stands in tile 1's channel
(-92.6 ps to ``stage_en_q[2]``). The worst setup path is the sequencer's
control copy to tile 0 (520 ps of data from the sequencer, design review
41), launched about 70 ps after the tile's registers are clocked (the
trunk cause above). The port skew is ``u_regs.irq_level`` on the control
group's chain, 54 ps after the mean of port registers that hang below the
trunk. The clock slew on two leaves of the centre register's gated tree
for slice 7 comes from one BUFx24 leaf whose six sinks span 98 um of the
strip's height (y 55.6 to 153.6 um), since each centre bit stands on its
trunk's row. equiv, rtl, gatesim,
drc, lvs, routing, grid, power (331.9 mW at TT) and ir pass.
``signoff/pending`` is rewritten with these figures, with the two clock
rows added.

Own checks
----------

``make own-checks`` on this build (one core, started when the sign-off's
parasitics were written). It fails on flat timing alone:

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
     - top 92.08% (3,626 of 3,938), SLVT 0%; 4.70% with the tile copies
   * - power ratios
     - idle 7.3%, partial 29.7% of 238.91 mW of standard cells
   * - drop at 1.25 times full load
     - top and tile 2.109% VDD at ``u_tile2``, 1.971% VSS at ``u_tile7``;
       top alone 1.754% and 2.056% against 2.5%
   * - flat timing, every tile copy flat
     - FAIL. SS: setup -92.3 ps (control ports -81.0, inbound spine -83.7,
       SRF read inputs -85.4, SRF write ports -6.3 and -7.4, receive ports
       -3.0), hold -87.3 ps (outbound spine -36.3, ``clk`` to ``aclk``
       -32.6). FF: hold -66.7 ps (outbound spine -31.0, ``aclk`` to
       ``clk`` -4.5, ``clk`` to ``aclk`` -6.8), setup met. Before
       (9f50937): SS setup -238.4, control ports -131.0, inbound spine
       -79.2, SRF read inputs -73.1; SS hold -69.4, ``clk`` to ``aclk``
       -42.7

The flat figures follow the sign-off's: the inbound spine, the SRF read
inputs and the control ports all end at tile registers that the fast
trunk clocks early, and the outbound spine's hold starts at them.

The clock estimate after this build
-----------------------------------

``flow/top/set_rc.tcl`` (after this build) estimates the top's clock
wires with the extracted trunk's figures, 20.5 ohm/um and 0.095 fF/um of
wire. On this build's placement, taken to the tree again with it
(``build/flow/icx_e1``, 7 threads), the balance target fell from 742.3 ps
to 644.9 ps, and the estimate put the tile pins at 341 to 363 ps, against
354 to 404 ps routed with the old trunk: the mean error falls from about
+67 ps to about -25 ps, and the routed spread of about 50 ps from pin to
pin stays. After the tree's repair, in the flow's two-corner view:

.. list-table::
   :header-rows: 1

   * - Clock wire estimate
     - Setup after repair
     - Hold after repair
   * - M5, 19.3 ohm/um and 0.172 fF/um (this build)
     - -33.5 ps, 59 endpoints
     - -20.9 ps, 15,477 hold buffers
   * - extracted trunk, 20.5 ohm/um and 0.095 fF/um
     - -36.7 ps, 9 endpoints
     - -4.4 ps, 12,870 hold buffers

That build was not routed, so its sign-off figures are not known. The
flow at HEAD carries the new estimate; the figures above and in the
README come from the flow of fee504d.
