Tile sign-off at latency five, cd1ef24
======================================

The tile was built from synthesis to GDS at cd1ef24 (``SPINE_STAGES`` = 1,
spine budgets of 600 ps out and 640 ps in) and judged by a whole
``signoff run signoff/icx_tile.toml -j 5 --record`` (folder
``build/signoff/icx_tile``, 15 minutes).

Verdict::

   SIGNOFF FAIL icx_tile (not signed off): 25 passed; failed: slack

Three of the failed items were pending rows that nothing fails any more:
the spine capture setup (-42.1 ps at ``signoff-tile-77cd0e6``), the
``spine_out`` setup (-41.3 ps) and the ``spine_out`` output hold in
``func``. With the centre register's budgets the spine ports pass at every
corner. What is left::

   setup/func/SS:   -0.002814 ns, srf_rd_in_valid to u_srf_rd.u_gate.u_cell/ENA; 1 of 8121 endpoints
   hold/func/FF:    -0.005044 ns, spill_rsp_data[66] to u_recv.u_fifo.entry[5].fifo_data[66]/D; 262 of 8121 endpoints
   output_hold/shift/FF: -0.025101 ns, u_send.spine_out_data[79]/QN to spine_out_data[79]; 128 of 926 endpoints

The shift miss came from the shift SDC, which still held ``spine_out`` for
60 ps; it now takes the functional mode's zero minimum. The hold miss is
the flow's nominal wire model against sign-off's minimum RC at FF: repair
had brought these paths to 0 ps on global-route parasitics. The next build
repairs hold once more to 6 ps at the end of global routing.

Figures: 12,763 cells synthesized, 3,098.8 um2 of cells, 13.98 mW at TT on
the workload window, drop 0.279% VDD and 0.284% VSS, clock port skew
15.8 ps at SS, clock slew 33.1 ps. The flow inserted 3,546 hold buffers
after the tree and 378 at global routing: with the spine setup met, repair
no longer stops at the setup misses that had held it to 230 buffers at
77cd0e6, and the gated SRF lane branches sit about 30 ps after the mean at
FF.
