Routing-only ECO to the upper layers on top-route-967742c
========================================================

``make top-eco-layers`` (``flow/top/eco_layers.tcl`` through
``scripts/top_eco.sh`` with ``ICX_ECO_KIND=layers``, commits 44f737d to
cce6a54) on the routed top of ``top-route-967742c``, variant ``layers``
(``build/flow/icx/results/asap7/icx/layers``), on cores 8 to 14 (7
threads). It adds, moves and resizes no cell: it chooses nets and routes
them again. Logs: ``build/flow/icx/logs/asap7/icx/layers/``.

Cause
-----

In ``signoff-top-7a16917`` each channel hop of the reset distribution
(``reset_entry_channel1_y``: BUFx12f to BUFx12f, one tile pitch) ran down
the channel on M3, about 92 um along y 5.5 um on M2 under the tiles' south
edge, and up again; the tiles block M1 to M6, and the router chose the
lowest free layer. M2 has 46 ohm/um against 12 on M6: 96 to 143 ps a
stage at SS where the plan counts about 50. The SRF write outputs and the
slow inbound spine pins sit on nets of the same kind (design review 54).

What it does
------------

1. Reads the routed ``base`` top and parasitics: the sign-off extraction
   when given, else the flow's ``6_final.spef`` (here), else its own.
2. Chooses every signal net with more than 20 um of routed wire on M2
   and M3 that is a reset repeater net of ``reset_tree.tcl``, lies on a
   setup path within 20 ps at SS (5,000 paths at most), or drives a pin
   over the slew limit at SS; a setup or slew net is left alone when a
   load's hold slack is under 15 ps.
3. Takes the chosen nets' wires away and routes them globally with the
   clock layer range, M4 to M7 (``upper_layers.tcl``; OpenROAD has no
   per-net layer range, so they carry the clock type during that route
   only). An incremental global route held no routes in a new session
   and rerouted nothing; a whole global route skips every net that has
   wires, so only the chosen nets are routed.
4. Routes in detail from those guides, with the other nets' wires kept,
   checks that every net is routed and the antenna rules.

::

   [INFO FLW-0942] eco layers: 16 reset distribution nets
   [INFO FLW-0943] eco layers: 561 setup paths under 20 ps, 736 nets in all
   [INFO FLW-0945] eco layers: 11 slew pins, 743 nets in all, 0 left on their layers for hold
   [INFO FLW-0947] eco layers: 743 nets, 47141.4 um on M2 and M3 routed before; guides 1566.9 um on M2 and M3, 52903.1 um on M4 to M7

The chosen nets: 16 reset repeater nets (the channel hops had about
153 um on M2 and M3 each), 500 buffer nets and 119 ports of the SRF write
outputs, 89 SRF read inputs, 12 spine segments and 7 others.

On the 7a16917 top with its sign-off parasitics the same choice took
1,375 nets (88.1 mm on M2 and M3); its global route left 3.0 mm on M2 and
M3 and put 97.1 mm on M4 to M7, 85% of it on M5 (``ICX_ECO_STOP=route``,
variant ``layers_test``, not routed in detail).

Detailed routing
----------------

The first run was stopped by the kernel for memory (39.6 GB) in its first
pass while the base top's final report ran beside it; the ECO was resumed
from its checkpoint ``5_eco_grt.odb`` (``ICX_ECO_RESUME``) alone.

Resumed on 7 threads: the first pass took 1 h 2 min (6,087 violations,
peak 39.8 GB), the second 4 min (1,857); the third stopped after 5
minutes, at 1,811 violations, with DRT-1231 (no access point for the SI
pin of ``g_slice[0].u_slice.u_collar.group_mismatch_q[4]``). The round's
recovery, which takes the wires off that cell's nets and runs the round
again, found no pin name, since the caught error holds only the message
id; it now reads the pin from the run's log (``flow/top/eco_route.tcl``,
checked on this log). The variant has no final database and no sign-off
figure; ``5_eco_grt.odb`` stays in its results for a resume
(``ICX_ECO_KIND=layers ICX_ECO_RESUME=5_eco_grt.odb``).

Open
----

- Detailed routing of the variant to 0 violations, its final report and
  GDS, and a whole sign-off run of it (``make signoff-top
  TOP_VARIANT=layers``).
- The ECO's first pass costs as much as a whole top's (1 h on 7 threads,
  39.8 GB), so it cannot run beside another large job on this machine.
- The flow's own fix (the clock layer range for the reset repeater nets
  during global routing, from 44f737d) has not been in a build.
