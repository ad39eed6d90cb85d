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
