Tile placement, commit 7aea36b
==============================

The tile was taken through synthesis, scan swap, floorplan, power grid and
global and detailed placement on the RTL with reserved FIFO entries and a
FIFO depth of 14. Timing was read at the slow corner in a session of its own
with the functional SDC, placement parasitics, ideal clocks and no timing
repair (``flow/common/report_timing.tcl``).

.. code-block:: text

   timing session: .../icx_tile/base/3_place.odb, slow corner, constraints/icx_tile_func.sdc
   tns max -866.69
   wns max -16.93
   worst slack min 11.60
   u_recv.u_fifo.entry[8].fifo_data[67]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  760.96  777.88  -16.93 (VIOLATED)
   spine_out_data[127] (output)          109.80  126.00  -16.20 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, FIFO 14
     - 12,751 (4,021 flops, 1,996.28 um2)
   * - Outline
     - 95.58 x 47.79 um, core inset 0.54 um
   * - Placed cells without taps
     - 14,820, 7.4% SLVT
   * - Utilization (scanned cell area over core)
     - 56%
   * - WNS / TNS at SS
     - -16.9 ps / -866.7 ps
   * - Worst hold at FF, before the clock tree
     - -0.43 ps

The worst path runs from ``spill_rsp_valid`` through a buffer tree of fanout
98 and then 14 into the write-data select of every FIFO entry. The second is
the send register's inverted output: ASAP7's scan flop has only QN, so an
inverter and the port buffer follow it, and the platform's don't-use list
keeps the resizer from upsizing scan flops. Both are within the placed target
of about -41 ps. Registering the spill response at the tile input would cure
the first, at the cost of one cycle of read latency, and was not done.

A stock placement of the earlier RTL (commit 82b3984), with the same pins and
no datapath placement script, gave -13.6 ps / -1,191 ps. The datapath script,
which holds the capture slices under the north edge, the FIFO in the middle
and the port registers near the south edge during global placement, cut TNS
to -600 ps on that RTL.

Not run: the clock tree, routing and any repair after placement.
