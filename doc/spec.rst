Exchange unit specification
===========================

The exchange unit is built as two levels. The tile ``icx_tile`` is hardened
once and placed eight times in one row, as ``u_tile0`` to ``u_tile7``. The top
``icx`` holds the 1,024-bit spine, the sequencer with its 256x32 microcode
SRAM, eight spill slices with their 256x128 SRAMs, the march BIST controller,
the AXI4-Lite register port and the reset and enable pipeline. What the
clusters and the host see is given in the interface document. This document
gives the internal rules.

Exchange pipeline
-----------------

``L`` is the exchange latency, five cycles: four edges through the tiles and
the reserved spine register at the centre of the top (``SPINE_STAGES`` = 1).
Every count below is written in terms of ``L``. The centre register was taken
because the routed spine trunks took about 900 ps against the 560 ps that
one cycle leaves them (run ``top-route-275c916``, flat timing -350.1 ps at
SS).

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Action
   * - n-1
     - tile
     - control input registers take the step for edge n; ``clu_send_ready``
       register loads its valid
   * - n
     - source tile
     - send register takes ``clu_send_data`` and ``clu_send_cond`` when ready
       and valid; its valid flop takes ready AND valid
   * - n+1
     - top
     - the centre register takes every tile's ``spine_out``; slices that no
       tile reads in the step are not clocked; valid and condition bits are
       taken ungated
   * - n+2
     - every tile
     - eight slice registers capture the spine data; slices not used by the
       step are not clocked; valid and condition bits are captured ungated
   * - n+3
     - destination tile
     - selector loads the receive register
   * - n+4
     - destination tile
     - word enters the port register, the FIFO or the spill store
   * - n+5
     - cluster
     - takes the word if ``clu_recv_ready`` is high

Tile control ports
------------------

All ``ctl_*`` inputs are sampled into registers of the tile at every edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ctl_step_valid``
     - in
     - 1
     - sampled at edge n-1: a non-idle step applies at edge n; drives the
       ``clu_send_ready`` register
   * - ``ctl_step_mode``
     - in
     - 2
     - sampled with ``ctl_step_valid``: the step's mode
   * - ``ctl_step_src``
     - in
     - 3
     - sampled with ``ctl_step_valid``: this tile's source in a permutation,
       the source in a broadcast, ``base`` in a conditional step
   * - ``ctl_en``
     - in
     - 1
     - sampled at edge e: opens the exchange root clock gate from edge e+1;
       high while the sequencer runs and for ``L`` cycles after; at the
       tile's pins, sampled high from at least two edges before the first
       sampled ``ctl_step_valid`` until at least L edges after the last
   * - ``ctl_hold``
     - out
     - 9
     - hold request, a count of hold cycles, from a register
   * - ``ctl_empty``
     - out
     - 1
     - from a register: the tile holds no word and no step; registered from
       the state after the previous edge, as ``ctl_hold`` is
   * - ``tile_id``
     - in
     - 3
     - tied at the top to the tile's index
   * - ``spill_req_valid``, ``spill_req_write``, ``spill_req_addr[7:0]``, ``spill_req_data[127:0]``
     - out
     - 
     - spill request, from registers
   * - ``spill_rsp_valid``, ``spill_rsp_data[127:0]``
     - in
     - 
     - read response

The tile's cluster and SRF ports have the top's names and one eighth of its
widths. Its scan ports are ``scan_en``, ``scan_mode``, ``scan_in[3:0]`` and
``scan_out[3:0]``.

The spine ports are ``spine_out_valid``, ``spine_out_cond`` and
``spine_out_data[127:0]`` (from the send register), and ``spine_in_valid[7:0]``,
``spine_in_cond[7:0]`` and ``spine_in_data[1023:0]``, on which source tile j
owns bit j and bits ``[128j +: 128]``. The top joins ``spine_out`` of tile j to
those bits of its centre register (``u_spine_centre``), and the register to
``spine_in`` of all eight tiles, itself included, by wires and repeaters
only. The centre register decodes the step from the same ``ctl_step_*``
outputs that the tiles register, one edge after the tiles' control input
registers, so each slice's gate opens for exactly the steps that read it.

Receive FIFO, spill store and hold
----------------------------------

A word that reaches edge n+L-1 goes to the first free place in this order:

1. the port register, if the FIFO holds no entry (filled or reserved), the
   store is empty, and the port register is empty or its word is taken at
   this edge;
2. the FIFO tail, if the store is empty and the FIFO count before this edge
   is below ``FIFO_DEPTH``;
3. the spill store, as a write at the tile's write pointer.

The FIFO count is judged before the edge, without that edge's pop, so that
``clu_recv_ready`` stays off the spill request path. The port register loads
from the FIFO head whenever it is empty or its word is taken and the head
entry is filled.

