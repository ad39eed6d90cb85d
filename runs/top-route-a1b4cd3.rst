Top with kept register copies and regrouped clock sinks, a1b4cd3
===============================================================

The top at RTL 2145acf with the flow of a1b4cd3, from a clean build folder
(``build/flow/icx``, 6 threads to the tree, 8 from global routing), on the
views of a tile rebuilt from a clean folder with the tile flow of edbc3d8
(``make tile``, 20 minutes, and ``make tile-eco`` as ``make signoff`` runs
it, 10 minutes: 56 delay buffers in 20 chains, as in
``signoff-tile-edbc3d8``). ``make signoff-tile`` on that tile at 0cba2aa
(``signoff-tile-0cba2aa``, not recorded) gave SIGNOFF PASS, 28 passed. Two
changes against ``top-route-bfba812``:

- Synthesis keeps the per-tile and per-slice register copies that the RTL
  writes out (``flow/top/synth_keep.tcl``). In every earlier build, wreduce
  and opt_merge had folded each set into one register: one ``ctl_en``
  register fed all eight tiles, which made the worst setup path of
  ``top-route-bfba812`` (-225.7 ps, ``u_sequencer.ctl_en[0]`` to
  ``u_tile7/ctl_en``), and one BIST tail served all slices. This build
  keeps 91 registers; the eight ``ctl_step_mode`` copies were still merged
  (found at placement, below) and are kept since 9bca7ad (107).
- The clock groups take each register further than half a tile pitch
  (54 um) from its group's median into the group with the nearest median
  (``flow/top/clock_tree.tcl``). 83 of the 315 sinks on the core clock moved.

Placement
---------

::

   [INFO FLW-0104] die 875.07 x 254.34, core 1.08 1.08 873.99 253.26
   [INFO FLW-0421] spine centre register: 5264 cells within 25.6 um of x 437.7 um
   [INFO FLW-0408] spine: 10951 repeaters in rows 54.27 to 164.16 um
   [INFO FLW-0302] spine: outbound least slack 267.1 ps, inbound least slack 6.1 ps

Synthesis, floorplan and placement took 16 minutes on 6 threads.

Clock tree
----------

The same placement was copied and taken through the tree twice: once with
the regrouping (this build) and once without it (``ICX_CLOCK_FAR=100000``,
``build/flow/icx_b1``). Figures are the flow's own, in its two-corner
view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without regrouping
     - With regrouping
   * - balance buffers
     - 417
     - 358
   * - sink margins after balancing
     - -56.4 to 9.3 ps
     - -23.8 to 10.0 ps
   * - setup after repair
     - -116.3 ps, 591 endpoints
     - -120.8 ps, 618 endpoints
   * - hold after repair
     - -2.0 ps, 13,291 hold buffers
     - -5.2 ps, 13,684 hold buffers

``top-route-bfba812`` read -90.9 ps and -60.7 ps with 16,133 hold buffers
on the older tile views. The worst setup path after the tree is now the
reset entry register to the end tiles (``u_reset.entry_q`` to
``u_tile0/rst_n``, -138.3 ps in a one-corner session with propagated
clocks): the register stands beside the ``rst_n`` port at the north centre
and reaches the west end tile's pin over about 570 um.

Global routing
--------------

Global routing took 7 min 46 s with 4 extra iterations and no overflow.
33 spine nets are over 10% and 5 um of their placed length (94 in
``top-route-bfba812``), 10% to 36% over, all with their drivers in the
lowest rows of the strip (y 54 to 64 um), over the tiles' north pins::

   Total         25771820       5389827           20.91%             0 /  0 /  0
   [INFO FLW-0802] spine route: 13031 nets, 0 unrouted, 33 over 10% of their placed length, worst ratio 2.651

The ratio of 2.651 is a net of 0.4 um, under the 5 um floor; the longest
detour is ``spine_in_spine_in_cond_0_west1_y``, 109.0 to 148.2 um. The
horizontal share of the signal tracks reads mean 0.20, 99th percentile
0.90 and 505 bins of 2 um over 0.8 (0.21, 0.89 and 549 in
``top-route-bfba812``).

