Top placement, planned spine repeaters
======================================

The second top placement added a planned repeater step for the spine
(``flow/top/spine_repeaters.tcl``, run before resizing) and held ``scan_en``
at 0 in the flow's functional constraints, with the sequencer's hold maximum
already removed from the RTL (commit 0baa30c). Timing was read at the slow
corner after detailed placement, with estimated wires and no repair.

.. code-block:: text

   Spine, tile 0 to tile 7, slow corner, placed with estimated wires
   bits measured        130
   worst wire delay     556.5 ps (u_tile0/spine_out_valid to u_tile7/spine_in_valid[0], 7 repeaters)
   median wire delay    530.8 ps
   budget               560.0 ps, margin 3.5 ps
   on M4 only          worst 463.2 ps, median 444.3 ps
   on M6 only          worst 357.6 ps, median 345.6 ps

The step finds the 1,040 nets on the ``u_tile*/spine_out*`` pins, removes the
buffers that global placement put on them, and splits each into an east and
a west chain from the source pin. A BUFx12f (LVT) sits at the pin and then
one every tile pitch (107.568 um), and each tile's tap joins the segment it
falls in. The optimum spacing sqrt(2 (t0 + R Cin) / (r c)) is 95 um on M4 and
130 um on M6 from the platform's RC and the buffer's slow-corner Liberty
(R about 0.45 kOhm, t0 about 16.5 ps, Cin 2.26 fF), so the tile pitch is
within 1.2% of the best delay per um on either layer. The repeaters (8,320)
are kept from repair. The step stops unless it finds exactly 1,040 nets of
eight tile inputs each; with one tap disconnected it stopped with
``FLW-0407 ... reaches 7 tile inputs, not 8``.

.. list-table::
   :header-rows: 1

   * - Placed, SS, before repair
     - First pass (``top-place-7aea36b``)
     - This pass (``top-place-0835201``)
   * - WNS / TNS
     - -840.1 / -13,400 ps
     - -85.3 / -228.9 ps
   * - Spine, worst / median
     - 790.2 / 765.4 ps
     - 556.5 / 530.8 ps
   * - Microcode SRAM address, worst slack
     - -98 ps
     - +53.2 ps
   * - Design area
     - 51,467 um2
     - 52,952 um2 (34%)

All the remaining violators end at the BIST collars' fail flags in the spill
slices farthest from the centre (-85.3, -66.1, -40.5 and -37.0 ps). Synthesis
merges the nine collars' equal expect registers into one at the centre, which
then fed every read bit's compare across the die. The collar now reduces the
read word at the SRAM and lets the expect bit select the result (commit
4e8ac1d), so that only one select per collar hangs on the shared register.

The third placement (``top-place-4e8ac1d``) on that RTL cleared the fail
flags. The spine read 556.3 ps worst and 531.0 ps median. Twenty endpoints
remain, all write-data pins of spill SRAMs 5 and 7:

.. code-block:: text

   g_slice[7].u_slice.u_sram.u_sram/wd_in[9] (fakeram_256x128)  739.80  769.56  -29.76 (VIOLATED)
   worst slack max -58.77
   tns max -4644.25

Under BIST each collar selects the one background bit for all 128 write-data
pins, and that bit comes from a single register at the centre, the same
merging as above. Loading the background through each slice's own request
data register, whose other input is the tile's word, keeps synthesis from
merging it; the collar's enable, write and address must then be delayed one
cycle to match. That change is not made yet.

The estimate uses the platform's average signal wire, which is slower than
either trunk layer, so the reserved centre register is not taken: the spine
meets its share by 3.5 ps on that estimate and by 97 ps on M4. The trunks are
not yet bound to M4 and M6 in global routing, so the spine must be measured
again on routed parasitics, where the decision is final.
