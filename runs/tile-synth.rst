Tile synthesis counts and the FIFO depth
========================================

The tile's cell count at its first synthesis sets the FIFO depth within 8 to
14, to come nearest the planned 20,000 cells per tile. Counts are Yosys's
``stat`` after mapping to ASAP7, before the scan swap
(``reports/.../synth_stat.txt`` of the tile flow).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - FIFO_DEPTH
     - Cells
     - Flops
     - Area (um2)
   * - ``tile-synth-first``
     - first tile RTL
     - 12
     - 8,799
     - 3,719
     - 1,562.74
   * - ``tile-synth-first-14``
     - first tile RTL
     - 14
     - 8,735
     - 3,975
     - 1,631.80
   * - ``tile-synth-82b3984``
     - commit 82b3984
     - 12
     - 8,517
     - 3,736
     - 1,533.57
   * - ``tile-synth-7aea36b``
     - commit 7aea36b
     - 14
     - 12,751
     - 4,021
     - 1,996.28

At every depth the tile is far below 20,000 cells, so the depth is set to 14,
the top of the range. The reserved FIFO entries of commit 7aea36b give every
entry a second write source, which added about 4,000 cells. The planned size
is corrected in the specification (FIFO depth) to about 12,800 cells per
tile. The first synthesis had 27 clock gates and 11.4% SLVT cells.
