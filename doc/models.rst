Protocol models
===============

The spill store and the receive path of a tile are checked with two Murphi
models. Both are synchronous. One rule fires per clock edge, its parameters
are the inputs of that cycle, and every register is computed from the values
before the edge. Words carry a sequence number that is rebased to zero at
each take, so the number of a correct word is always its distance from the
cluster and the data adds no states. Fields of empty registers, FIFO entries
and store addresses are undefined, and the models fail on any read of an
undefined value. Both follow the placement, refill and hold rules of the
Exchange unit specification (Receive FIFO, spill store and hold, and Hold
request).

You run both with ``make model``, which installs the Debian package
``rumur`` if it is missing and calls ``scripts/run_models.sh``. The script
fails if ``rumur`` is missing. It builds each verifier with
``cc -O2 -mcx16``, runs it on two threads with a limit of 300 s, and prints
one PASS or FAIL line per run and a closing count. ``MODEL_THREADS`` and
``MODEL_TIME_LIMIT`` change the thread count and the limit. Logs and
verifiers are kept in ``build/models``.

Spill messages
--------------

``model/murphi/spill.m`` contains the requests and responses between one
tile and its spill slice. The tile has the port register, the FIFO with a
filled bit per entry, the store pointers and count, its request register and
a read pipe of four stages that carries the FIFO entry reserved by each read.
The slice has a request register, the SRAM and a response register, so a
read loaded at edge t is answered at t+4, in the cycle in which it leaves the
tile's read pipe. The register port can start and stop the sequencer and
start BIST, which takes the SRAM for one cycle per address.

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
   * - Read latency
     - 4 cycles
   * - BIST cycles
     - one per store address

A refill read reserves the FIFO tail entry when it is issued, and its
response is written to the entry that the read pipe carries. The FIFO count
includes reserved entries, so a word that arrives with the store empty is
placed behind them, and the port register loads only from a filled head
entry. The cluster's ``clu_recv_ready`` is free in every cycle. A word is
offered only while the sequencer runs and the store has room for every step
in flight, because the hold that guarantees this is checked in the second
model.

The model fails on any of these:

* a read response in a cycle in which no read leaves the tile's read pipe,
  or a read that leaves it without a response
* a count of reserved FIFO entries that differs from the reads in flight
* a spill request that reaches the slice while BIST runs
* a tile access and a BIST access in one cycle
* a word that arrives while BIST runs
* a read of an address that holds no spilled word (a free or march-written
  address)
* a word taken out of order, or an older word left behind a taken one
* overflow of the FIFO or the store
* a state from which the tile can no longer empty (liveness, so loss and
  deadlock both show here)

Receive pipeline
----------------

``model/murphi/receive.m`` follows one tile cycle by cycle, together with the
sequencer's hold decision. A step leaves the sequencer's decision register,
passes ``DOWN_STAGES`` registers to the tile's control registers and then the
send, capture, optional spine and receive registers, so a word is placed at
edge n+3 and can be taken at n+4. The tile's hold request is computed and
registered every cycle, travels ``UP_STAGES`` edges to the sequencer, and the
sequencer inserts a hold when the request exceeds the holds it issued within
the loop delay. The spill slice is a read delay of four cycles, because its
message rules are checked in the first model.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Exchange latency ``L``
     - 4 and 5, one run each
   * - FIFO entries
     - 2, and 5 in the drain runs
   * - Loop delay ``K`` (``DOWN_STAGES`` + ``UP_STAGES``)
     - 1 + 1
   * - Hold margin
     - ``L`` + ``K`` + 2 (8 at ``L`` = 4, 9 at ``L`` = 5)
   * - Near full raised at
     - 2 stored words
   * - Store entries
     - near-full count + hold margin (10 at ``L`` = 4, 11 at ``L`` = 5)
   * - Longest cluster stall
     - 3 cycles
   * - Read latency
     - 4 cycles
   * - Drain bound (``DRAIN_BOUND``)
     - 25 cycles at ``L`` = 4, 21 at ``L`` = 5

Near full is raised at two stored words so that the model reaches it within
a few cycles. The store above that count is the hold margin of the
specification, and the RTL keeps the same margin below its 256 entries.

Each cycle the sequencer's step either carries a word for this tile or a
step that brings it nothing, unless the sequencer holds. The cluster obeys
the rule that ``clu_recv_ready`` never waits on ``clu_send_ready``
(Interface, Cluster receive port), modelled as a stall of at most three
cycles at a time.

