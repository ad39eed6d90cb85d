Interface
=========

The exchange unit ``icx`` connects eight SIMD clusters, their lanes of the
stream register file (SRF) bus, and a host on an AXI4-Lite port. All logic is
synchronous to ``clk`` (1228.8 MHz) except the register port, which runs on
``aclk``, a divide-by-two of ``clk`` whose rising edges coincide with every
other rising edge of ``clk``. Every port is registered inside the unit.

Top ports
---------

Tile k owns bits ``[128k +: 128]`` of a cluster data bus, ``[256k +: 256]`` of
an SRF data bus and bit ``[k]`` of a per-tile vector.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock
   * - ``aclk``
     - in
     - 1
     - 
     - register port clock, ``clk`` divided by two
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, synchronous
   * - ``aresetn``
     - in
     - 1
     - aclk
     - register port reset, active low, synchronous
   * - ``clu_send_valid``
     - in
     - 8
     - clk
     - cluster k offers a word
   * - ``clu_send_cond``
     - in
     - 8
     - clk
     - condition bit of the offered word
   * - ``clu_send_data``
     - in
     - 1024
     - clk
     - offered words
   * - ``clu_send_ready``
     - out
     - 8
     - clk
     - the unit accepts a word at the next edge; all eight bits are equal
   * - ``clu_recv_valid``
     - out
     - 8
     - clk
     - a word is presented to cluster k
   * - ``clu_recv_data``
     - out
     - 1024
     - clk
     - presented words
   * - ``clu_recv_ready``
     - in
     - 8
     - clk
     - cluster k takes the presented word at the next edge
   * - ``srf_rd_in_valid``, ``srf_rd_in_data``
     - in
     - 8, 2048
     - clk
     - SRF read lane from the SRF (north)
   * - ``srf_rd_out_valid``, ``srf_rd_out_data``
     - out
     - 8, 2048
     - clk
     - SRF read lane to the clusters (south)
   * - ``srf_wr_in_valid``, ``srf_wr_in_data``
     - in
     - 8, 2048
     - clk
     - SRF write lane from the clusters (south)
   * - ``srf_wr_out_valid``, ``srf_wr_out_data``
     - out
     - 8, 2048
     - clk
     - SRF write lane to the SRF (north)
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``
     - 
     - 
     - aclk
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - 
     - 
     - aclk
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - 
     - 
     - aclk
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``
     - 
     - 
     - aclk
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - 
     - 
     - aclk
     - AXI4-Lite read data
   * - ``irq``
     - out
     - 1
     - aclk
     - interrupt, level, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 
     - scan shift enable, scan test mode; both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - 
     - scan chains; bits ``[4k +: 4]`` are tile k's, bits ``[35:32]`` the top's

The ``s_axi_*`` ports follow the AXI4-Lite protocol. ``s_axi_awprot`` and
``s_axi_arprot`` are ignored. Before scan insertion ``scan_out`` is driven low.

Cluster send port
-----------------

A word is transferred from cluster k at every rising edge of ``clk`` at which
``clu_send_valid[k]`` and ``clu_send_ready[k]`` are both high. The cluster may
change ``clu_send_valid``, ``clu_send_cond`` and ``clu_send_data`` in any cycle
in which the word is not transferred. ``clu_send_ready`` comes from a register
and is the same on all eight clusters. It is high exactly in the cycles before
the edges at which the sequencer applies a non-idle microcode step.

Cluster receive port
--------------------

A word is taken by cluster k at every edge at which ``clu_recv_valid[k]`` and
``clu_recv_ready[k]`` are both high. Once ``clu_recv_valid[k]`` is high it stays
high, with the same data, until the word is taken. Words reach each cluster in
the order of the edges at which they were sent, and a cluster receives at most
one word from each step.

A cluster must never make ``clu_recv_ready`` wait for ``clu_send_ready``. The
unit holds the exchange until a stalled cluster has taken its backlog, so a
cluster that waits for ``clu_send_ready`` before it takes a word can deadlock
the unit.

Exchange latency
----------------

A word that is sent at edge n and finds its receive path empty is presented
at the receive port after edge n+5-1, so the cluster can take it at edge
n+5. The path is empty when every earlier word for the same cluster has been
taken at edge n+4 or earlier. The latency is five cycles for every pattern
and every pair of clusters. Spill never changes the order of words, only when
they are presented.

SRF lanes
---------

