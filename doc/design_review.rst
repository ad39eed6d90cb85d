Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Every fault below was shown with a failing
case, and the plan and this specification carry each fix. Entries 1 to 8 are
serious, 9 to 15 minor. Entries 16 to 18 come from a second review of the plan.
Entries 19 and 20 are faults of the top's first routed build, and 21 to 29
come from a review of the top's new clock distribution, spine strip and
grid in ``doc/spec.rst`` against the requirements, with concrete cases
worked through each. Entries 30 to 32 are faults of the routed top of
c3d7294, found while its sign-off misses were traced to their causes.
Entries 45 and 46 are faults of the routed top of 9f50937 and of the first
build of the reset distribution, and 47 to 51 come from a review of the
changed reset distribution and clock trunk in ``doc/spec.rst`` against the
requirements, with the reset and trunk timing worked through at SS and FF.
Entries 55 to 57 are faults of the design as built against the rules of
``doc/interface.rst`` and ``doc/spec.rst`` and the requirements' modes.
The last column names the test or run that covers the entry, and says when
that run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Root clock gates enabled by the sequencer alone close when a hold stops
       it, so a stalled cluster's FIFO and port register never drain and the
       hold never clears; words at the end of a program strand, and resets
       behind the gate see no edge.
     - serious
     - The root enable register loads the decoded step, the tile's own work
       or the local reset. Valid bits, pointers and counts are ungated. The
       top's slice and BIST gates open on a pending request, read, BIST or
       reset.
     - bench runs ``spill`` (spill, program end with words queued, drain in
       order) and ``stalls``; the receive pipeline model; the four-state reset
       simulation, whose case ``bist`` holds the BIST's root gate closed at
       power-up and checks that reset still leaves it idle
   * - 2
     - An SRF valid flop gated by its own valid is never clocked again after
       one beat, so the cluster takes the same beat every cycle, and it is X
       after reset.
     - serious
     - Ungated, reset valid flops; only the 256 data bits are gated, from a
       gate ahead of the exchange root gate.
     - bench run ``srf`` (single beats and gaps with the exchange stopped);
       the four-state reset simulation
   * - 3
     - After a stall that the FIFO absorbs, one word arrives and one leaves
       every cycle, so the backlog persists and every later word takes more
       than four cycles.
     - serious
     - The tile asks for hold cycles until the backlog is delivered. A word
       that finds its receive path empty takes exactly four cycles.
     - latency assertion on every word in bench runs ``stalls`` and
       ``spill``; the receive pipeline model at latency four and five
   * - 4
     - The platform's SRAM models OR each write into the old word, so March C-
       reads 1 after w0, a reused spill address corrupts words, and a
       microcode reload mixes programs.
     - serious
     - The project's own model of each macro, named as its model for every
       simulation. The sequencer keeps the microcode SRAM enabled or reads
       the held step again.
     - bench runs ``bist`` and ``spill`` (every store address reused) and
       ``regs`` (microcode reload); BIST on both netlists (not run yet)
   * - 5
     - The core reset clears the tile datapath three edges after it is
       sampled while ``clu_send_ready`` is still high, so a word is accepted
       into logic in reset.
     - serious
     - Every handshake register takes its reset one stage before the logic
       behind it and is released no earlier. The sequencer leaves reset no
       earlier than the tiles.
     - bench runs ``reset_core``, ``reset_axi`` and ``reset_both``
   * - 6
     - A top tree balanced at the tile clock pins leaves the tile registers
       150 to 200 ps late at SS, so about 5,200 tile inputs miss hold at FF.
     - serious
     - The top's tree leads each tile clock pin by the tile's insertion at
       each corner. Every tile input has a stated minimum input delay.
     - flat timing of both routed levels at SS and FF (not run yet)
   * - 7
     - Tiles on the die's south edge leave no room for the 6,200 port
       buffers that sign-off requires.
     - serious
     - A strip of rows about 5 um tall under the tile row, with the ports on
       its lower edge.
     - the top's floorplan check in CI; ``signoff`` electrical at the top
       (not run yet)
   * - 8
     - "A permutation every cycle" and "spill SRAMs at half rate" cannot both
       hold with single-port stores.
     - serious
     - Full load is a permutation every cycle with the SRF streaming while
       four clusters are stalled, so four stores are written every cycle,
       over a window that ends before they fill.
     - bench run ``workload`` (words per cycle and spill-write duty)
   * - 9
     - The spine budget split left 460 ps for up to 1,020 um of repeated wire,
       a send register at the south edge missed its launch budget, and slice
       gates enabled by spine valid bits put a gate setup on the spine.
     - minor
     - ``spine_out`` 680 ps and ``spine_in`` 715 ps, the send register under
       the north edge, slice gates enabled from microcode, trunks within
       85 um of the tile edge. The routed top missed the one-cycle spine by
       350.1 ps at SS (``signoff-top-275c916``), so the reserved centre
       register is taken: latency five, budgets of 600 ps and 640 ps.
     - the spine path at each placed top (``3_spine.rpt``); flat timing of
       both spine cycles (``make flat-timing``)
   * - 10
     - The driving cell and port buffer were left out of the top's share of
       the cluster and south SRF budgets.
     - minor
     - Tile budgets of 400 ps for ``clu_*`` and 440 ps for the south SRF.
     - flat timing of those inputs (not run yet)
   * - 11
     - The measured grid scales to 2.7% drop at the top alone.
     - minor
     - 2.0% for the top and 0.4% for the tile at full load, M8 and M9 sized
       for the bump current.
     - ``signoff`` ir at both levels and the IR maps (not run yet)
   * - 12
     - A small ``aclk`` tree arrives 200 ps or more before the ``clk``
       registers it exchanges data with, so those paths miss hold at FF.
     - minor
     - Build ``aclk`` to the same insertion.
     - flat timing hold at FF between the two clocks (not run yet)
   * - 13
     - BIST started with words in a store overwrites them, and the tile later
       delivers march patterns.
     - minor
     - BIST starts only with the sequencer stopped and every tile empty, and
       marks the microcode not loaded.
     - bench run ``bist`` (refusal while words are stored)
   * - 14
     - A cluster that keeps ``clu_recv_ready`` low until its send is accepted
       never drains under a hold.
     - minor
     - The interface document forbids it.
     - receive pipeline model (deadlock with that rule); bench run ``stalls``
   * - 15
     - Counts written for latency four break when the reserved spine cycle is
       taken.
     - minor
     - Every count and threshold is derived from the latency ``L``.
     - receive pipeline model at latency four and five; the bench at latency
       five once the centre register was taken
   * - 16
     - ``rst_n`` alone, after an AXI read has been accepted, clears the
       ``clk`` side that would answer it, so ``RVALID`` never comes and the
       master, which was not reset, waits forever.
     - serious
     - The AXI response state is reset by ``aresetn`` only. While the core is
       in reset new accesses are held off, and an accepted one gets exactly
       one response, SLVERR if its result was lost.
     - bench runs ``reset_core`` and ``reset_both`` (an access in flight at
       each cycle of the reset)
   * - 17
     - With a hold that stays up while any backlog remains, a one-cycle stall
       stops the whole exchange for about nine cycles, because the hold is
       raised and released through the control pipeline; throughput falls
       to about 58% with one stall per cluster per 100 steps.
     - serious
     - The hold is a counted request for as many hold cycles as the backlog
       needs, less those already on their way. The sequencer serves the
       largest request.
     - bench run ``stalls`` (cycles lost after a one-cycle stall); receive
       pipeline model
   * - 18
     - The sequencer, microcode loads and BIST share one single-port SRAM
       with no rule: a load during a program either corrupts a step, hangs
       the bus or is dropped with OKAY.
     - serious
     - Loads only while the sequencer is stopped and BIST is idle, else
       SLVERR and nothing written. START is refused during BIST.
     - bench runs ``regs`` and ``bist``
   * - 19
     - The top's tree builder clocked the registers 1,042 ps after the
       ``clk`` port at SS, because every early branch was delayed to the
       90th percentile of its latest gated branch. With 5% derate on each
       unshared part, the cluster and SRF inputs missed hold by 120.3 ps at
       FF on 5,085 endpoints, the ``aclk`` to ``clk`` paths missed setup by
       about 60 ps, port skew was 98.5 ps and clock slew 207 ps at TT.
     - serious
     - A scripted trunk from the port to a tap at each tile pin, with local
       trees below it, balanced to the tile's insertion after the latest
       tile pin (target 820.3 ps at SS).
     - runs ``signoff-top-2f04fd6`` (the fault) and ``top-route-c3d7294``
       (the new tree; its sign-off is in the runs table)
   * - 20
     - The spine strip, sized at 80% of the raw M4 and M6 tracks, left
       fewer tracks than trunks beside the centre register once the M6
       power stripes and the cells' own wiring were counted. Global routing
       detoured 3,026 of the 13,032 spine nets by more than 10%, up to 5.5
       times, and the inbound spine missed setup by 717.3 ps.
     - serious
     - The strip is sized for 65% of the signal tracks (71.01 um), each
       inbound trunk is paired with the outbound trunk of the same bit, and
       ``flow/top/report_spine_route.tcl`` stops the flow ahead of detailed
       routing on a detoured spine net.
     - runs ``signoff-top-2f04fd6`` and ``top-route-c3d7294`` (886 nets
       still detoured there, around the centre column; see entry 25)
   * - 21
     - The balance pass works at SS only. If the delay chains scaled from SS
       to FF unlike the tile's tree, the top's registers would part from the
       tiles' by up to 67 ps at FF.
     - serious
     - Measured, not assumed: both corners timed alone after the tree. The
       top's registers lead the tiles' by 37 ps at SS and 41 ps at FF, so
       the corners agree within 5 ps; the common 40 ps comes from the
       flow's estimate and is left to the routed trim.
     - run ``top-route-c3d7294`` (placement estimate, one corner a session)
   * - 22
     - Hold on the cluster and SRF inputs, with a zero minimum delay, needs
       about 45 ps at FF beyond the tile's own input path, which the top's
       70 ps share of the setup budget cannot give at SS.
     - serious
     - The hold delay is added at the top's ports by the repair after the
       tree. A negative minimum input delay at the tile would move part of
       it into the tile, and is not taken while the tile is signed off.
     - run ``top-route-c3d7294``; sign-off of the routed top (open)
   * - 23
     - The spine hold promise and the zero minimum delays are stated at SS,
       while hold is judged at FF.
     - minor
     - Hold figures are read at FF in every run record.
     - sign-off runs (hold at FF)
   * - 24
     - ``aclk`` enters at its own port, so its paths to ``clk`` share no
       clock path inside the unit and carry 5% of both trees, about 79 ps
       of setup derate at SS and 47 ps of hold derate at FF, plus any skew
       between the two pins outside.
     - serious
     - Kept as timed synchronous paths with the ``aclk`` tree balanced to
       the ``clk`` registers; the integration notes state that the two
       pins must arrive within the SDC's uncertainty. Running the register
       port on ``clk`` with an enable would remove the crossing and is an
       RTL change after the freeze.
     - sign-off of the routed top (crossings and slack)
   * - 25
     - The strip's 65% target counts every M4 track, but the rows' rail
       vias and the centre register's cells take part of them; with the
       bits 8 um apart within 16 um of the centre the centre column
       overflowed in global routing.
     - serious
     - The bits stand 24 um apart, and the routed-length check judges the
       strip at global routing.
     - runs ``top-route-c3d7294`` (886 detoured nets at 8 um) and the build
       with 24 um in the runs table
   * - 26
     - Bits per row at the centre: about 4 bits a row need 256 of 263 rows,
       fewer under the M6 power stripes.
     - minor
     - Every bit is placed on its trunk rows by script (1,040 of 1,040
       paired), and detailed placement legalizes the rest.
     - run ``top-route-c3d7294`` (FLW-0411)
   * - 27
     - Straps of both nets cannot all be centred on their own pads, so one
       net would get four feed points a bump and the other nine.
     - serious
     - Each VDD and VSS pair is centred on its bump row or column, so each
       net's nearest strap is 1.5 um off the pad centre and both nets have
       three straps under every 16 um pad: 306 feed points on each rail.
     - ``make bump-sources`` on the floorplan of ``top-route-c3d7294``
   * - 28
     - The new grid's drop is an estimate until a run measures it.
     - minor
     - Measured by the sign-off run of the routed top.
     - sign-off of the routed top (ir)
   * - 29
     - A tile register fed from a port beside the clock pin would sit
       outside the port-register window.
     - minor
     - The tile passes its own clocks check, which judges that window.
     - ``signoff-tile-842faf1``
   * - 30
     - Registers join a local clock tree by module, not by place. Two slice
       registers and one hold-gate register placed at the centre were
       clocked from slice 0's tap at the west end, over a 430 um wire with a
       1,158 ps transition at its far buffer.
     - serious
     - The routed-top ECO moves every clock pin that hangs on a hop longer
       than 150 um to the nearest short leaf behind the same gates, and
       removes the buffers left without loads.
     - ``make top-eco`` (FLW-0910) on the c3d7294 top; no sign-off run yet
   * - 31
     - The control and reset nets from the centre to the end tiles were
       buffered on the placement estimate only, since the flow repairs
       nothing after global routing. Routed, they keep hops of 150 um and
       more, with transitions of up to 1,071 ps at the tile pins and
       -334.8 ps of setup on the sequencer's reset.
     - serious
     - The routed-top ECO repairs slew, capacitance and every wire longer
       than 100 um on the sign-off parasitics, then setup by resizing and
       buffering.
     - ``make top-eco`` on the c3d7294 top; no sign-off run yet
   * - 32
     - The tile's timing views give each input one scalar setup value,
       measured behind the tile SDC's BUFx4 (a 14 ps transition), and no
       transition limit. The top's sign-off therefore neither sees the slow
       edges at the tile pins nor charges their delay inside the tile: the
       control ports read 27 to 172 ps better than in flat timing at SS.
     - serious
     - Each view now gives every input setup and hold tables over its
       transition (14, 40, 80, 160 and 320 ps), taken from the tile
       session's own derated slack with no driving cell, and a 320 ps limit
       (``flow/tile/abstract.tcl``). ``write_timing_model`` had also left
       out the derates and folded in the SDC's driver, so the old scalars
       were 17.7 ps optimistic to 24.4 ps pessimistic at SS. Read through a
       small top, the new views give the tile's own slack within 0.57 ps at
       14, 100 and 300 ps on all 1,829 constrained pins.
     - views of commit d21e2ec; the top's ECO and its sign-off read them
   * - 33
     - The balance pass aims every top register at the latest tile clock pin
       plus the tile's insertion from the old scalar views. With the new
       views the tiles' registers sit at 753.1 ps at SS, and the centre
       register (815.1 ps), the control tree (813.3 ps) and both ``aclk``
       trees (844.0 and 840.1 ps) are 60 to 90 ps late. A late centre
       register costs that much on every inbound spine path, and a late
       control tree on every control port.
     - serious
     - The routed-top ECO measures each local tree and each tree below the
       ``aclk`` port against the tiles' registers and removes balance
       buffers from the chain at its root (about 27 ps each at SS): 2 from
       the centre and control trees, 3 from each ``aclk`` chain, 1 from
       slice 3. At the repair stop the worst setup moves from -125.8 ps to
       -74.4 ps.
     - ``make top-eco`` of commit 3ef14c6 (FLW-0925)
   * - 34
     - The ECO recorded cells and nets by database id, which the database
       gives to the next new object after a removal. A trim buffer took a
       removed balance buffer's id and cell, was taken for an old cell and
       held in place on top of a clock buffer (DPL-0005, DPL-0006).
     - serious
     - Cells and nets are recorded by name.
     - ``make top-eco`` of commit 3ef14c6 (check_placement passes)
   * - 35
     - The routed-top ECO routes every signal net again from its guides. At
       the centre of the spine strip the detailed router detours the nets
       that cross the strip (the centre register's inputs, the ECO's
       long-wire buffers, tile 4's spill requests): about 100 fF on nets of
       50 to 100 um, slews up to 2.6 ns and -960.6 ps of setup.
     - serious
     - Open. The strip's centre needs tracks for the crossing nets before
       the ECO is routed again; the spine's own segments already come out
       longer than placed there (``runs/top-route-ef7729d.rst``).
     - ``signoff-top-11a041f`` (``runs/top-eco-3ef14c6.rst``)
   * - 36
     - The RTL gives each tile its own copy of the control pipeline
       (``stage_*_q[k]``, ``ctl_*[k]``), each slice its own reset and BIST
       tail, and the centre register a step valid and mode per tile, so
       that each copy sits beside the unit that it feeds. Synthesis folds
       each set into one register (wreduce on the replicated bits of one
       word, opt_merge on equal one-bit registers): one ``ctl_en`` register
       fed all eight tiles across the row.
     - serious
     - ``flow/top/synth_keep.tcl`` splits the named registers into one-bit
       cells and keeps them (107 registers since 9bca7ad); it stops
       synthesis if a named register is missing.
     - ``runs/top-route-a1b4cd3.rst``
   * - 37
     - The clock tree script groups the top's registers by module. A
       register that the placer pulled away from its module (a slice's
       BIST tail beside the centre, a sequencer stage between slices)
       hangs on a long leaf wire behind balance chains, with a clock path
       that its neighbours do not share: 179 ps of clock slew at TT and
       -216 ps of hold at FF in ``top-route-bfba812``.
     - serious
     - A register further than half a tile pitch from its group's median
       joins the group with the nearest median (``flow/top/clock_tree.tcl``,
       FLW-0708).
     - ``runs/top-route-a1b4cd3.rst``
   * - 38
     - The reset entry register stands beside the ``rst_n`` port at the
       north centre and drives every tile's ``rst_n`` pin within the tile's
       half-period budget, about 570 um to an end tile: -138.3 ps after the
       tree.
     - serious
     - The register and its output inverter stand on the tiles' north
       edge between tiles 3 and 4 (``flow/top/post_global_place.tcl``,
       FLW-0423); its input from the port has most of a cycle.
     - ``runs/top-route-a1b4cd3.rst`` (judged after the tree)
   * - 39
     - The sequencer's split hold registers (``hold_high_q``,
       ``hold_low_q``) feed the step decision, the fetch and the microcode
       SRAM's address in the same cycle, but the placer put them with the
       collection registers in the tile row, about 170 um below the
       decision, and in one placement in the channels of tiles 3 and 5: the
       path from ``hold_high_q`` to ``step_q`` took 848 ps of data in the
       813.8 ps cycle (-178.7 ps after the tree, ``icx_b4``). The 80 ps by
       which a one-corner session clocked the capture registers ahead of
       the balance target is the 5% derate of the two unshared clock
       branches (late 770.0 ps at launch, early 662.8 ps at capture, 11.4 ps
       of common path), not an error of the balance pass, which reads late
       arrivals.
     - serious
     - The split registers are held beside the microcode SRAM's pins for
       global placement and released for legalization
       (``flow/top/pre_global_place.tcl``, FLW-0432, FLW-0433); the long
       wire falls on the collection-to-split path, which has the cycle.
     - ``runs/top-route-9f50937.rst``
   * - 40
     - The sequencer's per-tile hold gate and reset register stand in the
       tile row beside each tile's clock pin, but were clocked from the
       spill slice's local tree about 170 um above: 160.5 ps of clock slew
       at TT on 12 pins in ``signoff-top-0e07dda``.
     - serious
     - Each tile's hold gate and reset register take a local tree of their
       own from the drop at the tile's clock pin (``flow/top/clock_tree.tcl``,
       groups ``hold0`` to ``hold7``).
     - ``runs/top-route-9f50937.rst``
   * - 41
     - The sequencer writes its control outputs once a tile so that each
       copy can stand by its tile, but the placer put the copies behind the
       control gate with the gate at the sequencer, about 590 um from the
       west end tile's control pins: -173.9 ps on ``ctl_step_mode`` and
       -138.4 ps on ``ctl_step_src`` in ``top-route-a1b4cd3``.
     - serious
     - Open. Held in the channel west of each tile during global placement,
       the copies behind the control gate spread its gated net over the row:
       the tree builder's tree was eight levels deep and clocked them up to
       217 ps after the target (``icx_c3``); a scripted run from the gate
       along the tiles' edge (``icx_c4``) clocked them on target but put the
       gate's enable, which reads the eight ``ctl_step_valid`` copies,
       252.7 ps after the gate's early clock. Both were taken back. In
       ``signoff-top-a6801ce`` this was the worst setup path, -168.2 ps on
       ``ctl_step_src[21]`` to tile 7, which is the report behind the RTL
       change after the freeze: each tile's output copy now has a gate of
       its own (``g_control[k].u_output_gate``), enabled from that tile's
       stage and output valids and the reset term registered beside its
       hold gate, and the stage copies keep one gate. The flow holds each
       output copy west of its tile's control pins, and the stage copies
       with their gate below the split registers at the decision, during
       global placement (``flow/top/pre_global_place.tcl``); an unheld
       placement put the output copies at the sequencer again, and the
       stage mode copies in the tile row 320 um from their gate
       (``icx_h1``). The spine centre and the sequencer's busy logic read
       copies of their own, so that nothing at the centre reads the copies
       by the tiles. After the tree no control path is among the misses
       (``icx_h2``); the sequencer's reset to the registers now by the
       tiles read up to -190.2 ps on global routing's parasitics, and they
       now reset from the tile's registered reset term (``icx_h3``, one
       reset term register left at -115.2 ps there). Not yet routed or
       signed off.
     - ``runs/top-route-9f50937.rst``, ``runs/top-control-copies.rst``
   * - 42
     - ``synth_keep.tcl`` kept the sixteen ``ctl_step_mode`` registers at
       elaboration, yet the netlist had two: the stage copies
       (``stage_mode_q``, an unpacked array that the frontend reads as a
       memory) merged into one word, and the kept output copies, now with
       equal inputs, merged after them.
     - serious
     - The sequencer's arrays are mapped to registers before the keep pass,
       and ``stage_mode_q`` is kept as well (123 registers kept; the netlist
       has sixteen of each).
     - ``runs/top-route-9f50937.rst``
   * - 43
     - Timing repair removes buffers as one of its moves. At placement it
       took out three of the four buffers that design repair had put on a
       300 um wire from a collection register's reset mux to its split
       register, and left one BUFx24 to drive it all: 1.1 ns of slew and
       -86.2 ps after the tree (``icx_c1``). Such wires are the slew misses
       that sign-off lists.
     - serious
     - Timing repair at placement and after the tree runs without buffer
       removal (``flow/top/post_resize.tcl``, ``SKIP_BUFFER_REMOVAL``).
     - ``runs/top-route-9f50937.rst``
   * - 44
     - The sequencer's reset register resets the collection, hold reset and
       control output registers in every tile's channel in the same cycle;
       placed with the sequencer, it was 590 um of wire from the west end
       channel (-151.2 ps in ``top-route-a1b4cd3``).
     - serious
     - It stands beside the reset entry register on the tiles' north edge
       at the centre (``flow/top/post_global_place.tcl``, FLW-0425). There
       design repair's fanout tree still took it through a dozen buffers
       to each channel (-163.6 ps after the tree), and each split
       register's reset gate stood in its collection register's channel,
       so that the reset ran out and back (-240.0 ps at sign-off,
       ``signoff-top-cb7cab7``). Both reset registers now drive a
       distribution laid out from the floorplan, a repeater in every
       channel and a run up to the sequencer (``flow/top/reset_tree.tcl``),
       and each split register's reset gate is held above it during global
       placement (FLW-0435). After the tree no reset path misses
       (``icx_d1``).
     - ``runs/top-route-fee504d.rst``
   * - 45
     - The balance pass times the clock trunk on the placement estimate,
       which takes clock wires as M5 at 19.3 ohm/um and 0.172 fF/um. The
       extracted trunk carries about 20.5 ohm/um and 0.121 fF/um with its
       pins, and a stage of one pitch takes about 27 ps at SS against about
       55 estimated. Every sink below the trunk came 40 to 100 ps earlier
       at sign-off than the balance had set it (tile pins 352 to 403 ps
       against 437 to 461 ps, slice groups 658 to 699 ps against 744 to
       764 ps), while the groups on long chains at the root matched within
       about 15 ps. The spread was the hold miss from the slices into the
       sequencer (-69.4 ps) and part of the setup misses from the top's
       registers and input ports into the tiles (``top-route-9f50937``).
     - serious
     - Open. Routing the trunk at single width (``flow/top/post_cts.tcl``,
       fee504d) was taken for the cause and changed nothing: the tile pins
       came at 354 to 404 ps (``top-route-fee504d``). The trunk keeps double
       spacing at single width. The top's clock wires are now estimated
       with the extracted trunk's figures (``flow/top/set_rc.tcl``): after
       the tree the tile pins then read 341 to 363 ps against 354 to
       404 ps routed, and hold after repair -4.4 ps against -20.9 ps
       (``icx_e1``, not routed). Routed with that estimate
       (``top-route-9a3347e``), the worst hold went from -87.3 ps to
       -61.5 ps at SS, yet slice 3's registers still came at 0.553 ns and
       the control group's at 0.706 ns, and 1,274 input ports missed hold
       into the tiles at FF by up to 19.6 ps. The extracted figures fit
       the trunk (tile pins 23 to 26 ps after the estimate) but not the
       root groups' chains of balance buffers, which came 35 to 73 ps after
       it; the global route's parasitics put every clock pin 60 to 110 ps
       late and out of order, so they are no basis for a balance. The
       whole 31 ps of the control group's error sits in one stage, its
       chain's first buffer hanging on ``clock_middle``'s multi-branch net
       (87.1 ps routed, 55.6 ps estimated). Next: a tap buffer at the trunk
       node for each local group, so that each branch is a net of two pins.
     - ``runs/top-route-fee504d.rst``, ``runs/top-route-9a3347e.rst``
   * - 46
     - In the first build of the reset distribution, design repair split
       every repeater's 107.6 um hop into two stages (about 100 ps a pitch
       against about 50), and each reset register's own output drove the
       first repeater and the run to the band over about 120 um (232 ps of
       slew, 163 ps at SS): -53.5 ps and -47.8 ps at ``u_tile0/rst_n``
       after the tree. Made do-not-touch, the tree stopped timing repair,
       which cloned a tap onto the do-not-touch net ahead of it (ODB-0373),
       and design repair, which could not buffer ahead of do-not-touch
       loads (RSZ-3006).
     - serious
     - A repeater beside each register drives the tree; the repeaters and
       their nets are do-not-touch, the taps are free, and timing repair
       clones no gates (``SKIP_GATE_CLONING``).
     - ``runs/top-route-fee504d.rst``
   * - 47
     - A review of the changed plan read the reset entry register as the
       first stage of a synchroniser, which a repeater tree with inverting
       taps would break.
     - note
     - ``rst_n`` is a synchronous input (``doc/spec.rst``, Resets),
       registered once where it enters and timed with half a period of
       input delay (``constraints/icx_func.sdc``). No synchroniser stands
       behind it, and ``signoff/icx.toml`` lists no crossing.
     - ``signoff-top-cb7cab7`` (crossings)
   * - 48
     - With the reset nets do-not-touch, hold repair could not delay the
       near loads (the ``rst_n`` pins of tiles 3 and 4 and the centre
       channel's registers, about 0.5 pitch away), about -25 to -45 ps at
       FF by the review's estimate.
     - serious
     - Only the repeaters' nets are do-not-touch; each load hangs behind a
       tap on a free net, where hold repair can add delay.
     - ``runs/top-route-fee504d.rst``
   * - 49
     - The balance pass sets each chain at SS alone. The trunk's delay is
       mostly wire and the chains' is all cells, so the groups on long
       chains (control, centre, ``aclk``) come relatively earlier at FF
       than the groups below the trunk, by about 50 to 70 ps by the
       review's estimate.
     - serious
     - Open. The hold repair after the tree sees both corners; a balance
       at both corners, or local trees taken from the trunk point nearest
       their loads so that the chains stay short, is the fix at the cause.
     - ``runs/top-route-fee504d.rst`` (hold at FF)
   * - 50
     - Routed at single width, the trunk might take M2 or M3, at about
       twice the estimate's resistance, and come late instead of early.
     - minor
     - Read from the routed database of fee504d: 626, 1,574 and 933 um on
       M4, M5 and M6, and 392 um on M2 and M3 at the pins; the trunk came
       early, not late (entry 45).
     - ``runs/top-route-fee504d.rst``
   * - 51
     - OpenSTA times no crosstalk, so coupling from the spine, which can
       switch every cycle, onto the clock trunk is never judged.
     - minor
     - The trunk keeps double spacing. No tool of the project measures
       crosstalk delay; this stays a listed weakness.
     - not covered
   * - 52
     - The centre register's bits stand on their trunks' rows, so a gated
       slice's leaf can gather sinks from the whole height of the spine
       strip: one BUFx24 leaf of slice 7 drove six sinks over 98 um, 61.3 ps
       of clock slew at TT against 60 (``top-route-fee504d``).
     - serious
     - Fixed: leaves whose sinks lie over 50 um apart are split by place
       before the balance (``flow/top/clock_split.tcl``, 9a3347e). Clock
       slew is met in ``signoff-top-a6801ce``.
     - ``runs/top-route-9a3347e.rst``
   * - 53
     - The plan puts the spine's trunks on the upper horizontal layers, but
       the flow binds no layer: the global router put 66.5% of the spine's
       guide length on M2 and M3, and an inbound segment of 108 um on M2
       with a 100 um drop on M3 to its tile pin (about 6 kohm) gave 0.435 ns
       of transition at the pin against 0.32. All 46 to 48 slew misses of
       the top are such pins.
     - serious
     - Open. M2 and M3 reduced by 0.75 in the strip outside the centre's
       columns before global routing (``flow/top/pre_global_route.tcl``,
       the default from 7a16917) took the spine to 19.2% on M2 and M3 and
       the estimated slew misses from 403 to 47, at the same global
       routing time, with 244 spine nets over 10% of their placed length
       (``icx_g2``). Routed and signed off, 17 inbound spine pins miss slew
       at SS against 48, worst 0.387 ns (``signoff-top-7a16917``).
     - ``runs/top-route-9a3347e.rst``, ``runs/top-route-7a16917.rst``
   * - 54
     - The plan spaces the reset repeaters one tile pitch apart for about
       50 ps a stage, which holds on the upper layers only; the flow binds
       no layer, and each channel hop of ``reset_entry`` ran about 110 um
       on M2 (46 ohm/um) under the tiles' south edge: 96 to 143 ps a stage
       at SS, five stages to tile 0, and the top's worst setup path
       (-202.4 ps in ``signoff-top-7a16917``). The SRF write outputs and
       inbound spine pins that miss setup or slew sit on nets of the same
       kind.
     - serious
     - Global routing gives the repeater nets the clock layer range, M4 to
       M7 (``flow/top/upper_layers.tcl``, from 44f737d). In
       ``top-route-254a3a1`` the run up to the band takes 52 ps a stage,
       and the reset entry register's paths are no longer the worst; they
       still miss by up to 35.2 ps through the register file's access
       decode.
     - ``runs/top-route-254a3a1.rst``; ``runs/top-eco-layers.rst`` (the
       routing-only ECO on ``top-route-967742c``)
   * - 55
     - A microcode write accepted at the ``clk`` edge that first samples
       ``rst_n`` low was written to the SRAM at the next edge and
       acknowledged after it, while the ``aclk`` side, seeing the core in
       reset before the acknowledge, answered SLVERR: the write got SLVERR
       and took effect.
     - serious
     - The write's SRAM enable is set at the edge after the accept, and only
       with the core still out of reset; otherwise the access ends without
       an acknowledge, and the SRAM and ``UCODE_LOADED`` are left alone
       (``rtl/top/icx_regs.sv``, from e33c08d).
     - bench run ``reset_ucode``
   * - 56
     - Once a cluster is ready again after a stall that spilled, the first
       hold cycle reaches its tile 13 cycles later, every arrival until
       then is written to the store, and a refilled word reaches the port
       register 5 cycles after its read. The port register and FIFO carry
       the cluster for ``FIFO_DEPTH`` + 1 cycles, so such a stall costs
       17 - ``FIFO_DEPTH`` cycles more than its length: 3 at a depth of 14,
       9 at 8. The requirements ask that depth change only how often a
       stall spills.
     - minor
     - Open. Only hold cycles already on their way when the cluster is ready
       again avoid the gap, and for that a stalled tile would have to hold
       the exchange as soon as its store takes a word. That stops the
       exchange at every stall that spills, which the full-load workload
       of entry 8 (four stores written every cycle at eight words per
       cycle) rules out. ``doc/spec.rst`` (Hold request) gives the cost.
     - bench run ``spill_cost``
   * - 57
     - The shift constraints held ``scan_en`` at 1 on the port. The constant
       reached every clock gate's test enable, and the timer then disables
       the gate's clock arc, so in ``shift`` about 95% of the tile's flops
       and 92% of the top's had no clock and none of their checks was made.
     - serious
     - The constant goes on the SE pins of the edge-triggered registers,
       found by query, and ``scan_en``'s paths into the gates' test enables
       are timed at the shift clock (``constraints/icx_tile_shift.sdc``,
       ``constraints/icx_shift.sdc``, from 5277b05).
     - the placed tile's constraint check in CI, which holds ``shift`` to
       full endpoint coverage; ``signoff`` in ``shift`` at both levels
