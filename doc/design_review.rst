Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Every fault below was shown with a failing
case, and the plan and this specification carry each fix. Entries 1 to 8 are
serious, 9 to 15 minor. Entries 16 to 18 come from a second review of the plan.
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
       simulation (not built yet)
   * - 2
     - An SRF valid flop gated by its own valid is never clocked again after
       one beat, so the cluster takes the same beat every cycle, and it is X
       after reset.
     - serious
     - Ungated, reset valid flops; only the 256 data bits are gated, from a
       gate ahead of the exchange root gate.
     - bench run ``srf`` (single beats and gaps with the exchange stopped);
       the four-state reset simulation (not built yet)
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