While the store holds words, every arrival is written to it, so arrival
order is kept. In a cycle without an arrival the tile issues one refill read
at its read pointer if the store holds a word and the FIFO count is below
``FIFO_DEPTH``. The read reserves the FIFO tail entry when it is issued, and
its response fills that entry. A word that arrives once the store is empty
joins the FIFO behind the reserved entries, even while reads are in flight.
Without the reservation such a word would go to the store, and under sparse
traffic one word could stay in the read loop for good (Protocol models,
Findings). The store is a single-port SRAM, so a write and a read never share
a cycle, and a store address is free again once its read is issued. The port
register can take a refilled entry from the edge after its response.

FIFO depth
----------

``FIFO_DEPTH`` is 14. The first synthesis of the tile gave 8,517 cells at a
depth of 12 and 8,735 at 14, so the depth that comes nearest the planned
20,000 cells per tile within the allowed 8 to 14 is 14. The reserved FIFO
entries then added a second write source to every entry, and the tile as
built is 12,751 cells at a depth of 14 (run ``tile-synth-7aea36b`` in the
runs table). The plan's estimate of 20,000 cells per tile, and of about
174,000 for the unit, is therefore corrected to about 12,800 per tile and
about 116,000 for the unit with the top's own logic. The design is not
padded to reach the estimate. A depth of 14 also keeps the FIFO at least as
deep as the spill read latency, which the receive model needs for the
backlog to drain while the cluster stays ready.

Spill read latency
------------------

The tile loads its request registers at edge t. The spill slice registers the
request at t+1, clocks the SRAM at t+2 and registers ``rd_out`` at t+3, so the
tile samples ``spill_rsp_valid`` and ``spill_rsp_data`` at edge t+4. A read
returns the word of the latest earlier write to its address. Writes have no
response.

Hold request
------------

The backlog B is the number of FIFO entries, filled or reserved, plus the
store count. The port register holding a word that the cluster takes every
cycle is normal flow and is not counted. Each hold cycle that reaches the
tile while the cluster is ready removes one word from the backlog.

The loop delay K is 6 cycles. A sequencer decision at edge d reaches the
tile's control input registers at d+3 (a per-tile stage and an output
register at the top). A ``ctl_hold`` value registered by the tile at edge h
passes a collection register and a maximum register and is used by the
decision at h+3.

``ctl_hold`` is computed every cycle from the state after the previous edge
and registered:

* 511 when the store count plus ``HOLD_MARGIN`` reaches 256. After the
  request is registered, at most L + K more words can reach the store: the L
  steps already in the tile's own stages and the K steps decided before the
  sequencer sees the request. ``HOLD_MARGIN`` is L + K + 2, so 12 at L = 4
  and 13 at L = 5, which leaves two entries spare;
* otherwise, when ``clu_recv_ready`` was high at the last edge, B less the
  steps already on their way that bring the tile no word, and not below zero.
  These are the not-ready steps in the control stages ahead of the receive
  register, and the receive register itself when it holds no word;
* otherwise 0.

The sequencer takes the largest request of the eight tiles. It inserts a hold
cycle whenever that request exceeds the number of not-ready cycles that it
issued within the last K decisions (holds, idle steps and stopped cycles all
count). A stall of s cycles with the cluster ready afterwards therefore costs
s cycles of exchange while the FIFO absorbs it, that is for s below
``FIFO_DEPTH``. A request that is too large costs throughput only, never
order or data.

