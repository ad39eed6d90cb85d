Tile release runs, 30e8a2d
==========================

The eco tile of ``signoff-tile-842faf1`` (``build/flow/icx_tile``, eco
variant) was judged twice from the checkout at 30e8a2d. The first run wrote
its figures to ``runs/signoff.csv`` (``--record``), since the table lacked
the die aspect that ``signoff`` 1.6d reports; the second applied the
release bars (``--release``), which compare every figure with that table.

.. list-table::
   :header-rows: 1

   * - Run
     - Folder
     - Verdict
   * - ``signoff run signoff/icx_tile.toml -j 2 --record``
     - ``build/signoff/icx_tile_record``
     - SIGNOFF PASS icx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   * - ``signoff run signoff/icx_tile.toml -j 6 --release``
     - ``build/signoff/icx_tile_release``
     - SIGNOFF PASS icx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A first ``--release`` run failed only on ``record`` (``1 figures are not in
runs/signoff.csv (--record writes them): die_aspect``), and ``--record``
with ``--release`` in one run is refused by the command.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, hold at FF
     - +4.6 ps, +2.1 ps
   * - Clock skew, port skew, clock slew
     - 44.2 ps, 26.9 ps, 35.8 ps
   * - Die, aspect, utilization
     - 95.58 x 47.79 um, 2.0, 74.2%
   * - Static drop at full load
     - 0.285% (2.0 mV)
   * - Lines, branches, mutants, control mutants
     - 100%, 100%, 100%, 85%

The top's release run is ``release-top-a50d6ad``.
