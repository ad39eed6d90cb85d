Top with the sequencer's decision registers placed at the decision, 9f50937
==========================================================================

The top at RTL 2145acf with the flow of 9f50937, on the tile views of
``top-route-a1b4cd3`` (tile flow of edbc3d8, ``signoff-tile-0cba2aa``).
Synthesis, floorplan and the first global placement are those of
``icx_c3`` (``build/flow/icx_c3``, flow of 55820e9, which differs only after
it); the build ran from the second global placement on 8 threads
(``build/flow/icx_c5``, then moved to ``build/flow/icx``) with
``ICX_SPINE_ROUTE_STOP=0``. Against ``top-route-a1b4cd3``:

- The sequencer's split hold registers and its not-ready window are held
  beside the microcode SRAM's pins during global placement
  (``flow/top/pre_global_place.tcl``). The placer had put them in the tile
  row, about 170 um below the decision that reads them in the same cycle.
- Each tile's hold gate and hold reset register take a local clock tree
  from the drop at the tile's clock pin (groups ``hold0`` to ``hold7``).
- Synthesis maps the sequencer's stage arrays to registers and keeps the
  ``stage_mode_q`` copies, so that the sixteen ``ctl_step_mode`` copies
  stay apart (123 registers kept; two before).
- The sequencer's reset register stands beside the reset entry register
  on the tiles' north edge at the centre.
- Timing repair keeps design repair's wire buffers (``SKIP_BUFFER_REMOVAL``
  and ``-skip_buffer_removal`` at placement).

Cause of the 80 ps seen in ``icx_b4``
-------------------------------------

The capture registers that a one-corner session clocked about 80 ps ahead
of the balance target are not clocked early. The setup check reads the
launch clock late and the capture clock early, each by the constraints' 5%
derate, and the two registers share only the first 114 ps of their clock
paths (11.4 ps of reconvergence credit)::

   launch  u_sequencer.hold_high_q[6]/CLK   770.0 ps (late)
   capture u_sequencer.step_q[11]/CLK       662.8 ps (early), +11.4 ps common path

The balance pass reads late arrivals and was right. The miss itself was
the data path: ``hold_high_q`` stood in the channels of tiles 3 and 5, and
the path through the decision to ``step_q`` took 848 ps of data in the
813.8 ps cycle (five wire buffers, an AND5 at 150.6 ps on a slow input).

Builds judged after the tree
----------------------------

