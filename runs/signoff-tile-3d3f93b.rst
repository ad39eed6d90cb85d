Tile rebuilt and signed off, 3d3f93b
====================================

The tile was built from an empty build folder with the tile flow of 741fb33
(``make tile``, 36 minutes on 6 threads, detailed routing 0 violations) and
``make tile-eco`` as ``make signoff`` runs it (the flow's own extraction, 10
minutes on 4 threads, with its views). Its RTL is that of every earlier
tile build. The ECO read the same figures as in ``signoff-tile-842faf1``::

   [INFO FLW-0702] eco: before, gate enable setup -11.4 ps
   [INFO FLW-0704] eco: u_srf_rd.u_gate.u_cell is ICGx1_ASAP7_75t_SL, enable setup 15.0 ps
   [INFO FLW-0705] eco: 101 hold buffers at scan inputs under 4 ps at FF

Whole run at 3d3f93b, with the shift constraints that clock every register
and the tests ``reset_ucode`` and ``spill_cost`` (``signoff run
signoff/icx_tile.toml -j 4 --record``, 31 minutes on 4 cores,
``build/signoff/icx_tile``). A first whole run at 8716c33, before the shift
constraints' guard for netlists without scan flops, gave the same verdict
and figures::

   SIGNOFF PASS icx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, ``func``
     - +4.6 ps, ``u_recv.read_pipe_q[3]`` to the enable of
       ``u_recv.u_fifo.entry[3].u_gate``
   * - Hold at FF, ``func``
     - +2.1 ps, into ``u_recv.clu_recv_data[75]``
   * - Setup at SS, ``shift``
     - +3.79 ns, ``scan_en`` to the test enable of
       ``u_recv.u_fifo.entry[4].u_gate`` (timed from 5277b05)
   * - Hold at FF, ``shift``
     - +2.1 ps, the same path as in ``func``
   * - Clock pins in each mode's tree
     - 4,046 in ``func`` and 4,046 in ``shift``
   * - Static drop
     - 0.281% VDD, 0.289% VSS
   * - Power at TT, full-load window
     - 14.32 mW
   * - Cell area
     - 3,259.7 um2
   * - Coverage
     - 100% of 175 lines and 75 branches
   * - Mutants
     - 30 of 30, control 17 of 20 (survivors 97, 105 and 108, as before)
   * - Stall cost that spills (``bench_spill_stall_cost_cycles``)
     - 103 cycles for a stall of 100 (``runs/bench-8716c33.rst``)
