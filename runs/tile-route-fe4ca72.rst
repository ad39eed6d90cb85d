Tile to GDS at fe4ca72
======================

The tile was taken from synthesis to GDS with the scan chains stitched, the
exchange root gate at the clock pin and the tree built, on 6 threads
(``make tile``, 18 minutes). Figures are the flow's own, from the
two-corner session (``reports/.../6_finish.rpt``). The sign-off run on this
GDS is recorded in ``signoff-tile-1``.

.. image:: img/icx_tile_final.png

Two attempts before it did not route.

Global route overflow
---------------------

With the FIFO and the spine capture held in bit-slice bands before global
placement, each bit's 14 FIFO registers or 9 capture registers stood in a
column 0.74 um wide. Global routing of that placement ended with::

   Layer   Resource  Demand  Usage (%)  Total Overflow
   M3        102934   96438     93.69%           16065
   M5         75957   65442     86.16%           13844
   Total     374512  298225     79.63%           31846

The overflow map put every vertical overflow in two horizontal bands, over
the capture rows and the FIFO rows. Each FIFO entry and capture slice also
has its own gated tree, which crossed every column with double-spaced
wires.

Fix: the datapath is left to the timing-driven placer at a density of 0.55,
and the gated trees get no double-spacing rule. The same netlist then
routed globally with no overflow::

   Layer   Resource  Demand  Usage (%)  Total Overflow
   M3        154940   96576     62.33%               0
   M5        114350   33018     28.87%               0
   Total     563536  225896     40.09%               0

Hold buffers under the north edge
---------------------------------

With a zero minimum delay on ``spine_in``, the capture registers needed
both 715 ps of input delay and a hold margin that the clock variation of a
300 ps tree did not leave room for. The flow inserted 5,231 hold buffers
without closing either check, and global routing overflowed again. Every
``spine_in`` bit is launched by a ``spine_out`` that now holds 60 ps after
the mean arrival (specification, Port budgets), and hold repair inserted
none there.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Design area, utilization
     - 3,157 um2, 72% of the core
   * - Setup, SS
     - WNS -47.45 ps, TNS -42,899 ps, at the spine capture registers
   * - Hold violations, flow's two-corner view
     - 439, all at scan inputs
   * - Global route overflow
     - 0
   * - Detailed route violations
     - 0
   * - Slew, capacitance, fanout violations
     - 0
   * - Insertion delay (tile view, min clock tree path)
     - 269.7 ps SS, 202.5 ps TT, 164.5 ps FF

Open: the capture registers miss setup by up to 47 ps because their clock
arrives earlier than the mean and their window is only about 75 ps. The
439 hold misses at scan inputs are seen in the flow's two-corner session;
sign-off times one corner a session.