Each was taken to the tree (``icx_c4`` from ``icx_c3``'s placement) and
judged in the flow's two-corner view (balance margins, setup and hold after
the tree's repair) and, for ``icx_c1``, in a one-corner session at SS with
the sign-off constraints and propagated clocks on placement estimates.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Balance margins
     - Setup after repair
     - Hold after repair
   * - ``icx_b4``
     - flow of 9bca7ad (``top-route-a1b4cd3``)
     - -41.4 to 8.9 ps
     - -176.4 ps
     - -3.2 ps
   * - ``icx_c1``
     - split registers held, hold gate trees
     - -19.5 to 9.9 ps
     - -91.0 ps, 102 endpoints (``hold_low_q[18]``)
     - -7.3 ps, 16,339 hold buffers
   * - ``icx_c3``
     - as ``icx_c1``, with not-ready window held, control outputs held
       at their tiles, mode copies kept, sequencer reset moved, no buffer
       removal
     - -208.1 to 9.8 ps
     - -223.0 ps (``u_tile0/ctl_step_valid``)
     - -174.5 ps, 63 hold buffers
   * - ``icx_c4``
     - as ``icx_c3``, with the control gate's scripted run
     - -43.1 to 9.9 ps
     - -252.7 ps (control gate enable)
     - -18.4 ps, 16,773 hold buffers
   * - ``icx_c5`` (this build)
     - as ``icx_c3``, without the control output registers held
     - -21.9 to 9.9 ps
     - -193.9 ps, 94 endpoints (``hold_low_q[3]``)
     - -5.6 ps, 15,017 hold buffers
   * - ``icx_c6``
     - as ``icx_c5``, with the cell that drives each split register's D
       pin moved beside it after global placement (7 threads)
     - -23.6 to 10.0 ps
     - -214.8 ps, 103 endpoints (``hold_low_q[3]``)
     - -5.8 ps, 15,015 hold buffers

In ``icx_c1`` the -91.0 ps path was a 300 um wire from a collection
register's reset mux (beside tile 6) to its split register, driven by one
BUFx24 with 1.1 ns of slew: design repair had put four buffers on it, and
timing repair's buffer removal took three out. ``icx_c3`` held the control
output registers in the channel west of each tile; the copies behind the
sequencer's one control gate then spread its gated net over the row, which
the tree builder built eight levels deep (average sink wire 380 um), 217 ps
late. ``icx_c4`` clocked the gate from the trunk's middle and ran its output
along the tiles' north edge to each channel: the registers came on target,
but the gate's enable, which reads the eight ``ctl_step_valid`` copies in
the channels, then missed the gate's early clock by 252.7 ps. Both were
taken back (design review 41); this build holds no control output register.

The worst paths of this build after the tree, in a one-corner session at
SS (sign-off constraints, propagated clocks, placement estimates), by
class:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst
     - Endpoints
   * - sequencer reset to the split registers
     - -190.9 ps
     - 23
   * - sequencer reset to the collection registers in the channels
     - -163.6 ps
     - 36
   * - reset entry register to ``u_tile0/rst_n`` and ``u_tile1/rst_n``
     - -156.5 ps, -82.2 ps
     - 2
   * - SRF read inputs to the tiles
     - -25.3 ps
     - about 1,900
   * - inbound spine to the end tiles
     - -23.1 ps
     - 12
   * - scan inputs of the tiles, control gate enable
     - -17.4 ps, -18.1 ps
     - 7

The split registers' misses are the sequencer's reset: the mux that clears
each split register in reset stands beside the collection register in its
tile's channel, so the reset runs from the centre of the tiles' edge out to
that channel through twelve buffers of design repair's tree and back
through six (tile 1: 516 ps out, 295 ps back). ``icx_c6`` moved the cell on
each register's D pin beside it, but timing-driven placement had already
buffered that wire, and the cell moved was the chain's last buffer: the mux
stayed in the channel and the miss grew to -214.8 ps. The move was taken
back. The reset paths to the channels and to the tile pins are the next
cause to settle: a reset tree built from the floorplan, as the clock trunk
is, rather than design repair's fanout tree.

Routing
-------

::

   [INFO FLW-0302] spine: outbound least slack 266.5 ps, inbound least slack 5.0 ps
   [INFO GRT-0101] Running extra iterations to remove overflow.   (3 extra iterations, no overflow)
   [INFO FLW-0802] spine route: 13031 nets, 0 unrouted, 40 over 10% of their placed length, worst ratio 2.651
   [INFO DRT-0199]   Number of violations = 0.                     (after 4 optimization passes)

Times on 8 threads: second global placement 4 min, resizing 4 min,
detailed placement 4 min, tree 5 min, global routing 7 min, detailed
routing 1 h 37 min (peak 37.7 GB), final report 21 min. The flow's final
report reads setup -240.0 ps at SS (TNS -113.3 ns in its two-corner view)
on ``u_reset.sequencer_rst_n`` to ``u_sequencer.hold_high_q[0]``, and a
static drop of 1.89% VDD and 1.66% VSS. The global route's demand is in
``runs/img/icx_grt_congestion_9f50937.png`` (mean horizontal share 0.20,
99th percentile 0.90, 521 bins of 2 um over 0.8), the layout in
``runs/img/icx_final_9f50937.png``.

Sign-off
--------

``signoff run signoff/icx.toml -D variant=base -j 14 --record`` at
cb7cab7 (``signoff-top-cb7cab7``, 62 minutes)::

   SIGNOFF FAIL icx (not signed off): 26 passed; failed: clocks; open: slack, electrical

``clocks`` failed only on the two pending rows of the previous build,
which no longer fail and were removed after the run. Against
``signoff-top-0e07dda`` (build a1b4cd3):

.. list-table::
   :header-rows: 1

   * - Row
     - ``signoff-top-0e07dda``
     - ``signoff-top-cb7cab7``
   * - setup, SS
     - -235.9 ps, 619 endpoints, 15.44 ns in all
     - -240.0 ps, 745 endpoints, 21.7 ns in all, sequencer reset to
       ``hold_high_q[0]``
   * - setup, TT
     - -14.4 ps, 1 endpoint
     - -63.4 ps, 29 endpoints
   * - hold, SS / TT / FF
     - -50.0 / -43.0 / -38.3 ps (43 / 51 / 475 endpoints)
     - -69.4 / -57.4 / -51.5 ps (29 / 62 / 131 endpoints, 1.05 ns at FF)
   * - output setup, SS
     - -30.1 ps, 9 endpoints
     - -25.0 ps, 3 endpoints (``scan_out[32]``)
   * - slew
     - 121 pins, worst 0.602 ns
     - 36 pins, all inbound spine tile pins, worst 0.401 ns
   * - clock slew, TT
     - 160.5 ps on 12 pins
     - passes, 46.7 ps
   * - port skew, clk
     - 51.2 ps against 40.7 ps
     - passes, 30.3 ps at SS, 33.7 ps at TT, 38.7 ps at FF
   * - static drop
     - 1.91% VDD, 1.93% VSS
     - 1.67% VDD, 1.75% VSS
   * - drc, lvs, routing, grid, power, gatesim (BIST on the routed netlist)
     - pass
     - pass

The hold gates' own trees took the clock slew from 160.5 ps to 46.7 ps,
and keeping design repair's wire buffers took the slew misses from 121
pins to 36. The bench's BIST run passes on the routed netlist
(``gatesim``, ``final/test=bist,seed=11``, from four initial states): the
whole March C- run over the eight spill SRAMs and the microcode SRAM, and a
stuck bit planted in spill SRAM 0 and in the microcode SRAM each reported in
``BIST_RESULT``.

Own checks
----------

``make own-checks`` on this build and the tile of ``top-route-a1b4cd3``,
started once the sign-off run had written its netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset
     - passes, 4 cases
   * - scan shift
     - top 36 of 36 chains, tile 4 of 4
   * - targets
     - top 24 of 24, tile 11 of 11
   * - gate and SLVT shares
     - top 92.08% of its 3,938 flops gated (94.60% with the tile
       copies), 0% SLVT; tile 94.91%, 6.33%
   * - power ratios
     - 237.74 mW of standard cells at full load; idle 7.3%, partial
       29.7%
   * - IR maps at 1.25 times full load
     - top 2.068% VDD, 1.993% VSS against 2.5%; combined 2.111% VDD at
       ``u_tile2``, 1.967% VSS at ``u_tile7`` against 3%
       (``runs/img/ir_top_*_9f50937.png``)
   * - flat timing
     - FAIL. At SS, setup -238.4 ps in all; inbound spine -79.2 ps, tile
       control ports -131.0 ps (-170.0 ps before), SRF read inputs
       -73.1 ps, cluster receive -11.4 ps, SRF write inputs -9.8 ps; hold
       -69.4 ps in all, -29.6 ps on the outbound spine and -42.7 ps from
       ``clk`` to ``aclk``. At FF, setup passes; hold -51.5 ps in all,
       -26.5 ps on the outbound spine (-8.7 ps before) and -19.2 ps from
       ``clk`` to ``aclk``.

Every other own check passes. The flat figures and the sign-off run agree
on the worst setup (-238.4 and -240.0 ps) and the worst hold (-69.4 ps at
SS, -51.5 ps at FF).