Each tile carries one lane each way through exactly one register.
``srf_rd_out_valid[k]`` after edge e equals ``srf_rd_in_valid[k]`` before edge
e, and ``srf_rd_out_data[256k +: 256]`` after edge e equals
``srf_rd_in_data[256k +: 256]`` before edge e whenever that valid was high.
While the valid is low the output data holds its last value and has no
meaning. The write lane ``srf_wr_*`` behaves the same from south to north. The
SRF lanes run whether or not the exchange runs. ``rst_n`` clears both valids.

Microcode
---------

The microcode SRAM holds 256 steps of 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - ``mode``
     - 0 idle, 1 permutation, 2 broadcast, 3 conditional
   * - [3d+4:3d+2]
     - ``src[d]``
     - for d = 0 to 7; permutation: the source of destination d
   * - [4:2]
     - ``src[0]``
     - broadcast: the source for every destination; conditional: ``base``
   * - [31:26]
     - reserved
     - written as zero, ignored, read back as stored

A step applies to the words sent at one edge.

* Idle: no word is sent; ``clu_send_ready`` is low before that edge.
* Permutation: destination d receives the word of source ``src[d]`` if that
  source sent one. A source may feed several destinations. A word that no
  destination selects is dropped.
* Broadcast: every destination, the source included, receives the word of
  source ``src[0]`` if it sent one.
* Conditional: the sources that sent a word with its condition bit high are
  ranked in order of index, j = 0, 1, ... The word of rank j goes to
  destination (``base`` + j) mod 8. Other destinations receive nothing.

A source with ``clu_send_valid`` low in a step sends nothing and counts as a
false condition. A destination that receives nothing in a step sees a bubble.

Sequencer
---------

``CTRL.START`` starts the program at ``PROG_START``. The sequencer applies
steps ``PROG_START`` to ``PROG_END`` in order, wrapping from 255 to 0, and
then starts again at ``PROG_START`` until it has made ``PROG_LOOPS`` passes.
``PROG_LOOPS`` = 0 repeats until ``CTRL.STOP``. At most one step is applied at
each edge, and without a hold the sequencer consumes one step, idle or not,
at every edge while it runs. While a tile asks for a hold the sequencer inserts hold cycles, in
which ``clu_send_ready`` is low and no step is consumed. An idle step is
consumed with ``clu_send_ready`` low. The j-th edge at which
``clu_send_ready`` is high therefore applies the j-th non-idle step of the
program, loops unrolled. ``CTRL.STOP`` ends the program after the step in
progress. When the program ends, ``STATUS.RUNNING`` falls and
``IRQ_STATUS.PROG_DONE`` is set. Words already sent are still delivered.

Registers
---------

All registers are 32 bits at word-aligned offsets of the 4 KiB register
space. Reserved bits read as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x49435801
     - unit identifier and version
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - [0] ``START``, [1] ``STOP``, [2] ``BIST_START``; write 1 to act; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000FF40
     - [0] ``RUNNING``, [1] ``HOLDING``, [2] ``BIST_BUSY``, [3] ``BIST_DONE``,
       [4] ``BIST_FAIL``, [5] ``UCODE_LOADED``, [6] ``ALL_EMPTY``,
       [15:8] ``TILE_EMPTY`` (one per tile)
   * - 0x00C
     - ``PROG_START``
     - RW
     - 0
     - [7:0] first step
   * - 0x010
     - ``PROG_END``
     - RW
     - 0
     - [7:0] last step
   * - 0x014
     - ``PROG_LOOPS``
     - RW
     - 0
     - [15:0] passes; 0 repeats until ``STOP``
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``PROG_DONE``, [1] ``BIST_DONE``, [2] ``CMD_ERROR``
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0], one per ``IRQ_STATUS`` bit
   * - 0x020
     - ``BIST_RESULT``
     - RO
     - 0
     - [7:0] spill SRAM k failed, [8] microcode SRAM failed
   * - 0x400 to 0x7FC
     - ``UCODE[i]``
     - RW
     - none
     - microcode step i at offset 0x400 + 4i

A tile is empty when it holds no word for its cluster in its receive path,
FIFO, spill store or port register, and no step is in its pipeline. An idle
step or a hold cycle does not count as a step here.
``ALL_EMPTY`` is the AND of the eight ``TILE_EMPTY`` bits.

Responses
---------

An access to an offset outside the map gets DECERR. A refused access gets
SLVERR and changes nothing. Every other access gets OKAY.

