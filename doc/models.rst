Protocol models
===============

The spill store and the receive path of a tile are checked with two Murphi
models before their RTL is written. Both are synchronous. One rule fires per
clock edge, its parameters are the inputs of that cycle, and every register
is computed from the values before the edge. Words carry a sequence number
that is rebased to zero at each take, so the number of a correct word is
always its distance from the cluster and the data adds no states. Fields of
empty registers, FIFO entries and store addresses are undefined, and the
models fail on any read of an undefined value.

You run both with ``make model``, which calls ``scripts/run_models.sh``. The
script needs the Debian package ``rumur`` and fails if it is missing. It
builds each verifier with ``cc -O2 -mcx16``, runs it on two threads with a
limit of 300 s, and prints one PASS or FAIL line per run and a closing count.
Logs and verifiers are kept in ``build/models``.

Spill messages
--------------

``model/murphi/spill.m`` contains the requests and responses between one
tile and its spill slice. The tile has the port register, the FIFO, the
store pointers and count, a count of reads in flight and its request
register. The slice has a request register, the SRAM and a response register,
so a read loaded at edge t is answered at t+4. The register port can start
and stop the sequencer and start BIST, which takes the SRAM for one cycle per
address.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Store entries
     - 4
   * - FIFO entries
     - 2
   * - Steps between the sequencer and the tile
     - 2
   * - BIST cycles
     - one per store address

The cluster's ``clu_recv_ready`` is free in every cycle. A word is offered
only while the sequencer runs and the store has room for every step in
flight, because the hold that guarantees this is checked in the second
model.

The model fails on any of these:

* a read response with no read outstanding;
* a spill request that reaches the slice while BIST runs;
* a tile access and a BIST access in one cycle;
* a word that arrives while BIST runs;
* a read of an address that holds no spilled word (a free or march-written
  address);
* a word taken out of order, or an older word left behind a taken one;
* overflow of the FIFO or the store, or FIFO room short of the reads in
  flight;
* a state from which the tile can no longer empty (liveness, so loss and
  deadlock both show here).

Receive pipeline
----------------

``model/murphi/receive.m`` follows one tile cycle by cycle, together with the
sequencer's hold decision. A step leaves the sequencer's decision register,
passes ``DOWN_STAGES`` registers to the tile's control registers and then the
send, capture, optional spine and receive registers, so a word is placed at
edge n+3 and can be taken at n+4. The tile's hold request is computed and
registered every cycle, travels ``UP_STAGES`` edges to the sequencer, and the
sequencer inserts a hold when the request exceeds the holds it issued within
the loop delay. The spill slice is a read delay of four cycles, its message
rules having been checked in the first model.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Exchange latency ``L``
     - 4 and 5, one run each
   * - FIFO entries
     - 2
   * - Loop delay (``DOWN_STAGES`` + ``UP_STAGES``)
     - 1 + 1
   * - Words in flight after a request is seen
     - loop delay + ``L``
   * - Store entries
     - words in flight + 2 (8 at ``L`` = 4, 9 at ``L`` = 5)
   * - Longest cluster stall
     - 3 cycles
   * - Read latency
     - 4 cycles

Each cycle the sequencer's step either carries a word for this tile or a
step that brings it nothing, unless the sequencer holds. The cluster obeys
the rule that ``clu_recv_ready`` never waits on ``clu_send_ready``, modelled
as a stall of at most three cycles at a time.

The model fails on a word taken out of order or lost, overflow of the FIFO or
the store, a read in flight without a FIFO entry, an arrival and a refill read
at the store in one cycle, and on either liveness property: the backlog can
always be delivered, and the sequencer can always issue a word again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - States
     - Time
   * - ``spill``
     - no error
     - 25,852
     - 2 s
   * - ``receive_l4``
     - no error
     - 451,385
     - 14 s
   * - ``receive_l5``
     - no error
     - 1,383,367
     - 46 s
   * - ``spill_stale_empty``
     - word arrives while BIST runs
     - 
     - 
   * - ``spill_refill_on_take``
     - liveness failure
     - 
     - 
   * - ``receive_shared_store``
     - store shared in one cycle
     - 
     - 