A stall that spills costs 17 - ``FIFO_DEPTH`` cycles more, 3 at a depth of
14. Once the cluster is ready again, the first hold cycle reaches the
receive register 13 cycles later (the registered ready and request, the
loop delay K and the tile's own stages). Every arrival until then is
written to the store, so the first refill read is issued in that cycle, and
its word reaches the port register 5 cycles later. The port register and
the FIFO carry the cluster for ``FIFO_DEPTH`` + 1 cycles, so from then until
the refilled word arrives the exchange holds with nothing presented, and
those hold cycles remove no word. Only hold cycles already on their way
when the cluster is ready again would close this gap, and the tile cannot
ask for them without stopping the exchange at every stall that spills,
which the full-load workload rules out (``doc/design_review.rst``, entries
8 and 56).

Sequencer timing
----------------

A ``CTRL.START`` write that the ``clk`` side takes at edge w gives the first
send edge at w+8 when no tile holds. ``ctl_en`` leads the first step by at
least two cycles and stays high for L cycles after the last decision.
``ctl_step_mode`` and ``ctl_step_src`` are zero whenever ``ctl_step_valid``
is low. ``CTRL.STOP`` taken at edge w means no decision at w+1, and steps
decided up to w still apply. ``RUNNING`` falls and ``PROG_DONE`` is set on a
stop as well as at the natural end. ``TILE_EMPTY[k]`` is the tile's
registered ``ctl_empty`` AND no step for it in the top's control pipeline, so
``BIST_START`` cannot start while a step is still in flight.

Resets
------

``rst_n`` (with ``clk``) and ``aresetn`` (with ``aclk``) are active low and
synchronous, and no register uses an asynchronous reset.
``rst_n`` is registered once as it enters the top, and that register
feeds the tiles directly (it stands on the tiles' north edge at the
centre; see Top). Each tile has a port-reset register, loaded with
the incoming reset or the first stage, and a logic-reset register one stage
later. Its handshake registers (``clu_send_ready``, ``clu_recv_valid`` and
the SRF valids) use the port reset, so they clear one edge before the logic
behind them and are released at the same edge. Counted from edge a, the
first at which the tile samples its ``rst_n`` low, and b, the first at which
it samples it high, its handshake registers clear at a+1 and its logic at
a+2, and both are released at b+2. At the top the ``clk`` side
of the register port clears at the third edge after ``rst_n`` is sampled low,
and the sequencer, registers, BIST and spill slices at the fourth.

Counting from edge r, the first edge that samples ``rst_n`` low, and edge q,
the first that samples it high:

.. list-table::
   :header-rows: 1

   * - Logic
     - Clears at
     - Released at
   * - tile handshake registers
     - r+2
     - q+3
   * - tile logic
     - r+3
     - q+3
   * - top ``clk`` side of the register port
     - r+3
     - q+4
   * - sequencer, registers, BIST, spill slices
     - r+4
     - q+4
   * - sequencer registers beside each tile (control outputs, hold
       collection)
     - r+5
     - q+5

The sequencer therefore leaves reset no earlier than the tiles. Its
registers beside each tile reset from a term registered there, one edge
after the rest of the sequencer; the stage registers that feed them hold
zeros at q+4, so they load the same values as they would in reset. The register
port sees the core in reset from r+1 until q+4. A reset of one cycle would
clear every stage, so the minimum length of 16 ``clk`` cycles leaves a wide
margin over the eight-stage pipeline behind the AXI crossing and the
spill-slice pipes. ``aresetn`` is registered once where it enters and clears
only the ``aclk`` side of the register port. One ``aclk`` cycle clears it;
the minimum of four leaves margin for the master's own reset.

SRAM models
-----------

The platform's SRAM models OR each write into the old word. The project's
own models of ``fakeram_256x128`` and ``fakeram7_256x32``, with the macros'
pin names, are used in every simulation. A write replaces the word, and
``rd_out`` returns the old word in a write cycle (read before write).
``rd_out`` is unknown after an edge with ``ce_in`` low. The sequencer keeps
the microcode SRAM enabled while it runs.

Register port crossing
----------------------

The AXI4-Lite state machine runs on ``aclk`` and is reset by ``aresetn``
alone. Registers and the microcode SRAM are on ``clk``. An access is passed
to the ``clk`` side as a request level with its address and data held, and
answered by an acknowledge level (a four-phase handshake). The paths between
the two clocks are timed as synchronous paths, never synchronized, because
every rising edge of ``aclk`` coincides with a rising edge of ``clk``.

If the ``aclk`` side sees the core in reset before the acknowledge, it
answers SLVERR, and the access had no effect. If it sees the acknowledge
first, it gives the normal response. A microcode write is written to the
SRAM at the second edge after the ``clk`` side takes it, and only if the core
is still out of reset after the first, so a write that gets SLVERR never
reaches the SRAM. While the core is in reset it holds
``AWREADY`` and ``ARREADY`` low. A handshake at the first ``aclk`` edge that
sees the core in reset still completes, and that access gets SLVERR.

BIST
----

BIST runs March C- at speed on all nine SRAMs together: w0 up; r0 w1 up; r1 w0
up; r0 w1 down; r1 w0 down; r0 down. A collar at each SRAM compares each read
with the background. The microcode SRAM's collar takes the SRAM's pins while
BIST is busy. A spill slice instead loads each march operation into its own
request registers, whose leaf gate also opens for it, so the spill SRAM sees
the operation one cycle after the controller and its write data comes from a
register beside the macro. Each collar reduces the read word in groups of
16 bits and registers the group results before they set its fail flag. A
run takes 2,566 cycles, two more than the march needs at the microcode SRAM,
because the controller waits for the registered compare of the last read in
the spill slices. It starts only with the sequencer stopped
and every tile empty. Counted from edge w at which the ``clk`` side takes
``BIST_START``, ``BIST_BUSY`` is set and ``BIST_DONE``, ``BIST_FAIL``,
``BIST_RESULT`` and ``UCODE_LOADED`` clear at w+1, ``BIST_BUSY`` clears and
``BIST_DONE``, ``BIST_FAIL`` and ``BIST_RESULT`` are set at w+2567, and
``IRQ_STATUS.BIST_DONE`` is set at w+2568. ``BIST_FAIL`` is the OR
of ``BIST_RESULT``. The march leaves every SRAM all zeros.

Clock gating
------------

Each tile has a root clock gate for its exchange datapath, enabled from a
register beside it that loads ``ctl_en``, the tile's own work (a word or step
anywhere in its pipeline, FIFO, store, port register or read pipe) or its
local reset. Below it are leaf gates for each capture slice, the send
register, the receive register, each FIFO entry, the port register and the
spill request data. The SRF data registers hang from a gate ahead of the
root gate, enabled by the incoming valid. Valid bits, pointers and counts are
on the ungated clock. The top gates its spill slices and BIST the same way.
A spill slice's request registers sit behind a leaf gate enabled directly by
the tile's ``spill_req_valid`` (or, under BIST, by the march enable),
because the slice's root gate would need a cycle of warning that the tile
does not give.

