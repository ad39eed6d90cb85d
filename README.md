# texada-comm: inter-cluster exchange unit

`icx` lets the eight SIMD clusters of one stream processor trade one 128-bit
word each per cycle at 1228.8 MHz in ASAP7. Each cluster sends one word and
receives one word per cycle, under a permutation, broadcast or conditional
pattern that a sequencer reads from a 256x32 microcode SRAM. Eight identical
hardened tiles (`icx_tile`) sit in one row under a 1,024-bit spine. Each tile
holds the send register, the 8:1 receive selector, and a receive FIFO that
spills to its own 256x128 SRAM at the top when its cluster stalls. Each tile
also passes its cluster's SRF lane, 256 bits each way, through one register.
The top holds the spine, the sequencer, the spill SRAMs, a March C- BIST
controller and an AXI4-Lite register port.

![Tile after routing, cells coloured by unit](runs/img/icx_tile_final.png)

The routed tile (run `signoff-tile-77cd0e6`): spine capture (blue) under
the north edge, the receive FIFO (green) filling the middle, SRF lanes
(purple) and port registers towards the south edge, control (brown) by the
west pins.

The design is not signed off. Both levels have been built to GDS and judged
by `signoff` in both modes at every corner; what is still missed is listed
in `signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 813.8 ps, met | setup -42.1 ps at the spine capture, -41.3 ps on `spine_out` (open) | `signoff-tile-77cd0e6` |
| Hold, tile | met at every corner | -30.8 ps on `spine_out` against its 60 ps budget, -14.4 ps at scan inputs (open) | `signoff-tile-77cd0e6` |
| Core clock at SS, top | 813.8 ps, met | TOP_SETUP | `TOP_RUN` |
| Throughput | 8 words per cycle | 8.0 (`bench_words_per_cycle`) | `signoff-tile-77cd0e6` |
| Exchange latency without spill | fixed, at most 6 cycles | 4 cycles, asserted on every word that finds its path empty | `signoff-tile-77cd0e6` |
| Cost of a stall of s cycles | about s cycles | exactly s for s = 1 to 4 | `signoff-tile-77cd0e6` |
| SRF lane | exactly one register per tile | asserted in every bench run, and traced in the netlist by `check_targets.sh` | `signoff-tile-77cd0e6` |
| Tile size | planned 20,000 cells, FIFO 8 to 14 | 12,162 logic cells at FIFO 14 (plan corrected) | `signoff-tile-77cd0e6` |
| Tile outline | 2:1, 52% starting utilization | 95.58 x 47.79 um, 52.6% at floorplan, 71.8% routed | `signoff-tile-77cd0e6` |
| Static drop, tile | 0.4% at full load (its share of 3% at 1.25 times) | 0.28% | `signoff-tile-77cd0e6` |
| Static drop, top | 2.0% at full load | TOP_IR | `TOP_RUN` |
| Flops behind clock gates | at least 92% | tile 95.5%; top 80.0% before the gating of 275c916, TOP_GATES after | `signoff-tile-77cd0e6` (`6_final.odb`), TOP_RUN |
| SLVT share | at most 28% per level | tile 13.3%, top TOP_SLVT | `signoff-tile-77cd0e6` (`6_final.odb`), TOP_RUN |
| Idle and partial-load power | at most 15% and 40% of full load | TOP_POWER | TOP_RUN |
| Coverage | 90% of lines and branches | top 99.4% and 97.9%, tile 100% and 100% | `h2b_icx2`, `signoff-tile-77cd0e6` |
| Mutants | 85% of 30, 70% of 20 in control | top 28/30 and 18/20, tile 30/30 and 17/20 | `h2b_icx2`, `signoff-tile-77cd0e6` |

The run records are in `runs/`, with the table of runs in `runs/runs.rst`.
Figures that rest on the SRAMs' single typical Liberty view are estimates.
The full-load workload is read as the plan reads it: a random permutation
every cycle with the SRF lanes streaming both ways while four clusters are
stalled, so four spill SRAMs are written every cycle, over a window that ends
before they fill (spill-write duty 0.495).

## Tools

You need these on the machine, as installed:

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys | synthesis, floorplan, placement |
| Verilator | the testbench, through `signoff` |
| KLayout's Python module (`$PYTHON_EXE`) | layout pictures |
| `rumur` (Debian package) | the Murphi models, `make model` |

## Use

The test command, which CI runs, is:

```
make ci
```

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
tile flow from synthesis to global placement with its own checks
(constraints in each mode, supplies, macros, and the floorplan and scan
targets), the tile abstract, the top's synthesis, and `signoff run --early`
at both levels. It takes about 15 minutes on 15 cores.

| Target | What it does |
|---|---|
| `make bench`, `make bench-tile` | the testbench on the RTL at each level |
| `make mutants`, `make mutants-tile` | the testbench with mutants |
| `make model` | the two Murphi models |
| `make tile-synth`, `make tile-place` | the tile flow to synthesis or placement |
| `make top-synth`, `make top-place` | the top flow, on the tile abstract in `build/flow/icx_tile/abstract` |
| `scripts/tile_abstract.sh ODB` | writes the tile's LEF and one Liberty view per corner |

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before you run long flows.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, microcode word, resets, and the outcome wherever requests meet |
| `doc/spec.rst` | pipeline, tile control ports, FIFO, spill and hold rules, resets, BIST, clock gating |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/models.rst` | the Murphi models of the spill protocol and the receive pipeline |

## Open items

- The top's placed timing misses the target of about -41 ps: -58.8 ps
  before any repair (run `top-place-4e8ac1d`). Every violator is a write-data
  pin of spill SRAM 5 or 7, fed under BIST by the one background register at
  the centre through each collar's 128-bit select. The next fix is to load
  the BIST background through each slice's own request data register, which
  synthesis cannot merge, with the collar's other march signals delayed to
  match. The collar fail flags (-85.3 ps in `top-place-0835201`) were cured
  by reducing the read word at each SRAM.
- The spine meets its 560 ps share by only 3.5 ps on the flow's average wire
  estimate (97 ps on M4). The trunks are not yet bound to M4 and M6 in
  global routing, so the reserved centre register is decided on routed
  parasitics.
- The tile's worst path is `spill_rsp_valid` into the write select of every
  FIFO entry (-16.9 ps).
- Scan is swapped in at the tile only; chains are not stitched at either
  level.
- The tile abstract comes from the placed tile with ideal clocks.
- Mutant survivors that no test kills, each reviewed from the RTL, not
  proved: 96 and 23 (a spill request valid that misses its reset is dropped
  by the slice's own reset), 103, 12 and 95 (clock-gate enables, power
  only), 106 (the send register loads at edges where no step applies), 5
  (the program counter advances while stopped and is reloaded by START), 93
  (a stale hold request in the first edge after reset, before any program
  can run), 107 (needs a failing SRAM) and 2 (the write response during
  `aresetn`, now stated in the interface document but not yet tested).
- No clock tree, routing, GDS, power, IR, coverage or gate-level run has been
  made. RTL freeze is not declared.
