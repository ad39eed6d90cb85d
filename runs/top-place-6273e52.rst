Top at latency five, placed and with its tree, 6273e52
======================================================

The top at RTL 2145acf with the flow of 6273e52 (``build/flow/icx``, 12
threads), on the views of the tile of ``signoff-tile-b086ae4``. Two
earlier starts on the same day gave the fixes that this build carries:

- With each hold gate's enable taken from the sequencer's run flag and
  pipe-busy terms, repair after the tree began at -1,106 ps at those
  enables and then stopped with ODB-0373 on the do-not-touch net that ends
  an outbound spine chain (fixed in 5f160ec and b086ae4).
- The centre register's reset reached it at -291.7 ps at placement through
  the sequencer's reset tree; the bank has no reset now (5f160ec).
- The hold split registers behind each tile's gate missed the decision by
  336 ps after the tree, clocked 226 ps late by the gated branch, 400 um
  from the decision; they now load on the free clock (2145acf).

Placement
---------

The spine centre register and the cells between it and the spine nets are
gathered between tiles 3 and 4 in the spine strip, and the repeater step
builds 2,080 chains::

   [INFO FLW-0421] spine centre register: 4667 cells within 18.5 um of x 437.7 um
   [INFO FLW-0408] spine: 10925 repeaters in rows 54.27 to 108.0 um
   [INFO FLW-0302] spine: outbound least slack 328.8 ps, inbound least slack 177.4 ps

Placed WNS at SS is -63.7 ps (TNS -4,704.6 ps) with ideal clocks, at the
spill slices' request data registers (tile 7's slice, 62 to 64 ps), against the
about -41 ps that placement should reach.

The one-cycle spine had missed by 350.1 ps in flat timing of the routed top
(``signoff-top-275c916``).

Clock tree
----------

::

   [INFO FLW-0601] aclk tree: 25 delay buffers, mean arrival 938.5 ps against clk 930.3 ps
   setup repair, final: -100.095 ps, 1,859 endpoints, worst u_tile7/srf_rd_in_valid
   [INFO RSZ-0032] Inserted 3195 hold buffers.

The tiles' SRF north inputs miss because the registers' arrivals spread
from about 800 to 1,200 ps: the reference register for the port budgets is
a spill slice's response register behind two gates, at 1,199 ps, while
tile 3's clock pin is at 639 ps after the edge. The tree's gated branches
are not balanced to the rest.

Global routing
--------------

Global routing overflowed around the centre register, between x 400 and
500 um and y 40 and 80 um, where the bank's own nets meet the trunks and the
vertical SRF wires to tiles 3 and 4 (``congestion-N.rpt``)::

   after 5 extra iterations:  16,456 overflow in 6,950 cells
   after 10 extra iterations:  8,984 overflow in 3,799 cells

Spread bank, a96a093
--------------------

The same top with the bank spread over 15% of the strip instead of 40%
(``build/flow/icx_d``, 8 threads)::

   [INFO FLW-0421] spine centre register: 4667 cells within 49.3 um of x 437.7 um
   [INFO FLW-0302] spine: outbound least slack 305.8 ps, inbound least slack 97.2 ps
   setup repair after the tree, final: -103.516 ps, 1,988 endpoints, worst u_tile7/srf_rd_in_valid
   global routing after  5 extra iterations: 991 overflow in 667 cells
   global routing after 10 extra iterations: 467 overflow in 218 cells
   global routing after 15 extra iterations: 180 overflow in 113 cells
   global routing after 20 extra iterations:  54 overflow in 41 cells
   global routing after 25 extra iterations:  14 overflow in 13 cells
   [INFO GRT-0096] Final congestion report: ... Total ... 24.52% ... 0 / 0 / 0
   [INFO GRT-0303] Global routing runtime = 00:53:15

Global routing converged with no overflow after 28 extra iterations. The
stage's own report then read -1,403.8 ps worst slack and -478,152 ps TNS
(``5_global_route.rpt``); those paths were not examined. Detailed routing
had started when the session's runs ended, so this top has no routed
database yet.

Overflow fell sixteenfold, to the band's lower edge above the bank
(x 400 to 450 um, y 80 to 120 um) and the channel by tile 1; inbound slack
fell by 80 ps, since the bank's drivers now stand up to 49 um from the
centre. A copy of this build with ``-balance_levels`` added to the tree's
arguments gave the same tree, to the picosecond, and was stopped.
