Routed-top ECO with the second clock balance
============================================

``make top-eco`` (``flow/top/eco.tcl`` through ``scripts/top_eco.sh``,
commit 3ef14c6) ran on the routed c3d7294 top with the parasitics of its
sign-off run ``signoff-top-65ba645`` at SS and FF and the tile's
transition-indexed views of commit d21e2ec, on 8 threads, and wrote the
``eco`` variant. Log: ``build/flow/icx/logs/asap7/icx/eco/eco.log``.

What changed against ``top-eco-4c4c0ff``
----------------------------------------

- The flow's dont-use list and a placement estimate under the sign-off
  parasitics (commit 3b255e4), so that new and split nets are timed with
  wire (the cause of the -2,085.7 ps of ``signoff-top-4c4c0ff``).
- A second clock balance (review entry 33): with the new views the tiles'
  registers sit at 753.1 ps at SS, and the centre register, the control
  tree and both ``aclk`` trees were 60 to 90 ps late. Each late tree loses
  balance buffers from the chain at its root::

     [INFO FLW-0902] eco: tile registers at 753.1 ps at SS
     [INFO FLW-0926] eco: clock_local_slice3, chain of 1 balance buffers, 43.1 ps each at SS
     [INFO FLW-0925] eco: clock_local_slice3, 289 registers at 775.8 ps, 1 balance buffers removed
     [INFO FLW-0926] eco: clock_local_control, chain of 17 balance buffers, 27.6 ps each at SS
     [INFO FLW-0925] eco: clock_local_control, 346 registers at 813.3 ps, 2 balance buffers removed
     [INFO FLW-0926] eco: clock_local_centre, chain of 17 balance buffers, 27.8 ps each at SS
     [INFO FLW-0925] eco: clock_local_centre, 1075 registers at 815.1 ps, 2 balance buffers removed
     [INFO FLW-0925] eco: aclk tree below clkbuf_0_aclk, 47 registers at 844.0 ps, 3 balance buffers removed
     [INFO FLW-0925] eco: aclk tree below delaybuf_0_, 47 registers at 840.1 ps, 3 balance buffers removed
     [INFO FLW-0913] eco: 93 port registers of aclk, mean 764.6 ps at SS
     [INFO FLW-0913] eco: 7 port registers of clk, mean 746.7 ps at SS

  A first try shortened only one of the two ``aclk`` chains; the port
  register step then read half the ``aclk`` port registers 80 ps late and
  moved 47 of them up their tree. Each chain is now judged by the
  registers below it.
- Cells and nets recorded by name (review entry 34): keyed by id, a trim
  buffer took a removed balance buffer's id and was held in place on top of
  ``clock_local_slice7`` (DPL-0005), and a long-wire buffer half a row off
  the grid (DPL-0006). Both legalization trials stopped there.

Repair
------

::

   worst slack max -420.66
   worst slack min -51.98
   [INFO FLW-0904] eco: 2 trim buffers, 11 balance buffers removed
   worst slack max -368.82
   worst slack min -47.25
   [INFO RSZ-0034] Found 629 slew violations.
   [INFO RSZ-0037] Found 4671 long wires.
   [INFO RSZ-0038] Inserted 5503 buffers in 5012 nets.
   worst slack max -265.77
   [INFO RSZ-0094] Found 880 endpoints with setup violations.
   [INFO RSZ-0051] Resized 676 instances: 398 up, 0 up match, 0 down, 278 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2799 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3694 hold buffers.
   worst slack max -74.36
   worst slack min -30.60
   [INFO FLW-0919] eco: 9503 new or resized cells, 15112 cells beside them or themselves
   [INFO FLW-0905] eco: 25815 nets routed again
   [INFO FLW-0924] eco: wires of 47507 more signal nets removed, every net routed from its guides

.. list-table::
   :header-rows: 1

   * - Step (sign-off parasitics on kept nets, estimate on the others)
     - Setup (ps)
     - Hold (ps)
   * - routed top, new tile views
     - -420.7
     - -52.0
   * - clock balance and clock-pin moves
     - -368.8
     - -47.3
   * - slew, capacitance and wires over 100 um
     - -265.8
     -
   * - setup and hold repair
     - -74.4
     - -30.6
   * - the same repair without the second balance (``eco2test``)
     - -125.8
     - -30.6

The worst setup path after repair runs from the centre register to tile 0
(``spine_in_data[992]``), and 326.1 ps of it is one stage,
``spine_in_spine_in_data_992_west0`` to ``west1``. That net is one tile
pitch of trunk (448.2 to 340.1 um at y 123.9 um) and a drop to tile 3's
pin, and loads its BUFx12f with 63.6 fF; the next segment, of the same
shape, has 36.8 fF and takes 115.9 ps. The base top's global route of the
net was within 10% of its placed estimate (it is not among the 886
segments of ``5_spine_route.rpt``), so the extra wire is a detour of its
detailed routing beside the centre register, which the sign-off parasitics
carry into the ECO's timing until the net is routed again.