The top's own register groups that load on a condition sit behind leaf gates
on ``clk`` or ``aclk``. Each enable is formed by short logic from
registers beside its gate, or from a tile's output register next to it,
because a gate sees its clock edge early, and no enable is taken from a top
input port. An enable may be wider than the load
condition, for example a refused host write or a held step still opens its
gate, and the register then keeps its value through its own load condition.
Every gate whose registers have a reset is open in reset, so no register
loads later or to another value than it would on the free clock.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open while
   * - ``u_sequencer.g_hold[k].u_hold_gate``
     - tile k's hold collection register, beside its ``ctl_hold`` port; the
       split registers load every cycle on the free clock
     - tile k's ``ctl_hold`` is nonzero, the register is nonzero, or reset
       (registered beside the gate)
   * - ``u_spine_centre.g_slice[j].u_gate``
     - slice j of the centre register
     - some tile reads slice j in the step (its source, or a conditional
       step), decoded from the registered ``ctl_step_*``; the bank has no
       reset, since every register in it loads each cycle from registers
       that do
   * - ``u_sequencer.u_program_gate``
     - program counter, passes left, fetched address, held step
     - a start or the sequencer runs
   * - ``u_sequencer.u_decision_gate``
     - decision word
     - the sequencer runs with a held step that is not idle
   * - ``u_sequencer.u_stage_gate``
     - per-tile stage registers of ``ctl_step_mode`` and ``ctl_step_src``
     - a valid is set in the decision or a stage register, or reset
   * - ``u_sequencer.g_control[k].u_output_gate``
     - tile k's output registers of ``ctl_step_mode`` and ``ctl_step_src``,
       beside its control pins
     - tile k's stage or output valid is set, or reset (the term registered
       beside tile k's hold gate)
   * - ``u_regs.u_start_gate``, ``u_end_gate``, ``u_loops_gate``,
       ``u_irq_enable_gate``
     - ``PROG_START``, ``PROG_END``, ``PROG_LOOPS``, ``IRQ_ENABLE``
     - an accepted host write to the word with a byte strobe of the word
       set, or reset
   * - ``u_regs.u_response_gate``
     - response code and read data, microcode address and direction
     - an access is accepted, or the microcode read data arrives
   * - ``u_axi_port.u_request_gate``
     - direction and word address of the access
     - the write or read accept state
   * - ``u_axi_port.u_write_gate``
     - write data and strobes
     - the write accept state
   * - ``g_slice[k].u_slice.u_collar_gate``
     - the spill collar's background, compare and fail registers
     - ``bist_active``, ``bist_clear``, the two cycles after
       ``bist_active``, or reset

The hold registers load every cycle, but their gate closes only while they
are all zero and every tile is empty with no step on its way, and such a
tile's next request is zero, so a closed gate changes none of them. The mode
and source fields are forced to zero while their valid is low, so they can
change only in a cycle with a valid set in the decision, stage or output
register. A spill collar marks a read under ``bist_active`` at the next
edge, registers its group compares at the edge after and sets its fail flag
one edge later still, so its registers can change only while
``bist_active`` or ``bist_clear`` is high and in the two cycles after
``bist_active``. Its background bit is read only for a marked read.

Valid, state, count and reset registers stay on the free clock. So do the
register port's response registers (``s_axi_bresp``, ``s_axi_rresp``,
``s_axi_rdata``), because they clear at the first edge that samples
``aresetn`` low and their gate would need that pin in its enable.
Every gate's test enable is ``scan_en``.

Floorplan and clocking
----------------------

Clocks
~~~~~~

``clk`` runs at 1228.8 MHz (813.8 ps). ``aclk`` is ``clk`` divided by two
(1,627.6 ps) with aligned rising edges, so paths between them are timed as
synchronous. In ``shift`` both run at 100 MHz with aligned edges. Every
timing figure below is at the slow corner with 5% on-chip variation on cells
and wires, 24 ps of setup and 8 ps of hold uncertainty.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers of the level
that is timed. The top keeps the difference between its own budget and the
tile's for its port buffer and wire. Minimum delays are zero except on the
spine. Every ``spine_in`` bit is launched by the top's centre register, and
the top holds it for at least 60 ps after the mean arrival at every tile pin.
The centre register's own hold is the top's, met on its wire from the tile.