.. list-table::
   :header-rows: 1

   * - Access
     - Refused (SLVERR) when
   * - write to ``ID``, ``STATUS`` or ``BIST_RESULT``
     - always
   * - write to ``PROG_START``, ``PROG_END``, ``PROG_LOOPS``
     - ``RUNNING``
   * - write or read of ``UCODE[i]``
     - ``RUNNING`` or ``BIST_BUSY``; a write also when ``s_axi_wstrb`` is not 0xF
   * - ``CTRL.START``
     - ``RUNNING``, ``BIST_BUSY`` or not ``UCODE_LOADED``
   * - ``CTRL.BIST_START``
     - ``RUNNING``, ``BIST_BUSY`` or not ``ALL_EMPTY``
   * - ``CTRL.STOP``
     - never; it does nothing when the sequencer is stopped

A write to ``CTRL`` with more than one command bit set is refused. Command
bits count only when ``s_axi_wstrb[0]`` is set. A refused
``CTRL`` command also sets ``IRQ_STATUS.CMD_ERROR``. ``CTRL`` and
``IRQ_STATUS`` act only when ``s_axi_wstrb[0]`` is set, and a ``CTRL`` write
with no command bit set gets OKAY and does nothing. Byte strobes select the
bytes written in the other RW registers. Address bits [1:0] are ignored. A
read that gets SLVERR or DECERR returns zero data.

``STATUS.HOLDING`` is high in a cycle in which the sequencer inserts a hold.
It is low while the sequencer is stopped, even while a backlog is still
delivered.
``BIST_START`` clears ``BIST_DONE``, ``BIST_FAIL`` and ``BIST_RESULT``.

Any microcode write sets ``UCODE_LOADED``. A BIST run and ``rst_n`` clear it,
because the march overwrites the SRAM and a core reset can interrupt a load.
A started BIST run tests all nine SRAMs with March C-, sets ``BIST_DONE``,
``BIST_FAIL`` and ``BIST_RESULT``, and sets ``IRQ_STATUS.BIST_DONE``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write valid in the same cycle
     - the port serves one access at a time, the write first; once
       ``AWVALID`` is seen the port waits for ``WVALID`` and leaves
       ``ARVALID`` waiting; a read whose ``ARVALID`` is seen alone at an idle
       edge is served first, even if ``AWVALID`` rises before its handshake
   * - a second access while one is in progress
     - waits; ``AWREADY`` and ``ARREADY`` stay low until the response of the
       first has been accepted
   * - microcode write or read while the sequencer runs or BIST is busy
     - SLVERR, nothing written; the sequencer and BIST never wait
   * - ``START`` while BIST is busy, or ``BIST_START`` while running
     - SLVERR and ``CMD_ERROR``; nothing starts
   * - ``BIST_START`` while a store or FIFO holds words
     - SLVERR and ``CMD_ERROR``; no SRAM is touched
   * - ``STOP`` and a hold in the same cycle
     - the sequencer stops; the hold still ends when the backlog is delivered
   * - an arrival and a refill read at one spill store in one cycle
     - the arrival writes; the read waits for a cycle without an arrival
   * - ``IRQ_STATUS`` clear and a new event in the same cycle
     - the event wins and the bit stays set

Resets
------

Both resets are synchronous and active low. They may be asserted in any cycle,
alone or together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Clears the exchange, every FIFO and store (their words are lost), the
       sequencer, BIST, the SRF valids, all registers but ``ID`` and the
       microcode SRAM contents, and ``UCODE_LOADED``. ``clu_send_ready``,
       ``clu_recv_valid`` and the SRF valids are low from the second edge
       after ``rst_n`` is sampled low until the unit has left reset.
       The register port keeps running: while the core is in reset it holds
       off new accesses with ``AWREADY`` and ``ARREADY`` low, and an access
       that was already accepted completes with exactly one response, SLVERR
       if its result was lost.
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - Clears the AXI4-Lite port and ``irq``. An access in progress is
       abandoned without a response, as AXI requires of a reset master and
       slave. While ``aresetn`` is low, and until the next access is
       answered, ``s_axi_bresp`` and ``s_axi_rresp`` read OKAY and
       ``s_axi_rdata`` reads zero. The exchange, SRF lanes, sequencer and registers behind the
       port are not affected.

The first access after either reset ends may be issued in the first ``aclk``
cycle after ``aresetn`` is high and the core has left reset. The core leaves
reset at most 8 ``clk`` cycles after ``rst_n`` rises, and ``clu_send_ready``
stays low until a program is started.
