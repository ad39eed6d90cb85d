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

![Top after routing: tiles along the south, spill SRAMs over their west ends, microcode SRAM and control at the centre](runs/img/icx_final.png)

The routed top (run `signoff-top-275c916`), drawn with its fill cells.

The design is not signed off. Both levels have been built to GDS. The tile
was judged by a whole `signoff` run in both modes at every corner, with the
verdict OPEN. The top was judged by check groups run side by side, some of
which had not finished when the session ended (Open items). What is
missed is listed in `signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 813.8 ps, met | setup -42.1 ps at the spine capture, -41.3 ps on `spine_out` (open) | `signoff-tile-77cd0e6` |
| Hold, tile | met at every corner | -30.8 ps on `spine_out` against its 60 ps budget, -14.4 ps at scan inputs (open) | `signoff-tile-77cd0e6` |
| Core clock at SS, top | 813.8 ps, met | setup -472.0 ps and hold -147.1 ps, all at one new clock gate in the sequencer (open) | `signoff-top-275c916` |
| Spine, flat | one cycle, tile 0 to tile 7 | -350.1 ps at SS: routed trunks about 900 ps against 560 ps, tile 7 clocked 160 ps before tile 0 (open) | `signoff-top-275c916` |
| Throughput | 8 words per cycle | 8.0 (`bench_words_per_cycle`) | `signoff-tile-77cd0e6` |
| Exchange latency without spill | fixed, at most 6 cycles | 4 cycles, asserted on every word that finds its path empty | `signoff-tile-77cd0e6` |
| Cost of a stall of s cycles | about s cycles | exactly s for s = 1 to 4 | `signoff-tile-77cd0e6` |
| SRF lane | exactly one register per tile | asserted in every bench run, and traced in the netlist by `check_targets.sh` | `signoff-tile-77cd0e6` |
| Tile size | planned 20,000 cells, FIFO 8 to 14 | 12,162 logic cells at FIFO 14 (plan corrected) | `signoff-tile-77cd0e6` |
| Tile outline | 2:1, 52% starting utilization | 95.58 x 47.79 um, 52.6% at floorplan, 71.8% routed | `signoff-tile-77cd0e6` |
| Static drop, tile | 0.4% at full load (its share of 3% at 1.25 times) | 0.28% | `signoff-tile-77cd0e6` |
| Static drop, top | 2.0% at full load | VDD 6.57%, VSS 39.7%, at the tiles' supply pins (open) | `signoff-top-275c916` |
| Flops behind clock gates | at least 92% | tile 95.5%; top 94.6% (80.0% before 275c916) | `6_final.odb` of both levels |
| SLVT share | at most 28% per level | tile 13.3%, top 0% | `6_final.odb` of both levels |
| Idle and partial-load power | at most 15% and 40% of full load | 8.8% and 29.9% of 189.2 mW of standard cells; 19.2% of cell outputs annotated from the RTL bench, the rest propagated | `power-ratio` on both levels' routed netlists |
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
targets, including a walk of every chain), the four-state reset simulation,
a shift through every chain of the placed tile, the tile abstract, the top's
synthesis, and `signoff run --early` at both levels. It takes about 7
minutes on 15 cores.

| Target | What it does |
|---|---|
| `make bench`, `make bench-tile` | the testbench on the RTL at each level |
| `make mutants`, `make mutants-tile` | the testbench with mutants |
| `make model` | the two Murphi models |
| `make tile`, `make top` | each level from synthesis to GDS |
| `make tile-abstract` | the routed tile's LEF and one Liberty view per corner, each in a session of its own |
| `make signoff-tile`, `make signoff-top` | a full `signoff run` of each level |
| `make own-checks` | the project's own checks below, on the built levels |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs, then the own checks |
| `make bump-sources` | regenerates the top's bump feed points in `signoff/icx.sources.toml` |

The project's own checks cover targets that `signoff` does not measure. Each
one is seen to fail on a planted fault (run records and the scripts' own
`--plant` options).

| Check | Script | What it measures |
|---|---|---|
| Four-state reset | `scripts/fourstate_check.sh` | no control output is unknown after each reset alone and both, in Icarus |
| Scan shift | `scripts/scan_shift.sh` | traces every chain of a netlist and shifts a pattern through it |
| Targets | `scripts/check_targets.sh` | outline, utilization, pin sides, channels, SRAM places, layers, the SRF stage, latency constants |
| Gate and SLVT shares | `scripts/gate_share.tcl` | flops behind clock gates and SLVT cells at each level |
| Power ratios | `scripts/power_ratio.sh` | idle and partial-load against full-load standard-cell power, with the bench's activity |
| IR maps | `scripts/ir_maps.tcl` | each rail's static drop at 1.25 times full-load power |
| Flat timing | `scripts/flat_timing.tcl` | both routed netlists linked, each tile copy with its own parasitics, at SS and FF |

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

Every `signoff` miss is a row of `signoff/pending` with its figure and cause.
In short:

- The spine's port registers. At the tile, the capture registers miss setup
  by 42.1 ps and `spine_out` by 41.3 ps at SS, and `spine_out` misses its
  60 ps hold budget by 30.8 ps at FF (`signoff-tile-77cd0e6`). The 715 ps
  and 680 ps budgets leave the tile about 75 ps and 86 ps, and 5% variation
  on a 330 ps tree with no common path to the reference register takes
  about 32 ps of each. A shallower tree for the port registers, or another
  share of the spine cycle, is needed.
- Scan inputs after send registers miss hold by up to 14.4 ps at FF in the
  routed tile. Hold was repaired on global-route parasitics in the flow's
  two-corner session; a post-route hold ECO has not been written.
- At the top, one new clock gate (`u_sequencer.u_hold_gate`) causes every
  setup, hold, pulse-width and slew miss but one (`signoff-top-275c916`):
  its enable must come from a register loaded a cycle ahead. This is the
  RTL change that the run calls for.
- The spine misses by 350.1 ps in flat timing at SS: the routed trunks take
  about 900 ps against their 560 ps share, and the tile clock pins are not
  balanced to each other (160 ps). The reserved centre register is the
  plan's answer to the first.
- The top's static drop is 6.57% on VDD and 39.7% on VSS at the tiles'
  supply pins, not yet diagnosed.
- The top's shift simulation fails on chain 34 (one of its own clk chains):
  886 flops traced, but the output is known after 874 shifts and 625 of
  1,191 bits differ. The other 35 chains pass. Not yet diagnosed.
- The top's sign-off was run by groups; its routing, drc and project
  checks had not finished when the session ended, and no whole run with
  `--record` exists for the top.
- Mutant survivors that no test kills, each reviewed from the RTL, not
  proved: top 5 (`passes_left_q` moves while stopped and START reloads it),
  24 and tile 96 (a spill request valid that misses a tile's local reset is
  dropped by the slice's own reset), 93 (the hold registers' reset value,
  overwritten at the next edge from `ctl_hold`), 96 (`tail_q` never counts
  down, which only keeps an enable high), tile 103 (the root gate enable,
  power only) and tile 106 (the send register loads while ready is low with
  no visible effect).
- RTL freeze is not declared, because the top run calls for one more RTL
  change (below).