.. list-table::
   :header-rows: 1

   * - Ports
     - Level
     - Maximum delay
     - Minimum delay
   * - ``clu_*``
     - top
     - 330 ps in and out
     - 0
   * - ``srf_*``
     - top
     - 370 ps in and out
     - 0
   * - ``s_axi_*``, ``irq``
     - top
     - 810 ps of ``aclk``
     - 0
   * - other functional ports, every port in ``shift``
     - both
     - half the period
     - 0
   * - ``clu_*``
     - tile
     - 400 ps
     - 0
   * - ``srf_*`` north (``srf_rd_in``, ``srf_wr_out``)
     - tile
     - 520 ps
     - 0
   * - ``srf_*`` south (``srf_rd_out``, ``srf_wr_in``)
     - tile
     - 440 ps
     - 0
   * - ``spine_out_*``
     - tile
     - 600 ps output delay
     - 0
   * - ``spine_in_*``
     - tile
     - 640 ps input delay
     - 60 ps

The spine takes two cycles: from a tile's send register to the centre
register, and from the centre register to every tile's capture register.
Each wire crosses at most half the row, about 430 um and up to 85 um more to
climb into the band and drop back. Of the outbound cycle the tile keeps about
190 ps after uncertainty for its launch (the send path took about 127 ps at
SS in ``signoff-tile-77cd0e6``), and the top about 550 ps after the centre
register's setup and clock variation. Of the inbound cycle the tile keeps
about 150 ps for its capture (it needed about 117 ps), and the top about
560 ps after the centre register's clock-to-output. The one-cycle budgets,
680 ps and 715 ps, left the tile 86 ps and 75 ps, which 5% clock variation on
a 330 ps tree did not leave room for.

Tile
~~~~

The tile is a 2:1 rectangle of 95.58 x 47.79 um, sized at 52% utilization of
the synthesized cells with scan flops. Its core is inset 0.54 um (two rows).
Pins are placed by bit slice: ``spine_in``, ``spine_out`` and the north SRF
pins on the north edge on M3 and M5, the cluster and south SRF pins on the
south edge, and the spill, control, clock, reset and scan pins on the west
edge on M4. Signals use M2 to M6. The grid has M1 and M2 rails, M5 stripes
at a 2.7 um pitch and M6 stripes at 5.4 um, and the M6 stripes are the
tile's supply pins. At 5.4 um on M5 the rails between stripes took the
static drop to 0.57%, over the tile's 0.4%.

Top
~~~

The top's sizes are derived by ``flow/top/outline.tcl`` from the tile and
SRAM views:

* the core is inset four rows from the die, and the tile row starts 12 um
  inside the core with at most 12 um between tiles, on the tile pins'
  track grid;
* a strip of at least 5 um of rows lies below the tile row for the south
  port buffers, and another above the band for the north ports;
* the spine strip above the tile row is sized for one and a half trunks
  per spine bit, so that they take 42% of the M4 and M6 tracks left to
  signals (the M6 power stripes take about 13% of M6): beside the centre
  register it carries every inbound trunk, which spans the row, and the
  outbound trunks of one half of the row. The share comes from the global
  routes of three builds at 65% (``top-route-c3d7294`` and
  ``top-route-ef7729d``), in which the centre register's own wires and the
  control nets beside the trunks loaded the centre's horizontal tracks to
  80% to 100% over about 90 um, 1.54 times the trunks' own share at the
  peak. 65% over 1.54 gives 42%. Sized at 80% of the raw tracks, the strip
  was 53.7 um tall and detoured 3,026 of the 13,032 spine nets by more than
  10% (``signoff-top-2f04fd6``), which cost the inbound spine 717 ps;
* every net over 100 um is split by the placement repair, since the
  control and reset nets keep their routed hops otherwise;
* synthesis keeps each copy of the per-tile and per-slice registers that
  the RTL writes out (the sequencer's control pipeline and hold resets, the
  reset stage's slice, sequencer, register and BIST resets, the centre
  register's step valids and modes, and each slice's BIST tail; 123
  registers, ``flow/top/synth_keep.tcl``), so that each copy can sit
  beside the unit that it feeds. Left to itself, synthesis folds each set
  into one register that drives the whole row. The sequencer's stage
  arrays are mapped to registers before the keep pass, since the frontend
  reads them as memories whose words merge;
* the reset entry register stands on the tiles' north edge between tiles
  3 and 4, so that the farthest tile ``rst_n`` pin is 3.5 pitches away; its
  own input from the ``rst_n`` port has most of a cycle
  (``flow/top/post_global_place.tcl``);
* the sequencer's split hold registers (``hold_high_q``, ``hold_low_q``),
  which feed the step decision, the fetch and the microcode SRAM's address
  in the same cycle, are held beside the microcode SRAM's pins during
  global placement, so that the decision is built around them; the long
  wire then falls on the path from the collection registers in the tile
  row, which has the whole cycle (``flow/top/pre_global_place.tcl``).
  Placed freely, they sat in the tile row about 170 um below the decision
  and took -178.7 ps after the tree in ``icx_b4``;
