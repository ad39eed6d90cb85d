Testbench and mutants
=====================

``signoff run`` with ``--only lock,design,bench`` and then with mutants, at
both levels. The tile is tested where it stands in the top's testbench
(``dut.u_tile0``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 56 s
   figures: bench_words_per_cycle=8 bench_spill_write_duty=0.495 bench_window_start_ns=627.59 bench_window_end_ns=790.39 bench_stall_cost_cycles=1

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``bench-0baa30c``, top
     - 0baa30c
     - 12 runs pass; 8.0 words per cycle, spill-write duty 0.495
   * - ``mutants-7aea36b``, top
     - 7aea36b
     - mutants pass (443 s)
   * - ``mutants-7aea36b``, tile
     - 7aea36b
     - mutants pass (146 s)

An earlier run on the RTL of commit 82b3984 found the only RTL fault seen by
the testbench so far. In the ``spill`` run (seed 6) a cluster held
``clu_recv_ready`` low until the hold stopped the exchange, but 271 words had
been accepted for it against 269 places (port register, FIFO of 12, store of
256), and after the release the first word read back from the store was
wrong. The near-full margin of 8 words was smaller than the loop of the
sequencer; commit 7aea36b sets it to L + K + 2 = 12, after which the same run
holds at 269 words and delivers every word in order.

Every stall of 1 to 4 cycles, on each cluster, cost exactly its own length in
exchange cycles (``bench_stall_cost_cycles``), the counted hold of the
specification (Hold request).

The survivors of the mutant runs are listed in the README.
