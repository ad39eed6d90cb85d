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

The routed tile (run `signoff-tile-b086ae4`): spine capture (blue) under
the north edge, the receive FIFO (green) filling the middle, SRF lanes
(purple) and port registers towards the south edge, control (brown) by the
west pins.

![Top after routing at latency five: tiles along the south, spine repeaters in the strip above them, spill SRAMs at the north edge](runs/img/icx_final.png)

The routed top at latency five (run `signoff-top-2f04fd6`), drawn with its
fill cells.

The design is not signed off. RTL freeze is declared at 2145acf (latency
five, centre register, one hold gate a tile). The tile passes `signoff`
after a scripted ECO on its routed database (`signoff-tile-842faf1`). The
top at that RTL is placed within the timing bound, has a balanced clock
tree, is routed with drc and lvs clean, and fails slack and electrical in
its whole run (`signoff-top-2f04fd6`): routed detours of spine segments
beside the centre register and hold on the cluster ports. What is missed is
listed in `signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 813.8 ps, met | met, +4.6 ps; SIGNOFF PASS after the routed-tile ECO | `signoff-tile-842faf1` |
| Hold, tile | met at every corner | met, +2.1 ps at FF | `signoff-tile-842faf1` |
| Spine, placed top | two cycles through the centre register | outbound least slack +328.8 ps, inbound +177.4 ps at SS from the tile views | `top-place-6273e52` |
| Placed timing at SS | within about 5% of the period at each level | top -2.11 ps (TNS -13.0 ps) with setup repair at placement; tile within the bound since `tile-place-7aea36b` | `top-route-66c11f9` |
| Core clock at SS, top | 813.8 ps, met | -717.3 ps on detoured inbound spine segments (open); -38.5 ps after the balanced tree in the flow's view | `signoff-top-2f04fd6`, `top-route-66c11f9` |
| Throughput | 8 words per cycle | 8.0 (`bench_words_per_cycle`) | `signoff-tile-b086ae4` |
| Exchange latency without spill | fixed, at most 6 cycles | 5 cycles, asserted on every word that finds its path empty | `signoff-tile-b086ae4` |
| Cost of a stall of s cycles | about s cycles | exactly s for s = 1 to 4 | `signoff-tile-b086ae4` |
| SRF lane | exactly one register per tile | asserted in every bench run, and traced in the netlist by `check_targets.sh` | `signoff-tile-b086ae4` |
| Tile size | planned 20,000 cells, FIFO 8 to 14 | 12,763 cells synthesized at FIFO 14 (plan corrected) | `signoff-tile-b086ae4` |
| Tile outline | 2:1, 52% starting utilization | 95.58 x 47.79 um, 74% routed with 5,973 hold buffers | `signoff-tile-b086ae4` |
| Static drop, tile | 0.4% at full load (its share of 3% at 1.25 times) | 0.285% | `signoff-tile-842faf1` |
| Static drop, top | 2.0% at full load | 5.21% VDD, 4.52% VSS (open) | `signoff-top-2f04fd6` |
| Flops behind clock gates | at least 92% | tile 94.9%, top 93.9% | `make metrics-tile`, `make metrics-top` on `top-place-6273e52` |
| SLVT share | at most 28% per level | tile 6.1%, top 0% | as above |
| Idle and partial-load power | at most 15% and 40% of full load | 8.8% and 29.9% of 189.2 mW of standard cells, at latency four; not measured at latency five | `power-ratio` on the 275c916 netlists |
| Coverage | 90% of lines and branches | top 99.4% and 97.6%, tile 100% and 100% | `mutants_l5c`, `signoff-tile-b086ae4` |
| Mutants | 85% of 30, 70% of 20 in control | top 28/30 (2 more proved equivalent) and 19/20, tile 30/30 and 17/20 | `mutants_l5c`, `signoff-tile-b086ae4` |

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

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the tile flow from synthesis to global placement with its own checks
(constraints in each mode, supplies, macros, and the floorplan and scan
targets, including a walk of every chain), the four-state reset simulation,
a shift through every chain of the placed tile, the tile abstract, the top's
synthesis, and `signoff run --early` at both levels.

The checks use the cores that `nproc` and the process's allowed list give.
One core runs the simulations, and the rest are split between the flow and
the top's function checks. The tile's function checks follow the flow on its
cores. You can name the sets with `CI_FLOW_CPUS`, `CI_FUNCTION_CPUS` and
`CI_SIM_CPU` (for example `CI_FLOW_CPUS=0-5`). It takes about 13 minutes on
5 cores.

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

Every `signoff` miss is a row of `signoff/pending` with its figure and cause
(top rows from `signoff-top-2f04fd6`). In short:

- Inbound spine segments beside the centre register were detoured in
  detailed routing (103 fF on a 108 um segment): setup -717.3 ps and 601
  slew misses. Global routing needed two rounds of extra iterations at
  x 444 um; the spine nets need protecting there.
- Hold on the cluster ports into the tiles misses by up to 120 ps at FF:
  the ports' zero minimum delay meets the derate of the tiles' 740 ps clock
  path. The register port's aclk-to-clk paths carry about 125 ps of derate,
  since the two trees share no clock path.
- The top's static drop is 5.21% VDD, 4.52% VSS against 2.0%.
- The top's shift simulation, which failed on chain 34 at latency four,
  passes all 36 chains on the placed top of `top-place-6273e52` (1,245
  flops on chain 34); the cause of the earlier failure was not found.
- Flat timing, the power ratios and the IR maps were run at latency four
  only (`signoff-top-275c916`, `power-ratio` on the 275c916 netlists,
  `ir-maps-dd7b607`); they need the routed top at latency five. The IR maps
  at 1.25 times full load failed there: tile 0.63% against 0.5%, top 7.0%
  against 2.5%.
- Mutant survivors that no test kills, each reviewed from the RTL, not
  proved: top 6 (`passes_left_q` moves while stopped and START reloads it),
  25 and tile 97 (a spill request valid that misses a tile's local reset is
  dropped by the slice's own reset), 95 (`tail_q` never counts down, which
  only keeps an enable high), tile 105 (the root gate enable, power only)
  and tile 108 (the send register loads while ready is low with no visible
  effect).