.. image:: img/icx_grt_congestion_a1b4cd3.png

The check stopped the flow (FLW-0803), and the build was routed with
``ICX_SPINE_ROUTE_STOP=0``.

Detailed routing and final report
---------------------------------

Detailed routing ended with no violations after 5 passes in 1 h 32 min on
8 threads, with a peak of 37.4 GB::

   pass 0: 9,437    pass 1: 1,226    pass 2: 534    pass 3: 3    pass 4: 0

The flow's final report reads setup -235.9 ps (TNS -12.7 ns) at SS, on
``u_reset.entry_q`` to ``u_tile0/rst_n``, and the flow's own drop analysis
1.81%. Synthesis to GDS took about 2 h 50 min, with one global route that
the spine check stopped.

.. image:: img/icx_final_a1b4cd3.png

Sign-off
--------

``signoff run signoff/icx.toml -D variant=base -j 14 --record`` at 0e07dda
on this build (``build/signoff/icx``), named ``signoff-top-0e07dda``::

   SIGNOFF FAIL icx (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

``electrical`` fails only because its capacitance row in ``signoff/pending``
found nothing to cover: capacitance passes, and the row is removed. Every
other miss is a row of ``signoff/pending``, rewritten with this run's
figures. The run took 61 minutes on 14 cores, most of it in ``ir`` and
``routing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-bfba812`` (partial run)
     - ``signoff-top-0e07dda``
   * - setup at SS
     - -225.7 ps, 902 endpoints, ``u_sequencer.ctl_en[0]`` to
       ``u_tile7/ctl_en``
     - -235.9 ps, 619 endpoints (15.44 ns in all), ``u_reset.entry_q`` to
       ``u_tile0/rst_n``
   * - setup at TT
     - -16.3 ps, 2 endpoints
     - -14.4 ps, 1 endpoint, the same reset path
   * - hold at FF
     - -216.0 ps, 430 endpoints
     - -38.3 ps, 475 endpoints (4.34 ns in all), scan path from
       ``g_slice[4].u_slice.spill_rsp_data[19]`` to
       ``u_spine_centre.step_mode_q[13]/SI``
   * - hold at SS and TT
     - -49.3 ps (SS, 52), -154.9 ps (TT, 68)
     - -50.0 ps (SS, 43), -43.0 ps (TT, 51), scan path from
       ``g_slice[4].u_slice.u_collar.bist_fail`` to
       ``u_sequencer.ctl_step_src[19]/SI``
   * - output setup
     - -10.8 ps, 3 endpoints
     - -30.1 ps, 9 endpoints, ``srf_wr_out_data[1034]``
   * - slew at SS
     - 54 pins, worst 1.424 ns at a balance chain
     - 121 pins, worst 0.602 ns at ``_08436_/A``; 35 of them inbound
       spine tile pins up to 0.41 ns
   * - capacitance
     - passes
     - passes
   * - clock slew at TT
     - 179.1 ps on 10 pins
     - 160.5 ps on 12 pins, ``u_sequencer.g_hold[1].hold_reset_q``
   * - port skew
     - passes
     - 51.2 ps against 40.7 ps, ``u_regs.state_q[0]``, 3 of 7 port
       registers
   * - ir
     - passes
     - passes

Keeping the register copies removed the merged control register from the
list, and the regrouping took hold at FF from -216.0 to -38.3 ps. The
worst setup path is now the reset entry register, which the flow since
72e3c70 places at the centre of the tiles' edge (judged below, not routed).
The clock slew misses are the sequencer's per-slice hold registers, which
stand in the channels beside the tile clock pins (``g_hold[1].hold_reset_q``
at x 114.9 um, y 31.6 um, on slice 1's local tree): no local tree starts
near them, so the regrouping keeps them where they were. The port skew
miss is new and its cause is not read yet: ``u_regs.state_q[0]`` sits on
the control group's tree, 51 ps after the mean of the seven port
registers.

Two more builds, judged after the tree
--------------------------------------

Both were taken to the tree only, beside the routing of this build, in the
flow's two-corner view. Their regrouping message read FLW-0707 in these
builds (FLW-0708 since).

- ``build/flow/icx_b3``, the flow of 72e3c70: this build's synthesis, with
  the reset entry register and its output inverter placed on the tiles'
  north edge between tiles 3 and 4 (FLW-0423, x 437.7 um, y 54.5 um).
- ``build/flow/icx_b4``, the flow of 9bca7ad: as ``icx_b3``, with the eight
  ``ctl_step_mode`` copies kept too. At ``icx_b3``'s placement the worst
  path was ``u_sequencer.ctl_step_mode[14]`` to ``u_tile0/ctl_step_mode[0]``
  (-125.7 ps, ideal clocks): one merged register fed every tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - This build
     - ``icx_b3``
     - ``icx_b4``
   * - inbound spine, least slack placed
     - 6.1 ps
     - 3.5 ps
     - 3.8 ps
   * - registers regrouped
     - 83
     - 84
     - 93
   * - balance buffers, sink margins
     - 358, -23.8 to 10.0 ps
     - 359, -23.7 to 9.9 ps
     - 398, -41.4 to 8.9 ps
   * - setup after repair
     - -120.8 ps, ``u_tile0/rst_n``
     - -92.4 ps, ``u_sequencer.hold_high_q[7]``
     - -176.4 ps, ``u_sequencer.step_q[11]``
   * - hold after repair, hold buffers
     - -5.2 ps, 13,684
     - -0.3 ps, 13,534
     - -3.2 ps, 13,823

The moved entry register takes the tile reset paths off the top of the
list. In ``icx_b4`` the worst paths are inside the control logic: from the
sequencer's per-slice hold registers (``hold_high_q[k]``, beside each
slice) through the hold decision to ``step_q``, and from
``u_reset.sequencer_rst_n`` to ``hold_high_q[0]``. Their capture registers
sit behind the sequencer's program gate and the slices' hold gates, and a
one-corner session at SS (propagated clocks, estimates) clocks them 81 to
87 ps ahead of the balance target of 744 ps, while their launch registers
are at the target; in ``icx_b4`` the program gate hangs on slice 4's local
tree. The balance pass, which walks through the gates to the registers
behind them, reported every register within -41.4 to 8.9 ps of its target
in the flow's own session, and the setup repair after it saw the same
-176.4 ps. Why the two views of these gated registers differ by about
80 ps is not found yet; it is the next cause to settle. Neither build was
routed.

Own checks
----------

``make own-checks`` on this build, this session's tile and their sign-off
runs (``build/own_checks``, ``build/power``, ``build/ir``); it fails on
flat timing only:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset
     - PASS, 4 cases
   * - scan shift
     - PASS, top 36 of 36 chains, tile 4 of 4
   * - targets
     - PASS, tile 11 of 11, top 24 of 24
   * - gate and SLVT shares
     - tile 94.91% gated, 6.33% SLVT; top 92.02% of its 3,910 flops gated,
       0% SLVT; 94.60% and 4.75% with the tile copies (PASS)
   * - power ratios
     - full load 235.64 mW of standard cells, idle 7.1%, partial 29.6%
       (PASS)
   * - IR maps at 1.25 times full load
     - top alone 2.381% VDD and 2.283% VSS against 2.5%; with the tile,
       2.109% VDD at ``u_tile2`` and 1.959% VSS at ``u_tile7`` against 3%
       (PASS)
   * - flat timing
     - FAIL. At SS, setup -232.0 ps in all; inbound spine -68.1 ps, tile
       control ports -170.0 ps, SRF read inputs -78.9 ps, SRF write
       outputs -21.7 ps, cluster receive -4.9 ps; hold -50.0 ps in all and
       -40.1 ps from ``clk`` to ``aclk``. At FF, hold -38.3 ps in all,
       -8.7 ps on the outbound spine and -4.5 ps on the SRF write inputs;
       ``aclk`` to ``clk`` passes at both corners

.. image:: img/ir_top_VDD_a1b4cd3.png
.. image:: img/ir_top_VSS_a1b4cd3.png
