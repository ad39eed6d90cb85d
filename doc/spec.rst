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

``L`` is the exchange latency, four cycles. Every count below is written in
terms of ``L``, so that the reserved spine register (``SPINE_STAGES`` = 1,
``L`` = 5) changes no rule.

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
     - every tile
     - eight slice registers capture the spine data; slices not used by the
       step are not clocked; valid and condition bits are captured ungated
   * - n+2
     - destination tile
     - selector loads the receive register
   * - n+3
     - destination tile
     - word enters the port register, the FIFO or the spill store
   * - n+4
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
       high while the sequencer runs and for ``L`` cycles after
   * - ``ctl_hold``
     - out
     - 9
     - hold request, a count of hold cycles, from a register
   * - ``ctl_empty``
     - out
     - 1
     - from a register: the tile holds no word and no step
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
those bits of ``spine_in`` of all eight tiles, itself included, by wires and
repeaters only.

Receive FIFO, spill store and hold
----------------------------------

A word that reaches edge n+3 goes to the first free place in this order:

1. the port register, if the FIFO, the store and the read pipe are empty and
   the port register is empty or its word is taken at this edge;
2. the FIFO, if the store and the read pipe are empty and the FIFO has room;
3. the spill store, as a write at the tile's write pointer.

The FIFO (``FIFO_DEPTH`` entries, 12) refills the port register when its word
is taken. While the store holds words, every arrival is written to it, so
arrival order is kept. In a cycle without an arrival the tile may issue one
read at its read pointer, if the store holds a word and the FIFO has room for
every read in flight. A read response is written to the FIFO. The store is a
single-port SRAM, so a write and a read never share a cycle.

Spill read latency
------------------

The tile loads its request registers at edge t. The spill slice registers the
request at t+1, clocks the SRAM at t+2 and registers ``rd_out`` at t+3, so the
tile samples ``spill_rsp_valid`` and ``spill_rsp_data`` at edge t+4. A read
returns the word of the latest earlier write to its address. Writes have no
response.

Hold request
------------

The backlog B is the number of words in the FIFO, the store and the read
pipe. The port register holding a word that the cluster takes every cycle is
normal flow and is not counted. Each hold cycle that reaches the tile while
the cluster is ready removes one word from the backlog.

``ctl_hold`` is computed every cycle and registered:

* 511 when the store count plus every word that can still arrive after the
  request is seen (2L + 4 words, from the loop below) reaches 256;
* otherwise, when ``clu_recv_ready`` was high at the last edge, B less the
  hold cycles already in the tile's control pipeline, and not below zero;
* otherwise 0.

The sequencer takes the largest request of the eight tiles. It inserts a hold
cycle whenever that request exceeds the number of hold cycles that it issued
within the loop delay, the cycles from its decision to the tile's control
registers plus those from the tile's hold register to its decision. A stall
of s cycles with the cluster ready afterwards therefore costs about s cycles
of exchange. A request that is too large costs throughput only, never order
or data.

Resets
------

``rst_n`` is registered where it enters the top and reaches each tile, the
sequencer, the spill slices and BIST through a register pipeline. Handshake
registers (``clu_send_ready``, ``clu_recv_valid``, the SRF valids, and the
request to the register port's ``clk`` side) take the reset one stage before
the logic behind them and are released no earlier than it. The sequencer
leaves reset no earlier than the tiles. ``aresetn`` is registered where it
enters and clears only the ``aclk`` side of the register port.

Register port crossing
----------------------

The AXI4-Lite state machine runs on ``aclk`` and is reset by ``aresetn``
alone. Registers and the microcode SRAM are on ``clk``. An access is passed
to the ``clk`` side as a request level with its address and data held, and
answered by an acknowledge level (a four-phase handshake). The paths between
the two clocks are timed as synchronous paths, never synchronized. If the
``clk`` side is in reset when a request is pending, the ``aclk`` side answers
SLVERR. While the core is in reset it does not accept new accesses.

BIST
----

BIST runs March C- at speed on all nine SRAMs together: w0 up; r0 w1 up; r1 w0
up; r0 w1 down; r1 w0 down; r0 down, with data backgrounds of all zeros and all
ones. A collar in each spill slice and at the microcode SRAM takes the SRAM's
pins while BIST is busy and compares each read. A run takes about 10 x 256
cycles. It starts only with the sequencer stopped and every tile empty, and
it clears ``UCODE_LOADED``.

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
Every gate's test enable is ``scan_en``.