The model fails on a word taken out of order or lost, overflow of the FIFO or
the store, a read in flight without a FIFO entry, an arrival and a refill read
at the store in one cycle, a stored word in either of the two spare entries
of the hold margin, and on either liveness property: the backlog can always
be delivered, and the sequencer can always issue a word again. With
``DRAIN_CHECK`` on, it also fails when a backlog is left after
``DRAIN_BOUND`` consecutive cycles with ``clu_recv_ready`` high.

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
     - 57,096
     - 3 s
   * - ``receive_l4``
     - no error
     - 564,225
     - 18 s
   * - ``receive_l5``
     - no error
     - 1,690,771
     - 61 s
   * - ``receive_drain_l4``
     - no error, FIFO 5, bound 25
     - 360,359
     - 11 s
   * - ``receive_drain_l5``
     - no error, FIFO 5, bound 21
     - 1,096,814
     - 39 s
   * - ``spill_stale_empty``
     - word arrives while BIST runs
     - 26
     - 0 s
   * - ``spill_refill_on_take``
     - liveness failure
     - 57,888
     - 6 s
   * - ``spill_fill_newest``
     - reserved entries differ from the reads in flight
     - 3,200
     - 0 s
   * - ``receive_shared_store``
     - store shared in one cycle
     - 859
     - 0 s
   * - ``receive_no_spare``
     - spare store entry written
     - 22,503
     - 0 s
   * - ``receive_drain_short``
     - backlog left after 24 ready cycles
     - 310,784
     - 4 s

The last six runs plant one known fault each (the ``DEFECT`` constant, or a
drain bound one cycle short) and pass only when the verifier reports exactly
the expected error, so a model that has stopped checking, or that fails for
another reason, shows up as a failure. Their state counts vary a little from
run to run, because the two threads race to the first error.

Decisions
---------

The rules that the first versions of the models had to fix are now taken by
the Exchange unit specification, and the models follow it:

* the port register's refill from a filled FIFO head, FIFO room judged before
  the edge, the FIFO entry reserved by a refill read, and a store address
  freed when its read is issued (Receive FIFO, spill store and hold)
* the backlog and the near-full margin of ``L`` + ``K`` + 2 (Hold request)
* the empty flag and the start of BIST only when no step is in flight (Tile
  control ports, Sequencer timing)

The models decide nothing further. Their sizes are their own and are given
with each model.

Findings
--------

The earlier placement rule kept a backlog alive. A word that arrived while a
read was in flight went to the store, so with sparse traffic one word was
always in the read loop and every later word took about L + 5 cycles. The
reserved FIFO entry removes this case.

The backlog clears while the cluster stays ready only when the FIFO is at
least as deep as the read latency. With a shallower FIFO, hold cycles reach
the tile while the port register waits on a read response, so they remove no
word, and words sent between the holds refill the store. The table gives the
shortest drain bound that passes at a read latency of 4. The runs at depths 2
to 4 were made once by hand with the script's settings changed and are not
part of the script.

.. list-table::
   :header-rows: 1

   * - FIFO entries
     - ``L``
     - Passes at
     - Fails at
   * - 5
     - 4
     - 25 cycles
     - 24 cycles
   * - 5
     - 5
     - 21 cycles
     - 20 cycles
   * - 4
     - 4
     - 25 cycles
     - 24 cycles
   * - 3
     - 4
     - none found
     - 60 cycles
   * - 2
     - 4
     - none found
     - 60 cycles

These bounds are in cycles of the model, with a loop delay of 2 and near full
at two words, so they do not carry over to the RTL as figures. The RTL's
FIFO of 14 entries meets the condition on depth.

At a near-full count of 2, exactly ``L`` + ``K`` words reach the store after
near full is registered. A margin of ``L`` + ``K`` therefore fills the store
to its last entry (run ``receive_no_spare``), and the two spare entries of
the specification's margin are never written.

A read response that fills the newest FIFO entry instead of the entry that
its read reserved is found within a few thousand states by the count of
reserved entries. With that invariant removed, it still shows as a liveness
failure after 69,352 states, because the reserved entry is never filled and
the port register waits on it.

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
#. Arrival behind a reserved entry. Spill one word, make the cluster ready so
   that its refill read is issued, and send the tile a word in the next
   cycle. The new word must join the FIFO behind the reserved entry, and the
   spilled word must be presented first.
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
* Sizes. The spill model has a store of 4 entries and a FIFO of 2. The
  receive model has a store of 10 or 11, a FIFO of 2 or 5 and a loop delay
  of 2. The RTL's loop delay of 6, store of 256 and FIFO of 14 are not run,
  and no drain bound is derived for them.
* The receive model writes a read response into the first reserved entry
  instead of the entry recorded with the read. The two are the same because
  responses return in order, and the spill model records the entry as the
  RTL does.