The worst hold is the cluster input
``clu_recv_ready`` of tile 4, whose setup leaves no room for the delay at
the top's side of the pin (``doc/spec.rst``, Clock trees).

Detailed routing
----------------

Every signal net was routed from its guides in one round to pass 64, which
ended at pass 18 with no violation:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after
   * - 0
     - 39 min
     - 14,499
   * - 1
     - 52 min
     - 2,028
   * - 2
     - 13 min
     - 1,192
   * - 3
     - 8 min
     - 109
   * - 4
     - 3 min
     - 39
   * - 5 to 15
     - 9 min
     - 4, then 2 (an end-of-line and a spacing violation on M7)
   * - 16 to 18
     - 4 min
     - 1, then 0

Detailed routing took about 2 h 11 min with a peak of 38.4 GB.

Sign-off of the routed ECO
--------------------------

``make signoff-top TOP_VARIANT=eco JOBS=14`` (run ``signoff-top-11a041f``,
42 minutes, kept in ``build/signoff/icx_eco_11a041f``)::

   SIGNOFF FAIL icx (not signed off): 26 passed; failed: slack, clocks, record; open: electrical
   fail setup/func/SS: -0.96059 ns (at least 0), u_reset.entry_q$_DFF_P_/QN to u_tile0/rst_n; 1594 of 23473 endpoints miss, by 158.1 ns in all
   fail hold/func/FF: -0.14525 ns (at least 0), u_sequencer.not_ready_q[0]$_SDFF_PN1_/QN to u_sequencer.not_ready_q[1]$_SDFF_PN1_/SI; 1050 of 23473 endpoints miss, by 5.182 ns in all
   fail output_setup/func/SS: -0.30152 ns (at least 0), u_tile4/srf_wr_out_data[2] to srf_wr_out_data[1026]; 12 of 5230 endpoints miss
   fail slew/func/SS: 683 pins over; worst u_spine_centre.g_slice[3].slice_q[17]$_DFF_P_/D 2.572 ns (at most 0.32)
   fail capacitance/func/SS: 14 pins over; worst rebuffer56005/Y 118.7 fF (at most 92.16)
   fail pending/slew/*: nothing fails under the pending row icx:clocks:slew/*: remove the row
   fail pending/port_skew/func/*: nothing fails under the pending row icx:clocks:port_skew/func/*: remove the row
   PASS  ir, drc, lvs, routing, corners, grid, macros

.. list-table::
   :header-rows: 1

   * - Figure
     - Base top (``signoff-top-65ba645``)
     - Routed ECO (``signoff-top-11a041f``)
   * - setup at SS
     - -334.8 ps, 711 endpoints
     - -960.6 ps, 1,594 endpoints
   * - hold at FF
     - -39.5 ps, 231 endpoints
     - -145.3 ps, 1,050 endpoints
   * - port skew at SS (limit 40.7 ps)
     - 51.2 ps
     - 32.3 ps, met
   * - clock slew at TT (limit 60 ps)
     - 93.9 ps
     - 42.3 ps, met
   * - slew pins over 320 ps at SS
     - 613, worst 1.158 ns
     - 683, worst 2.572 ns
   * - capacitance pins over at SS
     - 1
     - 14
   * - static drop
     - 1.61% VDD, 1.89% VSS
     - 1.91% (worst rail), met
   * - cell area, power
     - 7,413 um2, 311.67 mW
     - 8,773.8 um2, 322.76 mW

The second clock balance did what it was for: both clock checks pass at
every corner. Everything else got worse, and for one cause. The 60 worst
slew pins all lie between x 400 and 448 um, on nets of 23 to 104 um
(half-perimeter) that cross the spine strip at the centre register: the
long-wire buffers of the repair (``wire*``), the centre register's own
inputs, and the spill requests of tile 4. Their extracted capacitance is
about 100 fF each (``net52232``, 48.7 um between its pins: 103.5 fF; the
stage from ``rebuffer37128`` across the strip to ``place32452``, 101.5 um:
98.7 fF, 591 ps of wire and a 1.8 ns edge), several times what their length
gives. With every signal net routed again, the detailed router met the
congestion at the centre of the strip that global routing had already
shown (886 spine segments over 10% in the base top) and detoured the nets
that cross it. The worst setup path, ``u_reset.entry_q`` to tile 0's
``rst_n``, runs through that stage.

The judged top therefore stays the base variant. The ECO's clock balance
is kept; the next attempt needs the centre of the strip to have the tracks
for the nets that cross it (see the README's open items).

.. image:: img/icx_eco_3ef14c6.png

The routed ECO (``runs/img/icx_eco_3ef14c6.png``, drawn by
``scripts/layout_png.sh`` from the ``eco`` variant's ``6_final.odb``):
tiles along the south, spill SRAMs at the north, the outbound spine
repeaters in blue across the strip, and the clock buffers in pink. The
60 worst slew pins lie in the column at x 400 to 448 um, under the
centre's clock buffers.
