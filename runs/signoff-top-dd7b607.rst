Top sign-off, whole run, dd7b607
================================

The first whole ``signoff run signoff/icx.toml -j 8 --record`` of the top, on
the layout of ``top-route-275c916`` (RTL 275c916, flow c023354 and the
supply reconnection), with the bump feed points of 702c30e. Folder:
``build/signoff/icx_full_dd7``. It took 46 minutes, most of it in ``drc``.

Verdict::

   SIGNOFF FAIL icx (not signed off): 24 passed; failed: record; open: ir,
   slack, clocks, electrical, levels; not applicable: frozen, antenna,
   rebuilt, faults

``record`` failed only because the pending row for the missing record still
stood; the run wrote the top's figures to ``runs/signoff.csv``, and the row
is gone. ``routing``, ``drc`` and ``lvs`` pass on this layout, which the
group runs had not reached.

Misses
------

::

   setup/func/SS:  -0.47198 ns, hold_in_q[0][70]/QN to u_sequencer.u_hold_gate.u_cell/ENA; 672 of 21306 endpoints
   hold/func/FF:   -0.14712 ns, u_tile7/ctl_hold[7] to hold_in_q[0][70]/D; 1535 endpoints
   pulse_width/func/SS: -0.13257 ns, hold_in_q[0][66]/CLK; 6 endpoints
   output_setup/func/SS: -0.014043 ns, u_axi_port.reg_write_data[4]/QN to scan_out[35]
   port_skew/func/SS/clk: 0.10398 ns (at most 0.04069), hold_in_q[0][50]/CLK
   slew/func/SS: 127 pins over, worst 0.6954 ns (at most 0.32)
   drop/VDD: 6.6026 % (at most 2), 46.2 mV at u_tile4 (491.454, 29.517)
   drop/VSS: 6.371 % (at most 2), 44.6 mV at u_tile7 (814.158, 29.133)
   levels: build/signoff/icx_tile/report.json says OPEN

Every timing, clock and slew miss but the ``scan_out[35]`` one is at the one
hold gate, which 0ea406d replaced by a gate for each tile.

Drop
----

With the feed points at the bumps' centres, between the straps' vias, VSS
read 39.7% (``signoff-top-275c916``) and every VSS cell sat above 173 mV:
the solver tied the points to no node under the bump. With the points where
each bump's M9 strap crosses its own M8 strap, VSS reads 6.37% and VDD
6.60%. Both are still over 2%. Binned over the die, cells near the bumps
drop 10 to 20 mV and the channels between tiles up to 46 mV, so the mesh
itself is too thin: the M8 pairs ran only under the bump rows, 50 um apart,
so each pad had one crossing and the M7 straps ran up to 25 um to an M8
strap. The grid's M8 pitch is now a quarter of the bump pitch, for the next
top build.
