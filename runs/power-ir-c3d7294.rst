Workload power and IR maps on the routed netlists, c3d7294 top and eco tile
============================================================================

``make power-ratio`` and ``make ir-maps`` (commit ec72683) ran on the routed
top of ``top-route-c3d7294`` with the netlist and parasitics of its sign-off
run ``signoff-top-65ba645``, and on the eco tile of ``signoff-tile-842faf1``.
This is the top before its routed ECO. Logs: ``build/power_l5_log/final``,
results ``build/power/results.txt`` and ``build/ir``.

Activity
--------

The bench runs each workload on the RTL and writes its activity. Every
register, clock-gate output, SRAM output and input port of the routed
netlists takes the activity of its RTL twin, and the power tool spreads it
through the gates between them. Each tile copy takes its own activity.
8 of 36,198 flops found no twin (the re-encoded state bits of the register
port, the BIST and the registers, and two address bits of the register
port), under the check's 0.1% bound. No gate-level simulation of the routed
netlists was run.

Power
-----

Typical corner, in mW. Standard cells include leakage. SRAM power rests on
their single typical view and is an estimate.

.. list-table::
   :header-rows: 1

   * - Workload
     - Level
     - Logic
     - Clock
     - Standard cells
     - SRAMs
   * - full load
     - top
     - 96.22
     - 9.37
     - 105.60
     - 17.35
   * - full load
     - 8 tiles (13.63 to 14.27 each)
     - 81.46
     - 30.12
     - 111.58
     - 0
   * - idle
     - top
     - 2.02
     - 3.49
     - 5.52
     - 4.47
   * - idle
     - 8 tiles
     - 5.61
     - 5.08
     - 10.69
     - 0
   * - partial load
     - top
     - 25.04
     - 7.12
     - 32.15
     - 4.47
   * - partial load
     - 8 tiles
     - 19.69
     - 16.58
     - 36.27
     - 0

::

   idle           2442.0    16.2098         7.5%    <=15%     PASS
   partial        1628.0    68.4196        31.5%    <=40%     PASS

Full-load standard-cell power is 217.18 mW (189.2 mW at latency four).

Static drop
-----------

At 1.25 times full load, with the power of each cell from the full-load run.
Each tile copy is solved with its own power, and the combined drop adds the
top's drop at that copy to the copy's own::

   tile VDD                2.57     0.368       0.5   PASS  u_tile1, clkbuf_1_1__f_u_srf_wr.lane_clk 67.8240 20.7900
   tile VSS                2.50     0.357       0.5   PASS  u_tile7, clkbuf_1_0__f_u_srf_rd.lane_clk 34.1820 29.7000
   top VDD                13.56     1.937       2.5   PASS  clkbuf_0_u_spine_centre.g_slice[0].slice_clk 441.8820 89.9100
   top and tile VDD       14.83     2.119       3.0   PASS  u_tile2 (top 1.765%, tile 0.354%)
   top VSS                16.21     2.316       2.5   PASS  spine_in_spine_in_data_99_west0 450.9000 124.7400
   top and tile VSS       13.43     1.918       3.0   PASS  u_tile7 (top 1.561%, tile 0.357%)

The figures agree with sign-off's full-load drop scaled by 1.25 (tile 0.285%
to 0.36%, top 1.61% and 1.89% to 2.0% and 2.36%). The earlier maps of
``ir-maps-dd7b607`` loaded the cell libraries, and the solver then drew
about 50 times the set current into the tile grid, so they are not
comparable.

.. image:: img/ir_top_VDD_c3d7294.png

.. image:: img/ir_top_VSS_c3d7294.png

.. image:: img/ir_tile_VDD_c3d7294.png

.. image:: img/ir_tile_VSS_c3d7294.png

Not checked
-----------

Only the typical corner was run. Every spill SRAM counts as enabled in the
maps (9 mW each), the higher of the plan's two figures. The top's drop at a
tile is the one figure that the solver reports for the tile's supply node;
which point of the tile's M6 pins that stands for was not established.
