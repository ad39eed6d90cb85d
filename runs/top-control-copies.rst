Control copies by their tiles, icx_h1 to icx_h3
===============================================

The worst setup path of ``signoff-top-a6801ce`` (-168.2 ps, 731 endpoints)
and the second of ``signoff-top-7a16917`` (-177.5 ps) run from the
sequencer's per-tile control output copies to the end tiles' control pins:
the copies stand behind the sequencer's one control gate, and the placer
puts them at the sequencer, up to 430 um from their tiles (design review
41). These builds change the RTL after the freeze for that reason, and
are judged up to global routing with the flow of 7a16917 (``build/flow``
folders ``icx_h1`` to ``icx_h3``, 4 threads unless noted). None is signed
off.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 63d080f
     - A gate for each tile's output copy of ``ctl_step_mode`` and
       ``ctl_step_src`` (``g_control[k].u_output_gate``), enabled from that
       tile's stage and output valids and the reset term registered
       beside its hold gate; the stage copies keep one gate
       (``u_stage_gate``).
   * - 6c7ed6f
     - ``flow/top/pre_global_place.tcl`` holds each tile's output copy
       (mode, source, valid, enable, its gate and reset term) west of the
       tile's control pins, and the stage copies with their gate below the
       split registers at the decision, during global placement. The
       sequencer reads its own copy of the output valids' OR
       (``output_valid_q``).
   * - 74f88d7
     - The spine centre register reads a copy of the step of its own
       (``centre_step_*``), loaded from the stage copies; the stage valids
       and enables are held with the stage copies.

The merge c247900 takes these into the RTL. The bench (16 runs), coverage
and mutants pass on 6c7ed6f; the bench passes on 74f88d7.

Placement
---------

Unheld (63d080f), the placer put all eight output copies and their gates
at the sequencer again, at x 433 to 441 um. With the output copies held
and the stage copies free, the stage mode copies went to the tile row
between x 220 and 543 um, 320 um from their gate, which spreads the gated
net over the row as in design review 41. With both held, the output valid
of tile 0, which also fed the sequencer's busy and shadow logic, ran
430 um to the centre and back: -260.0 ps to ``u_tile0/ctl_step_valid``
and -186.0 ps to the register port with ideal clocks, and placement's
repair ended at -111.0 ps. With ``output_valid_q`` (6c7ed6f) placement's
repair met (+0.6 ps), and every control pin had 480 to 565 ps of slack
with ideal clocks (-168.2 ps routed before).

After the tree
--------------

.. list-table::
   :header-rows: 1

   * - Build
     - Flow's repair, two corners
     - One-corner SS, M5 clock estimate
     - Hold buffers
   * - ``top-route-9a3347e`` (RTL 2145acf)
     - -36.7 ps, 9 endpoints
     - -65.4 ps, 263 endpoints, -3.3 ns
     - 12,870
   * - ``icx_h1`` (6c7ed6f)
     - -33.4 ps, 3 endpoints
     - -60.0 ps, 517 endpoints, -4.4 ns
     - 12,824
   * - ``icx_h2`` (74f88d7)
     - -23.8 ps, 4 endpoints
     - -57.5 ps, 1,135 endpoints, -8.7 ns
     - 12,428

In ``icx_h1`` the centre register read tile 0's copy 430 um away
(-43.5 ps); ``icx_h2`` gives it its own. In ``icx_h2`` no control class
is left; the added endpoints of the one-corner view are the SRF read
inputs into the tiles, by about 14 ps, whose budgets count from the top
registers' mean arrival (the balance target fell from 644.9 to 638.2 ps).

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Build
     - Spine nets over 10%
     - Spine guides on M1 to M3
     - Extra iterations
     - Setup WNS, TNS (global route parasitics)
   * - ``icx_g2`` (the tree of ``top-route-9a3347e``)
     - 244
     - 19.2%
     - 8
     - -280.1 ps, -6.87 ns
   * - ``icx_h1``
     - 233
     - 18.3%
     - 4
     - -276.5 ps, -8.41 ns
   * - ``icx_h2``
     - 145 (worst ratio 2.65)
     - 18.4%
     - 3
     - -279.8 ps, -9.55 ns

The global route's parasitics put every clock pin late and out of order
(``runs/top-route-9a3347e.rst``), so only the classes are compared. In
``icx_h2`` the control copies to the tiles are gone from the list; the
worst in ``icx_g2`` and ``icx_h2`` alike is the reset entry register to
tile 0's ``rst_n`` (-280 ps). New in ``icx_h2``: the sequencer's reset to the registers that
now stand by the tiles (-190.2 ps to ``ctl_step_valid``, -144.0 ps to the
hold collection registers, -96.1 ps to ``ctl_step_src``).

``icx_h2`` was routed in detail on 8 threads (``do-5_2_route`` onwards,
with its synthesis netlist restored from a synthesis of 74f88d7 that gave
the same ``1_synth.odb``): 0 violations after 7 passes in 1 h 47 min, peak
37.8 GB. It is not signed off.

A further step, merged at 967742c, resets those registers from the tile's
registered reset term (one edge later into reset and out of it, while the
stage copies hold zeros). Its build, ``icx_h3`` (bench, coverage,
mutants and the four-state check pass), placed with +0.2 ps, but the tree
step stopped with signal 11 in the fourth pass of the clock balance on
3 threads (29 minutes into the step); on 4 threads it repeated the first
three passes figure for figure and then ran 25 minutes in the fourth
without a line of output before it was stopped. A run that printed each
insertion showed the cause: the fourth pass set out to insert 32,000,000
buffers on a split leaf copy of the centre register's tree
(``clkbuf_4_9_0_u_spine_centre.g_slice[7].slice_clk_split1``), whose
sinks are untimed, so its margin stayed at the walk's start value of
1e9 ps. The balance now leaves a branch with no timed sink below it
(``flow/top/clock_balance.tcl``); no earlier build had such a branch, or
its tree step would not have ended, so their trees are unchanged by it.

With that guard ``icx_h3`` built its tree (465 balance buffers, sink
margins -19.7 to +10.0 ps, 12,364 hold buffers; the flow's repair ended at
-22.0 ps on 27 endpoints) and routed globally in 5 extra iterations with
198 spine nets over 10% (worst ratio 2.65, 18.3% on M1 to M3). On global
routing's parasitics it reads -229.5 ps, TNS -5.62 ns in the flow's
metrics (``icx_g2`` -6.87 ns, ``icx_h2`` -9.55 ns), hold -29.8 ps and 45
slew misses. Of the reset class only one reset term register is left
(-115.2 ps to a ``hold_reset_q``); the worst is the reset entry register
to tile 0's ``rst_n``, as in every build. It is the best judged so far and
is not routed. Its global route's demand is in
``runs/img/icx_grt_congestion_967742c.png`` (438 x 128 bins of 2 um,
horizontal share mean 0.21, 99th percentile 0.90, 551 bins over 0.8):
the hot bins are the channels' pin columns and the centre's columns of
the strip.
