Microcode writes across rst_n, and the cost of stalls that spill
================================================================

Two tests were added to the testbench at 8716c33 and run on the RTL of
741fb33 (before the register-file change) and of e33c08d (after it). Each
runs inside an existing bench run, because ``signoff`` allows twelve:
``+test=reset_core,reset_ucode +seed=7`` and ``+test=stalls,spill_cost
+seed=5``.

Microcode write against rst_n
-----------------------------

``reset_ucode`` places the first ``clk`` edge that samples ``rst_n`` low at
every offset from -4 to +8 edges from the edge at which the ``clk`` side
accepts a write, with the sequencer stopped and BIST idle, and reads the
word back after the reset. On 741fb33 it fails at the accepting edge::

   BENCH FAIL UCODE[46] write answered SLVERR with rst_n low at accept +0, word reads 0170a5d3, expected the old 01d5dafb

The accept was evaluated with ``core_in_reset`` still low, the SRAM was
written at the next edge, and the ``aclk`` side, seeing the core in reset
before the acknowledge, answered SLVERR. From e33c08d the write's SRAM
enable is set at the edge after the accept and only with the core still out
of reset, so such a write has no effect.

.. list-table::
   :header-rows: 1

   * - Offset from the accept
     - ``UCODE[i]``, 741fb33
     - ``UCODE[i]``, e33c08d
     - ``PROG_START``, e33c08d
   * - -4
     - OKAY, new word (held off until after the reset)
     - same
     - OKAY, new value (held off)
   * - -3 to -1
     - SLVERR, old word
     - same
     - SLVERR, reset value
   * - 0
     - SLVERR, new word (fault)
     - SLVERR, old word
     - OKAY, reset value
   * - +1 to +8
     - OKAY, new word
     - same
     - OKAY, reset value

The test passes on e33c08d at seeds 1 to 30. A register write is
acknowledged at its accepting edge, so at offset 0 it gets OKAY and the
reset then clears the register, as ``doc/interface.rst`` (Resets) states.

Stall cost
----------

``spill_cost`` stalls one cluster for s cycles under broadcasts from every
other cluster and then under random permutations, so that every step brings
it a word, and counts the exchange cycles lost until its backlog is
delivered. The same figures came from both RTL commits and both traffics,
at seeds 1 to 30 (``FIFO_DEPTH`` 14):

.. list-table::
   :header-rows: 1

   * - s
     - 1 to 13
     - 14
     - 15
     - 19
     - 40
     - 100
   * - cycles lost
     - s
     - 17
     - 18
     - 22
     - 43
     - 103

A stall that spills costs 3 cycles more than its length, 17 - ``FIFO_DEPTH``
in general (``doc/spec.rst``, Hold request; design review 56). The test
asserts that rule exactly. It fails on a planted change to the hold request
(one more word counted while the store holds words), on which the older
``stalls`` test still passes::

   BENCH FAIL stalls of cluster 7 under broadcast that cost other than the rule: 14 (18, expected 17) 15 (19, expected 18) 19 (23, expected 22) 40 (44, expected 43) 100 (104, expected 103)

The rule is not mended. The first hold cycle reaches the tile 13 cycles
after its cluster is ready again, every arrival until then goes to the
store, and the first refilled word reaches the port 5 cycles after its
read, so the port register and FIFO would have to carry the cluster for 17
cycles against 15. Hold cycles already on their way when the cluster is
ready again would close the gap, but a tile can ask for them only by
holding the exchange as soon as its store takes a word, which would stop
the exchange at every stall that spills. The full-load workload needs four
stores written every cycle at eight words per cycle (design review 8), so
that change was not made.

The whole bench (12 runs) passed at 8716c33 with both tests:
``signoff run signoff/icx.toml --only lock,design,bench`` gave bench 16 of
16 items passed, and the tile's configuration passed as well.
