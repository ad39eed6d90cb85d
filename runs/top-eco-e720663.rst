Routed-top ECO for hold, sizing and the port register, e720663
===============================================================

``make top-eco`` (``flow/top/eco.tcl`` through ``scripts/top_eco.sh``) on
the routed top of ``top-route-254a3a1`` (RTL e33c08d), with the parasitics
of its sign-off run ``signoff-top-c5145ab`` at SS and FF, wrote the ``eco``
variant (``build/flow/icx``, logs in ``logs/asap7/icx/eco``). The repair
ran at e295eb4 on 8 threads; its detailed routing stopped there (below) and
was run again from the ECO's checkpoint at e720663 on 14 threads. The
settings are those that ``scripts/top_eco.sh`` takes by default from
e720663 on:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Effect
   * - ``ICX_ECO_STEPS``
     - ``port,design,setup,hold,scan``
     - no clock trims, no far-sink or slow-pin moves
   * - ``ICX_ECO_MAX_WIRE``
     - 0
     - ``repair_design`` mends slew, capacitance and fanout, splits no wire
   * - ``ICX_ECO_SETUP_MOVES``
     - ``sizeup,swap,vt_swap``
     - setup repair adds no buffer
   * - ``ICX_ECO_HOLD_MARGIN``
     - 5 ps
     - hold repair target
   * - ``ICX_ECO_REROUTE_ALL``
     - 0
     - only touched nets and their neighbours' nets are routed again

The earlier top ECOs (``top-eco-3ef14c6``) routed every signal net again
and met the spine strip's congestion: slew and setup got worse. This one
keeps the router's wires on every net that it does not touch.

Session fixes found on the way
------------------------------

- A clock pin moved by odb leaves the estimator's state inconsistent:
  ``repair_design`` stopped with EST-0104 right after the port-register
  move. Reproduced on the routed tile with one clock pin reconnected; with
  the estimate and the sign-off parasitics read again both repairs run
  (223c890).
- The routed database's SDC keeps the flow's reference register for
  ``clk`` (``u_spine_centre.g_slice[7].slice_q[3]``), whose routed arrival
  at FF lies 18 ps after sign-off's pick
  (``g_slice[6].u_slice.spill_rsp_data[63]``, 0.4016 against 0.3834 ns).
  A first repair run, with the constraints read before the parasitics,
  read setup -68.96 ps and hold -50.79 ps where sign-off reads -55.4 and
  -36.0; it was stopped in detailed routing. The ECO now
  loads the database with an empty SDC and reads the constraints after the
  parasitics, as sign-off does (e295eb4), and then reads the same worst
  slacks as ``signoff-top-c5145ab``: setup -55.42 ps and hold -35.37 ps
  (sign-off: -55.4 and -36.0).
- The repair run's detailed routing stopped in its third pass with
  DRT-1231 (``g_slice[4].u_slice.request_data_q[105]``, SI without access
  point), and the retry looked the cell up without the escaped brackets
  that the database holds (FLW-0922). Fixed in e720663; the rerun removed
  that cell's five nets' wires first (``runs/top-eco-unroute.txt``).

Repair
------

::

   worst slack max -55.42
   worst slack min -35.37
   [INFO FLW-0914] eco: port register u_reset.entry_q$_DFF_P_/CLK at 710.4 ps moved up from clock_balance_386_net53718 to clknet_1_0__leaf_clock_local_hold4_clk_regs
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0094] Found 125 endpoints with setup violations.
   [INFO RSZ-0051] Resized 183 instances: 118 up, 0 up match, 0 down, 65 VT
   [INFO RSZ-0046] Found 3761 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -21.15
   worst slack min -12.89
   [INFO FLW-0919] eco: 7794 new or resized cells, 13792 cells beside them or themselves
   [INFO FLW-0905] eco: 21405 nets routed again

The resizer's summary gives 270 hold buffers; the database after the
repair holds 7,635 new BUFx2 hold buffers, one new slew buffer and 158
cells of another master (read by comparing the instance names and masters
of ``5_eco_grt.odb`` with the routed base). The hold miss left in the ECO's
view is ``scan_in[0]`` into tile 7, whose setup leaves no room, and the
setup miss the reset sequencer register through the register file's read
mux to ``s_axi_rdata``.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (14 threads)
     - Violations after
   * - 0
     - 22 min
     - 7,543
   * - 1
     - 24 min
     - 1,760
   * - 2
     - 6 min
     - 1,634
   * - 3
     - 4 min
     - 3
   * - 4
     - 0.3 min
     - 0

Detailed routing took 55 min 41 s with a peak of 39.1 GB. The final report
wrote ``6_final.*`` and was stopped in its drop analysis (sign-off and the
own checks measure the drop); the GDS was streamed by ``do-gds``.

Sign-off
--------

