Routed-top ECO to a routed database
===================================

``make top-eco`` (``flow/top/eco.tcl`` through ``scripts/top_eco.sh``,
commit 4c4c0ff) ran on the routed c3d7294 top with the parasitics of its
sign-off run ``signoff-top-65ba645`` at SS and FF, on 8 threads. It read
the tile's new Liberty views (commit d21e2ec: setup and hold tables over
the input transition from the tile's derated timing, and a 320 ps limit on
every input). It wrote the ``eco`` variant of the top, routed with no
violation. Log: ``build/flow/icx/logs/asap7/icx/eco/eco.log``.

Causes and steps
----------------

The causes are those of ``runs/top-eco-c3d7294.rst``: placement-only
buffering of the long control, reset and BIST nets, three centre registers
on slice 0's clock tap, and a late port register. The steps are the same,
with two changes in the routing:

- The first run of the kept-wire reroute (``top-eco-c3d7294``) took 57
  minutes for its first pass, left 46,927 violations and stopped in the
  third pass on DRT-1231. The whole top, routed from its guides in
  ``top-route-c3d7294``, took 38 minutes and left 9,918. The ECO now
  removes every signal wire after the incremental global route, and the
  router works from the guides of every net.
- Removing the wires before the incremental global route made every net
  dirty there, and that attempt was stopped after 64 minutes of maze
  routing. The touched nets lose their wires before the global route and
  the rest after it.
- Detailed routing runs in checkpointed rounds (``ICX_ECO_ROUTE_ROUNDS``).
  A stop on DRT-1231 strips the named cell's nets and repeats the round,
  and ``ICX_ECO_RESUME`` restarts from a checkpoint. Neither was needed in
  this run.

With the new views the tile port paths read worse than before the ECO
(-420.7 ps against -334.8 ps at the start), as flat timing had shown::

   worst slack max -420.66
   worst slack min -51.98
   [INFO FLW-0912] eco: 3 far clock pins moved
   [INFO FLW-0915] eco: 2 port registers moved up their tree
   [INFO FLW-0917] eco: 3 slow clock pins moved
   [INFO RSZ-0034] Found 629 slew violations.
   [INFO RSZ-0038] Inserted 5408 buffers in 5012 nets.
   [INFO RSZ-0051] Resized 865 instances: 662 up, 0 up match, 0 down, 203 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 4085 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1387 hold buffers.
   worst slack max -139.36
   worst slack min -48.00
   [INFO FLW-0905] eco: 20190 nets routed again
   [INFO FLW-0924] eco: wires of 50543 more signal nets removed, every net routed from its guides

.. list-table::
   :header-rows: 1

   * - Step (sign-off parasitics on kept nets, estimate on the others)
     - Setup (ps)
     - Hold (ps)
   * - routed top, new tile views
     - -420.7
     - -52.0
   * - clock trim and clock-pin moves
     - -420.7
     - -81.2
   * - slew, capacitance and wires over 100 um
     - -303.4
     -
   * - setup and hold repair
     - -139.4
     - -48.0

Hold repair stopped on ``u_tile3/clu_recv_ready`` at -48.0 ps (TNS
-15.9 ns): the cluster inputs run from a top port with a zero minimum delay
straight to a tile pin, and the delay that their hold needs would break
their setup. This is the budget conflict of ``doc/spec.rst`` (Clock
distribution), which the old views had hidden by 8 to 26 ps at FF.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after
   * - 0
     - 36 min
     - 11,163
   * - 1
     - 45 min
     - 1,761
   * - 2
     - 11 min
     - 1,050
   * - 3
     - 7 min
     - 61
   * - 4 to 16
     - 22 min
     - 0

Detailed routing took 2 h 2 min in all, with a peak of 41.7 GB. The final
report and GDS followed (``make do-6_report do-gds`` of the ``eco``
variant).

Sign-off of the routed ECO
--------------------------

``make signoff-top TOP_VARIANT=eco JOBS=14`` (run ``signoff-top-4c4c0ff``,
38 minutes, kept in ``build/signoff/icx_eco_4c4c0ff``)::

   SIGNOFF FAIL icx (not signed off): 25 passed; failed: ir, slack, clocks, record; open: electrical
   fail setup/func/SS: -2.0857 ns (at least 0), u_reset.sequencer_rst_n$_DFF_P_/QN to u_sequencer.hold_in_q[67]$_SDFF_PN0_/D; 4648 of 23473 endpoints miss
   fail hold/func/FF: -0.10813 ns (at least 0), u_sequencer.not_ready_q[5]$_SDFF_PN1_/QN to u_sequencer.hold_low_q[18]$_SDFF_PN0_/SI; 740 of 23473 endpoints miss
   fail capacitance/func/SS: 130 pins over; worst wire50822/Y 74.15 fF (at most 23.04)
   fail slew/func/SS: 2595 pins over; worst u_tile4/ctl_step_src[0] 1.851 ns (at most 0.32)
   fail drop/VSS: 2.2107 % (at most 2), 15.5 mV at spine_in_spine_in_data_99_west0 (450.9, 124.74)
   fail slew/func/TT: 65.821 ps (at most 60), u_spine_centre.g_slice[7].slice_q[113]$_DFF_P_/CLK; 6 of 3830 pins over

.. list-table::
   :header-rows: 1

   * - Check
     - Base top (``signoff-top-65ba645``, scalar tile views)
     - ECO (``signoff-top-4c4c0ff``, new tile views)
   * - setup, SS
     - -334.8 ps, 711 endpoints
     - -2,085.7 ps, 4,648 endpoints
   * - hold, FF
     - -39.5 ps, 231 endpoints
     - -108.1 ps, 740 endpoints
   * - port skew
     - 51.2 ps (limit 40.7)
     - passes
   * - clock slew, TT
     - 93.9 ps on 2 pins
     - 65.8 ps on 6 pins
   * - slew pins, SS
     - 613
     - 2,595
   * - capacitance pins, SS
     - 1
     - 130
   * - static drop, VSS
     - 1.89%
     - 2.21% (limit 2%)
   * - drc, lvs, routing
     - pass
     - pass

The clock moves worked: port skew passes, and the clock slew left is on
six centre-register pins. Routing, drc and lvs pass, so the reroute from
guides is sound. The data repair is what failed. ``eco.tcl`` set no
dont-use list and no parasitics estimate, so the resizer timed every net
that it created or split with wire load models, which here means no wire
(EST-0027 in the log). It chose ``HB1xp67_ASAP7_75t_L`` for 4,110 of its
buffers, and after routing one of them drives 68.6 fF with a 1,355 ps edge
on the sequencer's reset (``6_finish.rpt`` of the variant). The extra
cells and their current near the spine centre also raised the VSS drop.

Commit 3b255e4 applies the flow's dont-use list and estimates every net
before the sign-off parasitics are read over it. The resizer then estimates
again each net that it changes. Taken to its repair stop (variant
``eco2test``, 2 threads) it gives, with both corners loaded::

   [INFO RSZ-0038] Inserted 5503 buffers in 5012 nets.
   worst slack max -317.17
   [INFO RSZ-0032] Inserted 3677 hold buffers.
   worst slack max -125.76
   worst slack min -30.60

No EST-0027 warning is left. That version has not been routed, so these
figures are estimates for the new nets.
