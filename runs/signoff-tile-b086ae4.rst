Tile sign-off with the global-route hold margin, b086ae4
========================================================

The tile of ``signoff-tile-cd1ef24`` was routed again from its tree
(``build/flow/icx_tile``, flow at b086ae4): at the end of global routing,
``flow/common/post_grt_hold.tcl`` repairs hold once more to 6 ps::

   [INFO RSZ-0046] Found 2170 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2049 hold buffers.
   [INFO FLW-0711] hold repaired to 6 ps on global-route parasitics: setup -8.3 ps, hold 5.4 ps

Whole run, ``signoff run signoff/icx_tile.toml -j 5 --record``::

   SIGNOFF FAIL icx_tile (not signed off): 25 passed; failed: slack

   setup/func/SS: -0.004962 ns, srf_rd_in_valid to u_srf_rd.u_gate.u_cell/ENA; 1 of 8121 endpoints
   hold/func/FF:  -0.000607 ns, u_srf_rd.out_data[152]/QN to u_recv.u_fifo.entry[13].fifo_data[75]/SI; 4 of 8121 endpoints

The verdict is FAIL rather than OPEN only because the pending rows were
those of the one-cycle spine when the run started; they are now the two
rows above, and ``--only slack`` against them reads OPEN. Hold went from
-5.0 ps on 262 endpoints to -0.6 ps on 4. Drop 0.281% VDD and 0.285% VSS,
14.29 mW at TT, 3,248.2 um2 of cells (4.8% more than at cd1ef24), clock
port skew 16.3 ps at SS.

What was tried on the enable miss and dropped: a post-route threshold swap
(the read lane's gate to SLVT, and flops that launch hold misses to RVT)
met the enable, but the SLVT gate clocked the read lane earlier, which put
4.9 ps of hold miss on 31 scan inputs, and sign-off's GDS check then found 7
M2 wires of the database missing from the GDS. The gate takes the incoming
valid straight from the port, under the 520 ps SRF budget, at the top of
the tree with a 62 ps enable setup; it needs a later clock branch or a
registered valid.
