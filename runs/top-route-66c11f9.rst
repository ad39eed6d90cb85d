Top at latency five, placed, with its balanced tree, routed, 66c11f9
====================================================================

The top at RTL 2145acf with the flow of 66c11f9 (``build/flow/icx_f``, 12
threads), on the views of the tile of ``signoff-tile-b086ae4``. Synthesis,
floorplan and global placement are those of the spread-bank build of
``top-place-6273e52`` (flow a96a093, whose files up to global placement are
unchanged); the build was taken up again from resizing.

Placement
---------

Timing repair with ideal clocks after resizing (``flow/top/post_resize.tcl``,
dc03190) buffers the BIST busy register's select of the spill slices'
request data for delay. Before it, design repair had built a chain of
small buffers across the die for slew alone::

   repair_timing, start:  WNS -63.740 ps, 147 endpoints, g_slice[0].u_slice.spill_rsp_valid
   repair_timing, final:  WNS  +2.051 ps, 5 buffers removed, 9 cells swapped to a faster threshold

After detailed placement, at SS with ideal clocks (``3_detailed_place.rpt``)::

   wns max -2.11
   tns max -13.04
   [INFO FLW-0302] spine: outbound least slack 385.1 ps, inbound least slack 95.3 ps

Placed timing is within the specification's bound (about -41 ps) at both
levels.

Clock tree
----------

The tree builder puts the tile clock pins, the SRAMs and every clock gate on
one macro tree and the ungated registers on another, and balances them with
chains of delay buffers of its own. In the spread-bank build the registers'
arrivals then ranged from 770 to 1,165 ps at SS, the tile clock pins 70 ps
apart, and repair after the tree stopped at -103.5 ps. The new pass
``flow/top/clock_balance.tcl`` (9ea7b49) delays each early branch at the
highest node whose sinks are all early, towards the 90th percentile of the
register arrivals, with the tile pins the tile's insertion ahead. It takes
``aclk`` to the same target with LVT buffers like the tree's (66c11f9)::

   [INFO FLW-0610] clock balance: tile insertion 300.9 ps
   [INFO FLW-0611] clock balance: target 1042.1 ps, 3847 sinks, 2912 early (up to 888.3 ps), 12 late (up to 123.6 ps)
   [INFO FLW-0613] clock balance: 203 buffers, sink margins from -67.8 to 9.8 ps
   setup repair, final: WNS -38.450 ps, 18 endpoints, u_tile7/rst_n
   hold repair, final:  WNS -49.211 ps, u_tile0/clu_send_valid

Timed alone at each corner on the placement parasitics, with the sign-off
constraints (one corner a session)::

   SS setup: -61.2 ps, u_axi_port.reg_address[9] (aclk) to u_regs.reg_read_data[10] (clk)
             -44.3 ps, srf_rd_in_valid[1] to u_tile1
   FF hold:  -44.3 ps, the scan inputs of slice 0's read_pending_q and spill_rsp_valid
             -38.9 ps, clu_send_valid[0] to u_tile0, the same at tiles 6 and 7

The paths between ``aclk`` and ``clk`` carry about 125 ps of derate at SS,
since the two trees start at separate ports and share no clock path; the
``aclk`` registers came out 34 ps after the target. The cluster ports' hold
misses come from the same derate on the tiles' clock pins, under a minimum
input delay of zero.

A first tree of the same build, with the old chain of 22 RVT buffers ahead
of the ``aclk`` tree, was matched at SS but reached the ``aclk`` registers
100 ps ahead of ``clk`` at FF; its hold repair loaded the register port's
paths with buffers and left -70.0 ps of hold and -56.9 ps of setup there.

A trial of a split tree (one buffer at the centre for every load of ``clk``
but the tiles, each clock net listed for the tree builder) brought the
register trees to about 820 ps, but its gates' enables missed by up to
231 ps before repair, and it was not taken further.

Global routing
--------------

Global routing converged with no overflow after two rounds of extra
iterations, the second with the non-default rule of one slice's response
clock net dropped (1 h 53 min)::

   Total         18892577       4413051           23.36%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2641882 um

The last overflow stood in the column at x 444 um, y 93 to 105 um, beside
the centre register.

Detailed routing and sign-off
-----------------------------

Detailed routing ended with no violations (iterations 15,645, 2,622, ... 0).
Whole run, ``signoff run signoff/icx.toml -j 14 --record`` at 2f04fd6, on
the eco tile's views (``build/signoff/icx``), named ``signoff-top-2f04fd6``::

   SIGNOFF FAIL icx (not signed off): 25 passed; failed: slack, electrical; open: ir, clocks

routing, drc, lvs, levels and goals pass. Setup is -717.3 ps at SS on the
inbound spine: segments beside the centre register were detoured in routing
(103 fF on a 108 um segment, 601 slew misses up to 1.78 ns), where global
routing had needed a second round of extra iterations. Hold is -120.3 ps at
FF on the cluster ports into the tiles (5,085 endpoints). Static drop is
5.21% VDD and 4.52% VSS with the 34 bump feeds of the taller die. Each miss
is a row of ``signoff/pending``.
