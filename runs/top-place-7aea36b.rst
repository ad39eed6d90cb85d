Top placement, first pass
=========================

The top was synthesized with the tile as a black box and placed with the
tile's abstract (from the tile's placed database, ideal clocks) and all nine
SRAMs on an outline of 875.07 x 180.90 um. Timing was read at the slow corner
after detailed placement, with estimated wires and no repair.

.. code-block:: text

   Spine, tile 0 to tile 7, slow corner, placed with estimated wires
   bits measured        130
   worst wire delay     790.2 ps (u_tile0/spine_out_cond to u_tile7/spine_in_cond[0], 5 repeaters)
   median wire delay    765.4 ps
   budget               560.0 ps, margin -230.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top's own cells, synthesized
     - 7,415 (2,646 flops, 25 clock gates)
   * - Placed cells without taps
     - 23,077 (6,964 logic, 5,602 repeaters, 10,483 port buffers)
   * - WNS / TNS at SS
     - -840.1 ps / -13,400 ps, 127 endpoints
   * - Spine wire delay, worst
     - 790.2 ps against a share of 560 ps

The violators fell into three groups. The sequencer's maximum over the eight
9-bit hold requests was about 45 gates deep in one cycle (98 endpoints). The
microcode SRAM's address missed by up to 98 ps. ``scan_en`` reached the clock
gates' test enables in the functional flow constraints (17 endpoints).

The sequencer now compares each request with the count of recent not-ready
cycles alone, because the largest request exceeds the count exactly when one
request does. That removes the maximum (commit 0baa30c).

The spine was buffered by the placer's repair with BUFx3 chains at about
118 ps of slew. A trial with a 560 ps maximum delay on the spine and
``repair_timing`` reached 645 ps, and a 90 um wire limit on top of that gave
649 ps with 14,211 more buffers. Re-estimating with M6 wire RC gave 642 ps.
None of these trials is in the flow. The decision on the reserved centre
register waits for a planned repeater step on the spine.
