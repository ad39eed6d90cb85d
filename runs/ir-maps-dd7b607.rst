IR maps at 1.25 times full load, latency-four layouts
=====================================================

``scripts/ir_maps.tcl`` was run on the last routed layouts at latency four:
the tile of ``signoff-tile-77cd0e6`` (its ``6_final.odb`` and
``6_final.spef``) and the top of ``signoff-top-dd7b607`` (its exported
``final.odb``, with no parasitics, since that run's folder held none), with
the workload activity of the 275c916 netlists (``build/power/sim``)::

   Rail                 drop mV    drop %   limit % result  worst node
   tile VDD                4.43     0.633       0.5   FAIL  clkbuf_1_0__f_root_clk at 47.9520 22.4100
   tile VSS                4.35     0.622       0.5   FAIL  clkbuf_4_0__f_u_recv.port_clk at 15.3360 3.2400
   top VDD                49.23     7.033       2.5   FAIL  clkbuf_3_7_2_u_sequencer.hold_clk at 481.1940 5.6700
   top and tile VDD       53.67     7.667       3.0   FAIL  tile's worst added
   top VSS                42.92     6.131       2.5   FAIL  clkbuf_3_7_1_u_sequencer.hold_clk at 505.0620 5.9400
   top and tile VSS       47.27     6.753       3.0   FAIL  tile's worst added
   ir_maps: FAIL no parasitics given

The tile's power at 1.25 times full load was 17.65 mW, the top's 265.4 mW
with its tiles and SRAMs. The top's drop agrees with sign-off's 6.6% at
full load on the same grid: the M8 mesh, since quartered in pitch, was too
thin. The tile at latency five and the top with the new mesh have not been
mapped, since the routed top at latency five does not exist yet.
