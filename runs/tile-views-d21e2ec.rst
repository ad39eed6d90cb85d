Tile views indexed by input transition
======================================

``scripts/tile_abstract.sh`` (commit d21e2ec) wrote the three views of the
routed tile after its ECO (``eco/6_final.odb`` with its ``6_final.spef``)
into ``build/flow/icx_tile/abstract``, where the top reads them. The older
scalar views are kept in ``build/flow/icx_tile/abstract_scalar_842faf1``.

Cause
-----

``write_timing_model`` gave each input one scalar setup and hold value and
no transition limit. The value was nominal, with none of the session's 5%
derates, and it was taken behind the SDC's ``BUFx4_ASAP7_75t_R``, whose own
delay and edge (up to 101 ps on ``spill_rsp_data[110]``) were folded in.
For ``spine_in_data[5]`` at SS the scalar was nominal data 44.84 ps less
nominal capture latency 288.31 ps plus setup 23.53 ps, -219.95 ps. Derated
it is -203.3 ps. A top therefore read the tile port paths 17.7 ps
optimistic to 24.4 ps pessimistic at SS, and never saw a slow edge.

Fix
---

In the same one-corner session, after ``write_timing_model``, the driving
cell is cleared on the data inputs and their transition is swept over 14,
40, 80, 160 and 320 ps. Each constraint becomes a table over
``constrained_pin_transition`` whose entries are the port's own derated
slack moved to the clock pin (setup: capture time less input delay less
slack; hold: input delay less capture time less slack). Every signal input
gets ``max_transition : 320``, the last index value. The clock pin's
clock-tree-path arcs are kept as written.

Setup at SS grows with the edge by about 0.37 ps per ps up to 40 ps on every
interface (9.9 ps at 40 ps, 22.3 at 80, 39 at 160, 60.8 at 320), and hold
eases by up to 55.6 ps at 320 ps. At 14 ps the new tables differ from the
old scalars by the derates and the driver:

::

   abstract: spine_in_data    setup    +7.3 (spine_in_data[696]) to   +15.5 (spine_in_data[5])
   abstract: spine_in_data    hold    +16.8 (spine_in_data[350]) to   +23.9 (spine_in_data[783])
   abstract: spill_rsp_data   setup   -17.7 (spill_rsp_data[110]) to   +22.0 (spill_rsp_data[3])
   abstract: spill_rsp_data   hold    +23.4 (spill_rsp_data[3]) to   +60.6 (spill_rsp_data[110])
   abstract: rst_n            setup   +23.4 (rst_n) to   +24.4 (rst_n)

Checks
------

A small top that instantiates the tile read all 1,829 constrained pins,
both edges, at 14, 100 and 300 ps, with a propagated clock and the SDC's
derates, against the tile session's own slack at the same edge:

.. list-table::
   :header-rows: 1

   * - Check
     - Old views, view less tile (ps)
     - New views, view less tile (ps)
   * - SS setup
     - -17.66 to +24.39
     - -0.09 to +0.57
   * - FF hold
     - +8.37 to +25.81
     - -0.36 to +0.02
   * - SS hold
     - +16.75 to +60.63
     - -0.51 to +0.10
   * - FF setup
     - +0.30 to +16.60
     - -0.05 to +0.38

The remaining error is the interpolation between 80 and 160 ps. A pin
driven at 400 ps reads a transition violation against the 320 ps limit.
The edit fails with a plain FAIL line on a view without setup constraints,
on a time unit other than 1ps, on a truncated view, on a second clock that
moves a path's start, and on a multicycle path that moves the capture
time. Each corner takes 39 to 49 s on 2 threads.

Not checked: the TT view through a top, the clock pin's own slew (the
tile session drives ``clk`` with a 0 ps edge), and ``make handoff`` end to
end with the new code. The clock-tree-path arcs are nominal. A top with a
propagated clock does not use them, so they matter only to an ideal-clock
top such as the placed top in CI.

The top's sign-off ``signoff-top-4c4c0ff`` read these views and passes
``corners``.