The last three runs plant one known fault each (the ``DEFECT`` constant) and
pass only when the verifier reports it, so that a model which has stopped
checking shows up as a failure.

Decisions
---------

These were left open by the specification and were fixed to make the models
run. The RTL must follow them.

* The port register loads from the FIFO head whenever it is empty, not only
  when its word is taken. Otherwise a read response that lands in an empty
  FIFO behind an empty port register is never delivered.
* The FIFO's room is judged on the count before the edge, without the pop of
  the same edge, to keep ``clu_recv_ready`` off that path. This costs a spill
  at worst.
* A read reserves its FIFO entry when it is issued, and the response fills it.
  A word that arrives with the store empty joins the FIFO behind the reserved
  entries, even while reads are in flight. The specification sends such a
  word to the store, which is kept in the first model.
* A store address is free again when its read is issued. A write to it can
  follow at once, because the slice keeps both in order.
* ``ctl_empty`` counts reads in flight and steps in the tile's pipeline.
* BIST starts only once the sequencer has been stopped long enough for its
  last step to reach every tile and for ``ctl_empty`` to register it (two
  edges in the model, the control pipeline plus one in the RTL).
* The hold request counts a reserved FIFO entry as a word of the backlog and
  does not count the word in the port register.
* Near full is the store count plus the words in flight reaching the store
  size. The store must be larger than that count, or near full never clears
  and the exchange stops.

Findings
--------

The specification's placement rule keeps a backlog alive. A word that
arrives while a read is in flight goes to the store, so with sparse traffic
one word is always in the read loop and every later word takes about L + 5
cycles. The reserved FIFO entry above removes this case.

Even with that change, at a FIFO of 2 and a read latency of 4 the backlog
need not clear while the cluster stays ready. Hold cycles reach the tile
while the port register waits on a read response, so they remove no word,
and words the program sends between the holds refill the store. The
``DRAIN_CHECK`` constant turns on the check that finds this (the backlog must
be empty after 30 ready cycles). It fails at these sizes and is off. It is
expected to hold once the FIFO is deeper than the read latency, which the
planned depth of 12 is, but no run at that depth has been made.

Counterexamples as bench tests
------------------------------

Each trace below is a sequence that the testbench must drive on the RTL,
checking order, data and the latency of every word.

#. Stop and BIST back to back. Start a program, let a step for one tile leave
   the sequencer in the same cycle as ``CTRL.STOP``, and write
   ``CTRL.BIST_START`` at the earliest cycle. BIST must be refused or start
   only after the word has been delivered, and it must never overwrite it.
#. Response into an empty receive path. Stall the cluster until two words
   are in the FIFO and one is spilled, make it ready until the FIFO is
   empty, and keep it ready while the spilled word returns. The word must be
   presented in the cycle after its response lands.
#. Arrival against a refill read. Spill a word, then send the tile a word in
   exactly the cycle in which its refill read would be issued. The arrival
   must be written and the read must follow in the next cycle without an
   arrival.
#. Sparse words behind a read. Spill one word, release the cluster, and send
   the tile one word every four to five cycles so that each arrives while
   the previous one is in the read pipe. Once the read pipe is empty every
   word must again take ``L`` cycles.
#. Holds while the port waits. Stall for three cycles with a word every
   cycle so that the store is used, release the cluster, and send words in
   the cycles between holds. The bench reports the cycles until the latency
   is back to ``L``, at the RTL's FIFO depth.

What the models leave out
-------------------------

* One tile only, so the sequencer's largest request is this tile's own, and
  other tiles' holds are not seen.
* Idle microcode steps, which the tile cannot tell from a hold. Counting them
  as holds would only lower the request.
* The spill slice's gates, the collar's compare and the march order. BIST is
  one write per address.
* Resets, scan and the register port crossing. Commands act in one edge.
* Sizes. The store has 4 entries in the first model and 8 or 9 in the
  second, the FIFO 2, the loop delay 2. The real loop delay and the store of
  256 are not run.
* A bound on the drain time, as described under findings.
