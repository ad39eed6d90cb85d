Routed-top ECO on the c3d7294 top
=================================

``make top-eco`` (``flow/top/eco.tcl`` through ``scripts/top_eco.sh``) ran on
the routed top of ``top-route-c3d7294`` with the parasitics of its sign-off
run ``signoff-top-65ba645`` at SS and FF, on 6 threads, from commit 5c5d62b.
Log: ``build/flow/icx/logs/asap7/icx/eco_5c5d62b.log``.

Causes
------

Traced on the sign-off reports and in a timing session that gives sign-off's
figures exactly (-334.7, -250.3 and -57.3 ps on the three paths below):

- The sequencer's reset, the control ports and the BIST enable cross the die
  through buffers placed on the placement estimate. Routed, their hops run
  150 um and more, with cell delays of 170 ps a stage and 746 ps of
  transition at ``u_tile7/rst_n``. The flow repairs nothing after global
  routing.
- Two slice registers and one hold-gate register placed at the centre were
  clocked from slice 0's tap at the west end. The tree builder cloned the
  local root beside them, fed over 430 um of wire (1,158 ps of transition at
  ``clock_balance_3336744/A``).
- ``u_reset.entry_q``, a port register, hangs on the control tree's leaf,
  51 ps after the mean of the seven ``clk`` port registers (the other six are
  scan heads and tails on the slices' trees).
- ``u_sequencer.stage_en_q[0]`` and ``ctl_en[0]`` sit at the end of a long
  leaf wire (96 ps of clock transition at SS).

Steps and figures
-----------------

Worst slack with both corners loaded, sign-off parasitics on every net that
the ECO leaves alone and the estimate on the others::

   worst slack max -334.75
   worst slack min -51.98
   [INFO FLW-0910] eco: clock pin g_slice\[0\].u_slice.bist_tail_q\[0\]$_SDFF_PN0_/CLK with a 502 um hop moved from clonenet_1_clock_local_slice0_clk to clknet_1_1__leaf_clock_local_slice4_clk_regs (7 um)
   [INFO FLW-0912] eco: 3 far clock pins moved
   [INFO FLW-0913] eco: 7 port registers of clk, mean 778.9 ps at SS
   [INFO FLW-0914] eco: port register u_reset.entry_q$_DFF_P_/CLK at 822.5 ps moved up from clknet_3_7__leaf_clock_local_control_clk_regs to clknet_1_1_0_clock_local_control_clk_regs
   [INFO FLW-0917] eco: 3 slow clock pins moved
   [INFO RSZ-0037] Found 4671 long wires.
   [INFO RSZ-0038] Inserted 4867 buffers in 4785 nets.
   [INFO RSZ-0051] Resized 517 instances: 385 up, 0 up match, 0 down, 132 VT
   [INFO RSZ-0032] Inserted 1064 hold buffers.
   worst slack max -107.44
   worst slack min -31.96
   [INFO FLW-0905] eco: 12081 nets routed again

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
   * - routed top, sign-off parasitics
     - -334.8
     - -52.0
   * - clock trim and clock-pin moves
     - -315.1
     - -81.2
   * - slew, capacitance and wires over 100 um
     - -280.2
     - 
   * - setup and hold repair
     - -107.4
     - -32.0

Setup repair ended with 15 endpoints failing (end TNS -450.1 ps), the
worst on the spine into tile 0 (``u_tile0/spine_in_data[992]``), where the
centre register's own drive binds. It resized 517 cells and inserted no
buffer: every rebuffering attempt on those nets failed (RSZ-0075).

Detailed routing
----------------

Incremental global routing took about 15 minutes on one thread. Detailed
routing of the touched nets, on 6 threads and 36 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after
   * - 0
     - 57 min
     - 46,927
   * - 1
     - 64 min
     - 3,700
   * - 2
     - stopped at 60%
     - 

::

   [ERROR DRT-1231] Pin g_slice\[4\].u_slice.request_data_q\[11\]$_DFF_P_/SI does not have access point

No database was written. The first attempt on 8 threads was stopped by the
system's memory limit in its first pass, with other runs sharing the machine.

Fix for the next run
--------------------

A routed pin beside a new cell can lose its access point. The ECO now
routes again every net of the cells that abut a new or resized cell in its
row (``ICX_ECO_NEIGHBOUR``, 0.5 um). A run with ``ICX_ECO_STOP=route`` took it
to the end of global routing, with the same figures up to there
(``build/flow/icx/logs/asap7/icx/eco_route_test.log``)::

   [INFO FLW-0919] eco: 6232 new or resized cells, 9530 cells beside them or themselves
   [INFO FLW-0905] eco: 17117 nets routed again
   [INFO FLW-0907] eco: stopped before detailed routing, nothing written

Detailed routing with it has not been run. It needs about 38 GB at 6
threads, so nothing large may share the machine.
