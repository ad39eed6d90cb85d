BIST reset from a closed root gate
==================================

The four-state reset simulation (``scripts/fourstate_check.sh``, Icarus
Verilog 13.0) gained case ``bist`` at b5410ec. You run it with ``make
fourstate``, and CI runs it with the other four cases.

What the case does
------------------

Every register starts unknown. The BIST's root-gate enable
(``u_bist.gate_enable_q``) is held at 0 and its state on the last drain
cycle of a run (``DRAIN``, drain count 0) until the BIST's own reset,
``bist_rst_n`` from the reset block, is known low; the hold ends at the next
falling edge (edge 4). Both resets are then released as in case ``both``,
and the case checks at the ports of ``icx``:

.. list-table::
   :header-rows: 1

   * - Check
     - Expected
   * - ``STATUS`` 20 edges after both resets
     - 0x0000FF40 (all tiles empty, BIST idle)
   * - ``BIST_RESULT`` after reset
     - 0
   * - ``irq`` after reset and before each BIST start
     - low
   * - two BIST runs with ``IRQ_ENABLE`` = 0x2
     - ``irq`` after each, ``STATUS`` 0x0000FF48, ``BIST_RESULT`` 0
   * - edges from the ``CTRL`` write's response to ``irq``
     - the same for the first run as for the second

Why the other benches miss this fault
-------------------------------------

With the reset value of ``gate_enable_q`` removed (``icx_bist.sv`` line 54),
the Verilator bench still passes: it starts every register at zero and may
not reach inside the design, and from zeros the gate starts closed with the
registers behind it already at their reset values. The other four-state
cases also pass, because the unknown ``bist_rst_n`` of the first edge makes
the enable unknown, and the gated clock's rise from 0 to X resets the state.
Holding the state until ``bist_rst_n`` is known removes that X edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - b5410ec, ``--out build/fs_rec``
     - PASS 5 cases; case ``bist``: 5,283 samples, each BIST run 2,569 edges
   * - b5410ec, ``--plant bist-gate``
     - FAIL 1 of 5 cases (``both``, ``core``, ``axi``, ``pulse`` pass)

Excerpt of the planted run. Of its 56 failed checks, 53 are unknown
samples of ``spill_rsp_valid`` from edge 23, of which the first 20 are
printed; the BIST's other gated registers, ``bist_enable`` among them, are
never reset with the fault and stay unknown::

   fourstate: planted fault, the reset of gate_enable_q is removed in build/fs_rec_plant/rtl/icx_bist.sv
   fourstate: edge 43: STATUS after reset is 0000ff48, expected 0000ff40
   fourstate: edge 67: irq before the first BIST run is 1
   fourstate: edge 2715: length of the first BIST run is 1 edges, the second 2569
   fourstate: case bist FAIL, 56 failed checks in 2715 samples
   fourstate: FAIL 1 of 5 cases (3 s)