* the sequencer's reset register stands beside the reset entry register,
  so that the farthest channel that it resets in the same cycle is about
  450 um away (``flow/top/post_global_place.tcl``);
* both reset registers drive a distribution laid out from the floorplan,
  as the clock trunk is (``flow/top/reset_tree.tcl``, after global
  placement): a BUFx12f repeater in every channel, one tile pitch apart,
  from the registers' channel out to both ends of the row; a tap in each
  channel for the loads there (an inverter where the load takes the
  inverted reset); and a run of repeaters at most 108 um apart from the
  registers up to the sequencer's loads in the band. The repeaters and
  the nets that they drive are do-not-touch, since design repair splits
  every wire over 100 um, and each pitch then took two buffers and about
  100 ps where one repeater takes about 50 (``icx_d1`` after the tree).
  The taps are left to repair, and hold repair may delay the near loads
  behind them. The repeaters' nets are globally routed with the clock
  layer range, M4 to M7 (``flow/top/upper_layers.tcl``, from
  ``pre_global_route.tcl`` to ``post_global_route.tcl``): left to cost,
  each channel hop ran about 110 um on M2 (46 ohm/um) under the tiles'
  south edge and took 96 to 143 ps at SS in ``signoff-top-7a16917``.
  Timing repair clones no gates, since a clone of a tap
  would join the do-not-touch net ahead of it. Design repair's
  own fanout tree ran each net up to the sequencer and back, then along
  the die's south edge in stages of about 55 um, through twelve buffers
  and about 800 ps to the west end channel in ``top-route-9f50937``;
* the gate that clears each split hold register in reset is held on the
  row above its register during global placement, so that the reset
  reaches it at the decision; placed freely, it stood beside the
  collection register in the tile's channel, and the reset ran out to the
  channel and back (``flow/top/pre_global_place.tcl``);
* timing repair keeps the buffers of design repair, which splits every
  wire over 100 um (``flow/top/post_resize.tcl``, ``SKIP_BUFFER_REMOVAL``);
* each inbound trunk takes the row next to the outbound trunk that ends on
  the same centre register bit, and the bit, with the inverters between it
  and its two trunks, stands on that row in one of 16 columns 6 um apart
  about the centre between tiles 3 and 4, and the column steps with the
  row, so that a column holds a bit in about every fourth row
  (``flow/top/spine_repeaters.tcl``). The rest of the centre register's
  logic is gathered there at 15% of the strip's area
  (``flow/top/post_global_place.tcl``);
* the band above it is as tall as a spill SRAM, with each spill SRAM at the
  band's north edge over the west end of its tile, in R0, and the microcode
  SRAM and control logic at the centre.

This gives a spine strip of 109.89 um, with about 2,290 M4 and 1,490 M6
signal tracks, 2.4 tracks for each of the 1,560 trunks beside the centre
register, and a die of 875.07 x 254.34 um (``flow/top/outline.tcl``,
FLW-0103 and FLW-0104 of the floorplan log). Signals use M2 to M7, and M8 and
M9 carry only power.

Clock trees
~~~~~~~~~~~

In the tile, the exchange root gate sits at the clock pin with the register
that drives its enable, and the tree is built below it. The SRF lane gates
are enabled straight from their valid inputs and stay with their registers.
The SRF read lane's gate is the SLVT cell, which meets its enable setup
under the 520 ps budget.

At the top, ``clk`` is distributed by a trunk that is built by script
(``flow/top/clock_tree.tcl``) and local trees that the tree builder makes.
A buffer beside the ``clk`` port at the north centre drives a repeated run
to the middle of the tile row in the SRAM band, half a tile pitch west of
the centre channel. From there a binary tree of equal branches, two pitches,
one pitch and half a pitch long, reaches one tap in each channel west of a
tile, so that every tap is three and a half pitches (376 um) of wire from
the middle. From each tap a repeated run drops down the channel to the
tile's clock pin. The trunk uses BUFx12f repeaters at most one tile pitch
(108 um) apart, so every path from the port to a tile pin passes eight
buffers over about 610 um of wire. In the placement estimate of the
routed builds so far, which took clock wires as M5 (19 ohm/um), a stage
of one pitch took about 60 ps at SS. The trunk is routed at single width with double spacing,
against coupling from the spine.

The routed trunk is faster than that estimate. Extracted, its 34 nets
(3,525 um, mostly M4 to M6) carry about 20.5 ohm/um but only 0.121 fF/um
with their pins, against 19.3 ohm/um and 0.172 fF/um of wire alone in the
estimate, and a stage of one pitch takes about 27 ps at SS. Every sink
below the trunk therefore comes 40 to 100 ps earlier at sign-off than the
balance pass set it (tile pins at 354 to 404 ps against 437 to 461 ps,
slice groups at 657 to 701 ps against 744 to 764 ps), while the groups on
long chains at the root (centre, control, ``aclk``) stay within about
15 ps. The trunk's width does not change this: at double width
(``top-route-9f50937``) the tile pins came at 352 to 403 ps, at single width
(``top-route-fee504d``) at 354 to 404 ps. The spread is the hold miss
from the slices into the sequencer and the setup misses from the top's
registers and input ports into the tiles. The top's estimate therefore
takes clock wires at the extracted trunk's 20.5 ohm/um and 0.095 fF/um
(``flow/top/set_rc.tcl``), which puts the tile pins at 341 to 363 ps
after the tree; a build with it has not been routed (design review 45).

