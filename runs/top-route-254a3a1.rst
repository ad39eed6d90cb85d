Top rebuilt with the microcode-write change and the reset on the clock layers, 254a3a1
======================================================================================

The top at RTL e33c08d (the register file's microcode write commits only
with the core out of reset, design review 55) with the flow of 254a3a1, on
the views of the tile of ``signoff-tile-3d3f93b``, from an empty build
folder (``build/flow/icx``). Synthesis to the tree ran on 6 threads, global
and detailed routing on 8. It is the first build with the reset repeater
nets on the clock layers in global routing (``flow/top/upper_layers.tcl``,
from 44f737d, design review 54).

Global routing
--------------

::

   [INFO FLW-0952] upper layers: 22 more nets routed on the clock layers, 22 in all
   [INFO FLW-0953] upper layers: 22 nets signal again
   [INFO FLW-0802] spine route: 13031 nets, 0 unrouted, 212 over 10% of their placed length, worst ratio 2.627
   [INFO FLW-0805] spine route: 18.4% of the guide length on M1 to M3
   [ERROR FLW-0803] spine route: 212 detoured and 0 unrouted spine nets

Global routing took 14 min 36 s with no overflow (M2 18.4%, M3 31.6%, M4
27.3%, M5 37.1% of their resources). The spine check stopped the flow, as it
does by default; the database it wrote (``5_1_grt-detoured.odb``, the same
as a run with ``ICX_SPINE_ROUTE_STOP=0`` would write) was taken as
``5_1_grt.odb`` with the tree's SDC, and the flow went on from detailed
routing with ``ICX_SPINE_ROUTE_STOP=0``, as every routed top build has. The
demand picture is ``runs/img/icx_grt_congestion_254a3a1.png``.

In the flow's two-corner view on the global route's parasitics, setup is
-67.0 ps (TNS -4.03 ns), from ``u_reset.sequencer_rst_n`` to
``u_axi_port.s_axi_rdata[16]`` and the register file's gates. The builds
before the layer change read -276.5 to -280.1 ps there, from the reset entry
register to tile 0's ``rst_n`` (``runs/top-control-copies.rst``). The global
route's clock arrivals are late and out of order, so only the classes are
compared.

Detailed routing
----------------

::

   [INFO DRT-0199]   Number of violations = 11122.    (pass 0, 54 min)
   [INFO DRT-0199]   Number of violations = 1299.     (pass 1, 73 min)
   [INFO DRT-0199]   Number of violations = 607.      (pass 2, 12 min)
   [INFO DRT-0199]   Number of violations = 16.       (pass 3, 5 min)
   [INFO DRT-0199]   Number of violations = 0.        (pass 4)

Detailed routing took 2 h 31 min on 8 threads (peak 37.4 GB). The final
report wrote ``6_final.odb``, ``.def``, ``.v`` and ``.spef`` and was stopped
in its drop analysis, to give its memory to the sign-off run; the GDS was
streamed on its own (``do-gds``). The layout is
``runs/img/icx_final_254a3a1.png``.

Sign-off
--------

Whole run at c5145ab (``signoff run signoff/icx.toml -D variant=base -j 14
--record``, ``build/signoff/icx``, 88 minutes on 14 cores), judged against
the pending rows of the 967742c build::

   SIGNOFF FAIL icx (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record


   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.0449 ns (at most 0.04069), u_reset.entry_q$_DFF_P_/CLK at 0.6681, mean 0.6232; 1 of 7 port registers over
   OPEN  slack        28 of 36 items passed
           fail setup/func/SS: -0.055417 ns (at least 0), u_sequencer.stage_src_q[0][2]$_DFFE_PP_/QN to u_sequencer.ctl_step_src[2]$_SDFF_PP0_/D; 84 of 23751 endpoints miss, by 0.6209 ns in all
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 13 pins over; worst u_tile2/spine_in_valid[6] 0.3997 ns (at most 0.32)

Every other group passes: lock, size, design, equiv, structure, crossings,
bench, coverage, gatesim, rtl, parasitics, corners, placement, power,
mutants, grid, macros, ir, exceptions, constrained, drc, sdc, lvs, routing,
levels and goals. Coverage is 99.4% of lines and 98.0% of branches, mutants
28 of 30 and 19 of 20 in control, power 332 mW at TT in the full-load
window. The
port skew was met on the 967742c build and had no pending row, so the run
fails; ``signoff/pending`` now has a row for it, and the other rows carry
this run's figures.

.. list-table::
   :header-rows: 1

   * - Row
     - ``top-route-967742c`` (partial run)
     - this build
   * - setup, SS
     - -34.3 ps, 30 endpoints, 0.30 ns; ``u_reset.entry_q`` to
       ``u_regs.u_response_gate``
     - -55.4 ps, 84 endpoints, 0.62 ns; ``u_sequencer.stage_src_q[0][2]``
       to tile 0's ``ctl_step_src[2]``; the reset entry register's worst
       -35.2 ps, to ``u_regs.u_irq_enable_gate``
   * - hold, SS / TT / FF
     - -11.7 / -13.3 / -29.4 ps on 5 / 220 / 3,295 endpoints
     - -22.9 / -21.1 / -36.0 ps on 6 / 188 / 3,031 endpoints
   * - output setup, SS
     - -55.7 ps, 135 endpoints
     - -36.0 ps, 60 endpoints
   * - slew
     - 11 pins, worst 0.362 ns
     - 13 pins, worst 0.400 ns
   * - port skew, clk
     - met
     - 44.9 / 47.2 / 47.1 ps at SS / TT / FF on ``u_reset.entry_q``
   * - static drop
     - not run
     - 1.50% VDD, 1.65% VSS
   * - ``shift``
     - gated registers unclocked
     - every register clocked; setup met (+1.51 ns least, ``scan_en`` to a
       gate's test enable), hold as in ``func``

The reset run up to the band now takes 52 ps a stage on M4 to M7 (70 and 76
ps on M2 and M3 before), but the entry register's paths into the register
file stay near -35 ps: after ``core_in_reset`` the access decode takes six
gates (0.26 ns), and the register file's gates are clocked 213 ps before the
entry register. The new worst path is a control copy: the stage copies at
the decision reach tile 0's copies over about 430 um through eight repeaters
(0.74 ns), launched from the control clock group at 683 ps and captured by
tile 0's hold group at 588 ps. No ECO was run on this build.
