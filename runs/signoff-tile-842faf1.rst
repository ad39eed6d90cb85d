Tile sign-off after the routed-tile ECO, 842faf1
================================================

The routed tile of ``signoff-tile-b086ae4`` (``build/flow/icx_tile``, base
variant) was changed by ``make tile-eco`` (``flow/tile/eco.tcl``, run by
``scripts/tile_eco.sh``) into the eco variant, on 4 threads. The ECO reads
the sign-off parasitics of the base tile (``build/signoff/icx_tile``)::

   [INFO FLW-0702] eco: before, gate enable setup -11.4 ps
   [INFO FLW-0704] eco: u_srf_rd.u_gate.u_cell is ICGx1_ASAP7_75t_SL, enable setup 15.0 ps
   [INFO FLW-0705] eco: 101 hold buffers at scan inputs under 4 ps at FF

The flow's two-corner view reads the gate enable at -11.4 ps where sign-off
read -5.0 ps. The SLVT gate clocks the read lane a few picoseconds earlier,
which the buffers at the scan inputs that the lane feeds take back. Detailed
routing of the touched nets ended with no violations. The final report,
GDS and the tile views (``build/flow/icx_tile/abstract``) were written from
the eco variant.

Whole run, ``signoff run signoff/icx_tile.toml -j 10 --record``
(``build/signoff/icx_tile_eco``)::

   SIGNOFF PASS icx_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS
     - +4.6 ps, at the enable of ``u_recv.u_fifo.entry[3].u_gate``
   * - Hold at FF
     - +2.1 ps, into ``u_recv.clu_recv_data[75]``
   * - Static drop
     - 0.285% (2.0 mV)
   * - Power at TT, full-load window
     - 14.32 mW (clock 4.03 mW, leakage 0.04 mW)
   * - Cell area
     - 3,255.6 um2
   * - Clock latency and skew at SS
     - 336 ps, 44 ps; port skew 26.9 ps

A first run at the same layout failed only because the three pending rows
of the tile's slack were still in ``signoff/pending`` with nothing under
them; 842faf1 removes them.