Whole run at e720663 (``signoff run signoff/icx.toml -D variant=eco -j 11
--record`` from a worktree, ``build/signoff/icx``, 63 minutes on 11 cores),
judged against the pending rows of ``signoff-top-c5145ab``::

   SIGNOFF FAIL icx (not signed off): 26 passed; failed: clocks; open: slack, electrical
   fail pending/port_skew/func/*: nothing fails under the pending row icx:clocks:port_skew/func/*: remove the row
   fail setup/func/SS: -0.017582 ns, u_reset.sequencer_rst_n$_DFF_P_/QN to u_regs.u_irq_enable_gate.u_cell/ENA; 27 of 23751 endpoints miss, by 0.1245 ns in all
   fail output_setup/func/SS: -0.017945 ns, u_tile5/srf_wr_out_data[6] to srf_wr_out_data[1286]; 21 of 5230 endpoints miss, by 0.1537 ns in all
   fail hold/func/FF: -0.012044 ns, scan_in[28] to u_tile7/scan_in[0]; 29 of 23751 endpoints miss, by 0.1229 ns in all
   fail slew/func/SS: 12 pins over; worst u_tile2/spine_in_valid[6] 0.3997 ns (at most 0.32)

The only failure is the port-skew row, which no longer matches a miss: the
ECO met the port skew. ``signoff/pending`` was rewritten from this run
without that row (209deb0), and ``signoff run signoff/icx.toml -D
variant=eco --only slack,clocks,electrical -j 4`` at 209deb0
(``build/signoff/icx_pending``) gives clocks PASS (16 of 16) and slack and
electrical OPEN (``SIGNOFF PARTIAL``). The whole run was not repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base top (``signoff-top-c5145ab``)
     - After the ECO (``signoff-top-e720663``)
   * - setup at SS
     - -55.4 ps, 84 endpoints
     - -17.6 ps, 27 endpoints
   * - output setup at SS
     - -36.0 ps, 60 endpoints
     - -17.9 ps, 21 endpoints
   * - hold at SS / TT / FF
     - -22.9 / -21.1 / -36.0 ps, 3,031 endpoints at FF
     - +12.9 / +2.5 / -12.0 ps, 29 endpoints at FF
   * - port skew, clk, SS / TT / FF (limit 40.7 ps)
     - 44.9 / 47.2 / 47.1 ps
     - 31.8 / 32.4 / 32.3 ps, met
   * - clock slew at TT (limit 60 ps)
     - 46.9 ps
     - 46.9 ps
   * - slew pins over 320 ps at SS
     - 13, worst 0.400 ns
     - 12, worst 0.400 ns
   * - shift setup, least
     - +1.51 ns
     - +1.52 ns
   * - static drop, VDD / VSS (limit 2%)
     - 1.50% / 1.65%
     - 1.51% / 1.66%
   * - cell area, power
     - 8,928.3 um2, 332.0 mW
     - 9,494.0 um2, 335.0 mW

Every other group passes: drc (0 violations), lvs, routing, ir, grid,
macros, corners, exceptions, constraints, bench, coverage (99.41% of
lines, 97.99% of branches), mutants (28 of 30, 19 of 20 in control).

The setup misses left: the reset sequencer register through the access
decode to the register file's gate enables (-17.6 ps), the SRF read
inputs into the tiles (-12.6 ps, 24 endpoints), two stage copies at the
decision to the tiles' control copies (-11.9 and -7.6 ps) and a spine
centre gate enable (-8.8 ps). The hold misses at FF: ``scan_in`` into the
tiles (17 endpoints, up to 12.0 ps) and the cluster ready inputs (6, up
to 10.8 ps), whose setup at SS left the repair no room, the spill request
data into the sequencer's scan inputs (3, up to 7.4 ps), the spine centre
into tile 3 (8.7 ps), SRF write data into tile 7 (1.0 ps) and the held
write data into the microcode SRAM (0.8 ps). The 12 slow pins are those of
the base top; the ECO's slew repair found one violation in its own view.

Own checks on the eco variant
-----------------------------

``make metrics-top targets TOP_VARIANT=eco``: flops behind a clock gate
92.11% (3,652 of 3,965), SLVT 0% of the top's 65,422 cells and 4.60% with
the tile copies, targets tile 11 of 11 and top 24 of 24 (PASS).
``make power-ratio`` on this run's netlist and parasitics: idle 7.5% and
partial load 29.4% of 242.61 mW of standard cells at full load (PASS; 7.2%
and 29.4% of 239.65 mW before the ECO). ``make ir-maps`` at 1.25 times
full load: top and tile 2.125% VDD at ``u_tile2`` and 1.986% VSS at
``u_tile7`` against 3%, top alone 1.768% and 1.955% against 2.5% (PASS;
``runs/img/ir_top_*_eco_e720663.png``). ``make flat-timing`` on this run's
netlists and parasitics (FAIL, as on the base top):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - all
     - -51.4
     - -10.4
   * - tile port ``srf_rd_in_*``
     - -51.4
     - +41.2
   * - tile port ``srf_wr_in_*``
     - -35.0
     - +33.1
   * - tile port ``clu_recv_*``
     - -13.0
     - +22.4
   * - tile port ``clu_send_*``
     - -6.7
     - +39.6
   * - spine, centre register to capture
     - +2.8
     - -10.4
   * - ``aclk`` to ``clk``
     - +98.0
     - -0.8

Flat timing reads the input ports into the tiles against the mean clock
arrival of every register of the flat netlist, the tiles' own included
(``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``); there the hold buffers on
``srf_wr_in_*`` that sign-off's views asked for cost setup (base top: +3.9
ps at SS and +0.8 ps of hold at FF on that group).
