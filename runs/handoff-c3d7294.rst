Hand-off views of the c3d7294 top and the eco tile
===================================================

``make handoff`` (``scripts/handoff.sh views``) ran from the checkout at
30e8a2d, with ``signoff/icx.toml`` pointed at the base variant, into
``build/handoff``::

   make handoff HANDOFF_TOP_ODB=build/flow/icx/results/asap7/icx/base/6_final.odb \
     HANDOFF_TOP_GDS=build/flow/icx/results/asap7/icx/base/6_final.gds \
     HANDOFF_TOP_SIGNOFF=build/signoff/icx_c3d7294 TILE_COMMIT=842faf1 \
     TILE_SIGNOFF_COMMIT=842faf1 TOP_COMMIT=c3d7294 TOP_SIGNOFF_COMMIT=65ba645

It wrote 19 views and the manifest in about three minutes::

   tile database build/flow/icx_tile/results/asap7/icx_tile/eco/6_final.odb (842faf1), sign-off run build/signoff/icx_tile_eco (842faf1)
   top database build/flow/icx/results/asap7/icx/base/6_final.odb (c3d7294), sign-off run build/signoff/icx_c3d7294 (65ba645)
   Every database, GDS and SDC below is the one that its sign-off run read (sha256 of report.json inputs).

The views are the GDS of both levels, the tile's LEF and its Liberty at
SS, TT and FF (each written in a session of its own, from the tile SDC
without the clock port's driving cell), the sign-off netlists and SPEF of
both levels at each corner, and the SDC of each mode and level. Sign-off
extracts one set of parasitics for every corner, so the three SPEF files of
each level are identical. Nothing of the hand-off is committed.

Liberty against flat timing
---------------------------

``make handoff-compare`` times one path per interface and check with the
tile's Liberty view and with every tile copy read flat. It fails when a path
meets in the Liberty view and misses flat. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Interface and check
     - Liberty
     - Flat
   * - SS
     - control setup (``u_tile7/ctl_step_src[0]``)
     - -312.4
     - -405.9 (worst -415.3)
   * - SS
     - spine into the tile, setup (``u_tile0/spine_in_data[992]``)
     - -284.9
     - -313.5
   * - SS
     - SRF read input, setup
     - -88.4
     - -130.7
   * - SS
     - cluster ``clu_recv_ready`` hold
     - 27.2
     - -9.5 (hidden miss)
   * - SS
     - spine out of the tile, hold (``u_tile4/spine_out_data[22]``)
     - 15.0
     - -6.6 (hidden miss)
   * - SS
     - spill request, setup at the gate enable
     - 10.3
     - -3.2 (hidden miss)
   * - FF
     - control setup (``u_tile0/ctl_step_valid``)
     - 66.1
     - -48.2 (hidden miss)
   * - FF
     - SRF write input, hold
     - 0.8
     - -0.2 on the worst flat path (hidden miss)
   * - FF
     - cluster ``clu_recv_ready`` hold
     - -20.0
     - -24.1

::

   handoff_compare: FAIL 3 paths meet in the Liberty view and miss flat at slow
   handoff_compare: FAIL 2 paths meet in the Liberty view and miss flat at fast

The control paths differ most, because the top's long control nets deliver
edges of up to 1,071 ps at the tile pins, and the views' setup values were
measured behind a BUFx4 (``doc/design_review.rst``, entry 32). The others
differ by the 5% derate that the flat run applies inside the tile and the
mean clock arrival, which the flat run takes over the tiles' registers too
(731.1 against 723.0 ps at SS).
