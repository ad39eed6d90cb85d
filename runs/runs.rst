Runs
====

Each run that decided something has a record beside this table. Timing is
at the slow corner (SS) for setup and the fast corner (FF) for hold, from
placement parasitics unless the stage says otherwise. An empty cell means the stage
does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``tile-synth-first``
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,562.74
     - tile-synth
   * - ``tile-synth-7aea36b``
     - tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,996.28
     - tile-synth
   * - ``tile-place-7aea36b``
     - tile
     - detailed placement
     - -16.9
     - -866.7
     - -0.43
     - 
     - 
     - 4,414 core
     - tile-place-7aea36b
   * - ``top-place-7aea36b``
     - top
     - detailed placement
     - -840.1
     - -13,400
     - 
     - 
     - 
     - 158,300 die
     - top-place-7aea36b
   * - ``top-place-0835201``
     - top
     - detailed placement
     - -85.3
     - -228.9
     - 
     - 
     - 
     - 52,952 design
     - top-place-spine
   * - ``top-place-4e8ac1d``
     - top
     - detailed placement
     - -58.8
     - -4,644
     - 
     - 
     - 
     - 
     - top-place-spine
   * - ``bench-0baa30c``
     - top and tile
     - RTL bench, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-0baa30c
   * - ``tile-grt-datapath``
     - tile
     - global route (overflow)
     - 
     - 
     - 
     - 31,846
     - 
     - 2,818 design
     - tile-route-fe4ca72
   * - ``tile-route-fe4ca72``
     - tile
     - GDS
     - -47.45
     - -42,899
     - 439 misses (flow)
     - 0
     - 0
     - 3,157 design
     - tile-route-fe4ca72
   * - ``signoff-tile-77cd0e6``
     - tile
     - sign-off, OPEN
     - -42.1
     - -34,070
     - -30.8
     - 0
     - 0
     - 3,152 cells
     - signoff-tile-77cd0e6
   * - ``top-route-275c916``
     - top
     - GDS
     - -365.6 (tree)
     - 
     - 9,439 buffers
     - 0
     - 0
     - 54,198 design
     - top-route-275c916
   * - ``signoff-top-275c916``
     - top
     - sign-off by groups
     - -472.0
     - -37,730
     - -147.1
     - 0
     - 
     - 
     - signoff-top-275c916
   * - ``signoff-top-dd7b607``
     - top
     - sign-off, whole run
     - -472.0
     - -37,730
     - -147.1
     - 0
     - 0 (drc passes)
     - 5,595.9 cells, 158,300 die
     - signoff-top-dd7b607
   * - ``signoff-tile-cd1ef24``
     - tile
     - sign-off, whole run
     - -2.8
     - -2.8
     - -5.0 (func), -25.1 (shift)
     - 0
     - 0 (drc passes)
     - 3,098.8 cells
     - signoff-tile-cd1ef24
   * - ``signoff-tile-b086ae4``
     - tile
     - sign-off, whole run
     - -5.0
     - -5.0
     - -0.6
     - 0
     - 0 (drc passes)
     - 3,248.2 cells
     - signoff-tile-b086ae4
   * - ``signoff-tile-842faf1``
     - tile
     - routed, ECO, whole sign-off run (PASS)
     - +4.6
     - 0
     - +2.1
     - 0
     - 0 (drc passes)
     - 3,255.6 cells
     - signoff-tile-842faf1
   * - ``signoff-tile-edbc3d8``
     - tile
     - routed, ECO with control-input delay chains, whole sign-off run (PASS)
     - +4.6
     - 0
     - +2.1
     - 0
     - 0 (drc passes)
     - 3,259.7 cells
     - signoff-tile-edbc3d8
   * - ``top-place-6273e52``
     - top
     - global route (overflow)
     - -63.7 (placed), -100.1 (tree)
     - -4,705 (placed)
     - 3,195 buffers
     - 8,984 after 10 iterations
     - 
     - 
     - top-place-6273e52
   * - ``top-place-6273e52`` (spread bank, a96a093)
     - top
     - global route
     - -1,403.8 (stage report, not examined)
     - -478,152
     - 1,152 buffers
     - 0 after 28 iterations
     - 
     - 
     - top-place-6273e52
   * - ``top-route-66c11f9``
     - top
     - routed, whole sign-off run (``signoff-top-2f04fd6``, FAIL)
     - -2.11 (placed), -38.5 (tree, flow view), -717.3 (sign-off, detoured spine)
     - -13.0 (placed)
     - -120.3 (sign-off, FF)
     - 0 after two rounds
     - 0 (drc passes)
     - 
     - top-route-66c11f9
   * - ``top-route-c3d7294``
     - top
     - routed, whole sign-off run (``signoff-top-65ba645``, FAIL on stale drop rows; slack, clocks, electrical open)
     - 0 (placed), -49.8 (tree, flow view), -334.8 (sign-off, sequencer reset)
     - 0 (placed)
     - -39.5 (sign-off, FF)
     - 0 after 15 extra iterations; 886 spine nets detoured
     - 0 (drc passes)
     - 188,543 die
     - top-route-c3d7294
   * - ``top-route-ef7729d``
     - top
     - global routing (spine check failed)
     - 0 (placed), -50.3 (tree, flow view)
     - 
     - 
     - 0 after 9 extra iterations; 907 spine nets detoured, worst 2.1 times
     - 
     - 
     - top-route-ef7729d
   * - ``top-route-bfba812``
     - top
     - detailed routing; sign-off partial (cut off before routing, antenna, record)
     - -90.9 (tree, flow view), -225.7 (final report and sign-off, SS)
     - -14,000 (final report)
     - -60.7 (tree, flow view), -216.0 (sign-off, FF)
     - 0 after 3 extra iterations; 94 spine nets detoured, worst +23.6 um
     - 0 after 5 passes
     - 222,565 die
     - top-route-bfba812
   * - ``top-route-a1b4cd3``
     - top
     - whole sign-off run (``signoff-top-0e07dda``, FAIL: electrical (stale capacitance row); open: slack, clocks)
     - -120.8 (tree, flow view), -235.9 (final report and sign-off, SS)
     - -12,748 (final report), -15,440 (sign-off, SS)
     - -5.2 (tree, flow view), -38.3 (sign-off, FF)
     - 0 after 4 extra iterations; 33 spine nets detoured, worst +39.2 um
     - 0 after 5 passes (drc passes)
     - 222,565 die
     - top-route-a1b4cd3
   * - ``top-route-9f50937``
     - top
     - whole sign-off run (``signoff-top-cb7cab7``, FAIL: clocks (stale pending rows); open: slack, electrical)
     - -193.9 (tree, flow view), -240.0 (final report and sign-off, SS)
     - -113,337 (final report), -21,700 (sign-off, SS)
     - -5.6 (tree, flow view), -69.4 (sign-off, SS), -51.5 (sign-off, FF)
     - 0 after 3 extra iterations; 40 spine nets detoured, worst ratio 2.65
     - 0 after 4 passes (drc passes)
     - 222,565 die
     - top-route-9f50937
   * - ``top-route-fee504d``
     - top
     - whole sign-off run (``signoff-top-f91830d``, FAIL: clocks; open: slack, electrical)
     - -38.0 (tree, one-corner SS), -143.9 (final report), -93.2 (sign-off, SS)
     - -154,602 (final report), -21,670 (sign-off, SS)
     - -20.9 (tree, flow view), -87.3 (sign-off, SS), -66.7 (sign-off, FF)
     - 0 after 1 extra iteration; 28 spine nets detoured, worst ratio 3.03
     - 0 after 7 passes (drc passes)
     - 222,565 die
     - top-route-fee504d
   * - ``top-route-9a3347e``
     - top
     - whole sign-off run (``signoff-top-a6801ce``, FAIL: clocks; open: slack, electrical)
     - -65.4 (tree, one-corner SS), -168.2 (final report), -168.2 (sign-off, SS)
     - -47,354 (final report), -14,620 (sign-off, SS)
     - -61.5 (sign-off, SS), -54.1 (sign-off, FF, 1,274 endpoints)
     - 0 after 8 extra iterations; 34 spine nets detoured, worst ratio 3.03
     - 0 after 7 passes (drc passes)
     - 222,565 die
     - top-route-9a3347e
   * - ``icx_g2`` (a6801ce, ``ICX_STRIP_LOW_ADJUSTMENT=0.75``)
     - top
     - global route from the tree of ``top-route-9a3347e``
     - -280.2 (global route estimate)
     - -6,866 (global route estimate)
     - 
     - 0 after 8 extra iterations; 244 spine nets over 10%, 19.2% of the spine on M2 and M3
     - 
     - 222,565 die
     - top-route-9a3347e
   * - ``top-route-7a16917``
     - top
     - detailed routing of ``icx_g2``, whole sign-off run (``signoff-top-7a16917``, FAIL: clocks; open: slack, electrical)
     - -202.4 (sign-off)
     - -3,807 (sign-off)
     - -44.7 (sign-off)
     - 0 after 8 extra iterations; 244 spine nets over 10%
     - 0 after 5 passes (drc passes)
     - 222,565 die
     - top-route-7a16917
   * - ``icx_h1`` (6c7ed6f)
     - top
     - global route; per-tile control gates, copies held by their tiles
     - -276.5 (global route estimate)
     - -8,412 (global route estimate)
     - 
     - 0 after 4 extra iterations; 233 spine nets over 10%
     - 
     - 222,565 die
     - top-control-copies
   * - ``icx_h2`` (74f88d7)
     - top
     - global route; the spine centre's own copy of the step
     - -279.8 (global route estimate)
     - -9,548 (global route estimate)
     - 
     - 0 after 3 extra iterations; 145 spine nets over 10%
     - 
     - 222,565 die
     - top-control-copies
   * - ``icx_h3``
     - top
     - global route; the tile-side reset term (967742c)
     - -229.5 (global route estimate)
     - -5,620 (global route estimate)
     - 
     - 0 after 5 extra iterations; 198 spine nets over 10%
     - 
     - 222,565 die
     - top-control-copies
   * - ``top-route-967742c``
     - top
     - detailed routing of ``icx_h3``; sign-off timing only (partial run ``build/signoff/icx_h3_timing``: slack and electrical open, clocks met)
     - -34.3 (sign-off)
     - -304 (sign-off)
     - -29.4 (sign-off)
     - 0 after 5 extra iterations; 198 spine nets over 10%
     - 0 after 4 passes (drc not run)
     - 222,565 die
     - top-route-967742c
   * - ``top-eco-layers``
     - top
     - routing-only ECO on ``top-route-967742c``: 743 long M2/M3 nets of failing paths and pins routed again on M4 to M7; detailed routing stopped in its third pass (DRT-1231)
     - 
     - 
     - 
     - 0 (chosen nets only)
     - 1,811 when the third pass stopped
     - 222,565 die
     - top-eco-layers
   * - ``top-eco-c3d7294``
     - top
     - ECO to detailed routing (stopped in the third pass, DRT-1231)
     - -107.4 (sign-off parasitics and estimates, before routing)
     - 
     - -32.0 (both corners loaded)
     - 
     - 3,700 after the second pass
     - 
     - top-eco-c3d7294
   * - ``tile-views-d21e2ec``
     - tile
     - views with transition-indexed setup and hold from the derated session
     - 
     - 
     - 
     - 
     - 
     - 
     - tile-views-d21e2ec
   * - ``top-eco-4c4c0ff``
     - top
     - ECO routed from guides, whole sign-off run (``signoff-top-4c4c0ff``, eco variant, FAIL: ir, slack, clocks, record; electrical open)
     - -139.4 (before routing, new nets unestimated), -2,085.7 (sign-off, SS)
     - 
     - -108.1 (sign-off, FF)
     - 
     - 0 after 16 passes (drc passes)
     - 188,543 die
     - top-eco-4c4c0ff
   * - ``top-eco-3ef14c6``
     - top
     - ECO with the second clock balance, routed from guides, whole sign-off run (``signoff-top-11a041f``, eco variant, FAIL: slack, clocks (stale pending rows), record; electrical open)
     - -74.4 (repair stop), -960.6 (sign-off, SS)
     - -158,100 (sign-off, SS)
     - -30.6 (repair stop), -145.3 (sign-off, FF)
     - 
     - 0 after 18 passes (drc passes)
     - 188,543 die, 8,773.8 cells
     - top-eco-3ef14c6
   * - ``bench-8716c33``
     - top and tile
     - RTL bench with ``reset_ucode`` and ``spill_cost`` (fails on 741fb33 at the accept edge)
     - 
     - 
     - 
     - 
     - 
     - 
     - bench-8716c33
   * - ``shift-constraints-5277b05``
     - tile and top
     - placed, shift constraints with every register clocked (SI timed on 4,046 of 4,046 and 3,965 of 3,965, against 105 and 224)
     - 
     - 
     - 
     - 
     - 
     - 
     - shift-constraints-5277b05
   * - ``signoff-tile-3d3f93b``
     - tile
     - rebuilt from an empty folder, routed, ECO, whole sign-off run (PASS)
     - +4.6
     - 0
     - +2.1
     - 0
     - 0 (drc passes)
     - 3,259.7 cells
     - signoff-tile-3d3f93b
   * - ``top-route-254a3a1``
     - top
     - rebuilt from an empty folder, routed, whole sign-off run (``signoff-top-c5145ab``, FAIL: clocks (port skew, no pending row yet); slack and electrical open)
     - -67.0 (global route, flow's view), -55.4 (sign-off, SS)
     - -4,030 (global route), -620.9 (sign-off, SS)
     - -36.0 (sign-off, FF)
     - 0
     - 0 after 5 passes (drc passes)
     - 
     - top-route-254a3a1
   * - ``top-eco-e720663``
     - top
     - ECO on ``top-route-254a3a1``: hold, sizing, port-register move, touched nets routed again; whole sign-off run (``signoff-top-e720663``, FAIL: clocks (stale port-skew row); slack and electrical open)
     - -21.2 (ECO's view after repair), -17.9 (sign-off, SS)
     - -278.2 (sign-off, SS, setup and output setup)
     - -12.9 (ECO's view), -12.0 (sign-off, FF)
     - 
     - 0 after 5 passes (drc passes)
     - 9,494.0 cells
     - top-eco-e720663
   * - ``fourstate-b5410ec``
     - top
     - four-state reset simulation with case ``bist`` (fails with the BIST root gate's reset value removed)
     - 
     - 
     - 
     - 
     - 
     - 
     - fourstate-b5410ec

RTL freeze is declared at 2145acf. Later RTL changes need a reason from a
report, a review or a failing test.