Each tap also drives the local tree of the spill slice above its tile (the
slice's gates and SRAM), so a slice and its tile share the trunk down to
the tap. The sequencer's hold gate and hold reset register for each tile
stand in the tile row beside the tile's clock pin, so they take a local
tree of their own (``hold0`` to ``hold7``) from the drop at that pin; on
the slice's tree, about 170 um above, they had 160.5 ps of clock slew at TT
in ``signoff-top-0e07dda``. The middle of the binary tree drives the
local trees of the centre register and of the control logic (sequencer,
register port, BIST and reset). ``aclk`` enters beside ``clk`` and its tree
serves the register port's 94 registers at the north centre.

The local groups are first taken by module, then each register further
than half a tile pitch (54 um, ``ICX_CLOCK_FAR``) from its group's median
joins the group with the nearest median. Without this step, registers that
the placer pulled away from their module (a slice's BIST tail beside the
centre, a sequencer stage between slices) hung on long leaf wires behind
balance chains: 179 ps of clock slew at TT and -216 ps of hold at FF in
``top-route-bfba812``.

The balance pass (``flow/top/clock_balance.tcl``) then delays each local
tree, and the ``aclk`` tree, with chains of LVT buffers at its root, so that
every register of the top is clocked the tile's insertion (297.3 ps at SS
and 185.0 ps at FF, the mean of the rising minimum and maximum clock tree
paths of the tile's views) after the latest tile pin at SS. The top's
registers and the tiles' registers then share one mean arrival, and the
``aclk`` registers meet the ``clk`` registers that they exchange data with.

The first build of this structure (run ``top-route-c3d7294``, placement estimate
after the tree and its repair, one corner a session) gives these arrivals:

.. list-table::
   :header-rows: 1

   * - Point
     - SS
     - FF
   * - middle of the binary tree, the last node that every branch shares
     - 91 ps
     - 55 ps
   * - tile clock pins
     - 505 to 523 ps
     - 330 to 356 ps
   * - tile registers (pins plus the tile's insertion)
     - about 812 ps
     - about 523 ps
   * - top ``clk`` registers
     - mean 775 ps (757 to 805)
     - mean 482 ps (467 to 593)
   * - ``aclk`` registers
     - mean 800 ps
     - mean 466 ps

Every path between two local trees pays the derate of the constraints
(5% late at launch, 5% early at capture) on the part of both clock paths
that it does not share: with about 730 ps of insertion and only the root
shared, that is about 70 ps. The balance pass reads late arrivals, so a
one-corner session that reports a setup check shows such a capture register
about 80 ps ahead of the target (``u_sequencer.step_q`` in ``icx_b4``: late
770.0 ps at launch, early 662.8 ps at capture, 11.4 ps of common path). The
budget of each path between local trees carries this.

The top's registers came out about 40 ps ahead of the tiles' registers at
both corners, because the balance pass works on the flow's own estimate,
in which the local trees are slower than in a session of one corner. The
balance holds across the corners to within about 5 ps.

The routed-top ECO (``flow/top/eco.tcl``, step 1) balances again on the
sign-off parasitics and the tile's transition-indexed views. It takes the
tiles' registers as the target (mean tile pin plus the view's insertion,
753.1 ps at SS on the c3d7294 top), gives each early local tree trim
buffers at its root, and takes balance buffers out of the chain at the root
of each late one. On the c3d7294 top:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers
     - Before, SS
     - Change
   * - slices 0 and 7
     - 289 each
     - 727.8 and 724.6 ps
     - one trim buffer each
   * - slice 3
     - 289
     - 775.8 ps
     - one balance buffer (43.1 ps) out
   * - control
     - 346
     - 813.3 ps
     - two balance buffers (27.6 ps each) out
   * - centre register
     - 1,075
     - 815.1 ps
     - two balance buffers (27.8 ps each) out
   * - ``aclk``, two chains from the port
     - 47 and 47
     - 844.0 and 840.1 ps
     - three balance buffers (26 ps each) out of each

After it the ``clk`` port registers read a mean of 746.7 ps and the
``aclk`` port registers 764.6 ps at SS (ECO log, FLW-0913).

A path between two registers whose clock paths part at the middle of the
tree carries 5% on each unshared part: about 70 ps of setup derate at SS
and 45 ps of hold derate at FF for the top's registers against a tile's,
less for a spill slice against its own tile, whose paths share the trunk
down to the tap (about 47 ps and 29 ps). The ``aclk`` and ``clk`` trees
share nothing inside the unit, so a path between them carries 5% of both
whole trees, about 79 ps at SS and 47 ps at FF.

Hold on a cluster or SRF input, whose minimum delay is zero, therefore
needs about 45 ps at FF from the top's port to the tile's capture register
beyond what the tile's own input path gives. The delay is added at the
top, between each port's buffer and the tile pin, by the hold repair after
the tree. At SS it costs about twice as much, which the top's 70 ps share
of a cluster input's budget (330 ps against the tile's 400 ps) does not
leave room for once the 70 ps of setup derate is counted. The flow's repair
added 13,191 hold buffers. A negative minimum input delay at the tile, so
that the tile itself holds part of the delay, relieves this for the control
inputs (below).

A delay at the top's side of a tile pin reaches every register behind the
pin, but in the tile the paths that set a pin's hold and those that set
its setup often end at different registers. Timed alone (eco tile of
commit 842faf1, sign-off parasitics, propagated clocks, one corner a
session), the tile gives:

.. list-table::
   :header-rows: 1

   * - Input
     - Hold at FF, least, and where
     - Setup at SS of those registers
     - Setup at SS, least, and where
   * - ``clu_recv_ready``
     - 5.5 ps, ``u_recv.fifo_read_select_q[0]``; 6.5 ``ready_q``, 8.8
       ``clu_recv_valid``, 13.4 ``fifo_tail_q[0]``
     - 108.7, 198.1, 183.9 and 86.0 ps
     - 30.5 ps, receive port gate enable; 37.6 ``fifo_filled_q[11]``
   * - ``clu_send_valid``
     - 8.3 ps, ``spine_out_valid``; 21.2 ``spine_out_cond``
     - 167.1 and 136.6 ps
     - 34.5 ps, send gate enable
   * - ``srf_rd_in_valid``
     - 11.9 ps, ``out_valid``
     - 49.9 ps
     - 24.1 ps, read-lane gate enable
   * - ``srf_wr_in_valid``
     - 21.2 ps, ``out_valid``
     - 119.4 ps
     - 13.2 ps, write-lane gate enable

A hold buffer in front of those registers costs only their own setup, of
which they have 50 ps and more, while a delay at the pin also delays the
gate enables, which have 13 to 35 ps. The resizer's hold repair does not
make that choice: with a minimum input delay of -50 ps on these five
inputs it fixed three of them in a trial session, but on
``clu_recv_ready`` it stopped at -31.1 ps with 3.1 ps of setup left at the
pin, and ``srf_rd_in_valid`` it left at -32.8 ps. The tile ECO therefore
places the delay by script, as it places the scan-input buffers: a chain of
SLVT buffers at the data pin of each hold register, under a minimum input
delay of -40 ps on ``clu_recv_ready``, -50 ps on ``clu_send_valid``,
``clu_send_cond`` and ``srf_wr_in_valid``, and -25 ps on
``srf_rd_in_valid`` (``constraints/icx_tile_eco_hold.sdc``). Each buffer
costs about twice its hold gain at FF in setup at SS, so the budget of each
input is what its hold registers' setup allows. With 56 buffers in 20
chains the tile's views ask 18 to 44 ps less hold at these pins, and the
tile still passes (``runs/signoff-tile-edbc3d8.rst``). Each data input ends at one register (hold 2.6 to
25.7 ps at FF), so there the place of the delay makes no difference.

Scan
~~~~

Each tile has four chains and the top has four of its own, stitched by
location after global placement. ``scan_in[4k+i]`` and ``scan_out[4k+i]``
are chain i of tile k. Bits 32 to 34 are the top's chains on ``clk`` and bit
35 its chain on ``aclk``. The ASAP7 scan flop has only an inverted output, so
a chain inverts the data once per flop. No chain ends on a reset entry
register, which takes an outside input.

Static drop
~~~~~~~~~~~

The limit is 3% of the supply at 1.25 times full-load power, which is 2.4% at
full-load power. The top takes 2.0% and the tile 0.4%.

The package bumps sit on a 50 um grid, 25 um in from the die corner, VDD and
VSS alternating in both directions. The top's grid has M1 and M2 rails, M5
and M6 stripes at 5.4 um in its own rows, M7 straps at 5.4 um over
everything that land on the tiles' M6 supply pins, and M8 and M9 straps of
2.0 um at 6.25 um, an eighth of the bump pitch (``flow/top/pdn.tcl``). Each
16 um pad then covers three straps of its net on M8 and three on M9, and
each of the nine crossings under it is a feed point in the drop analysis
(``scripts/bump_sources.tcl``). With M8 at 12.5 um, M9 only under the bumps
and one feed point a bump, the top dropped 5.21% on VDD, 71% of it in M8
between same-net bumps 100 um apart along a row (``scripts/ir_split.py`` on
run ``signoff-top-2f04fd6``).
