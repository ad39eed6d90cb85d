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

![Top after routing: tiles along the south, the spine strip above them with its repeaters, spill SRAMs at the north edge](runs/img/icx_final_a1b4cd3.png)

The routed top (build `top-route-a1b4cd3`, sign-off run
`signoff-top-0e07dda`), drawn with its fill cells.

The tile is signed off: `signoff` gives SIGNOFF PASS on the routed tile
after its scripted ECO (`signoff-tile-842faf1`, and again on this
session's rebuild of the tile with its control-input delay chains,
`signoff-tile-0cba2aa`, 28 passed). The top is not signed off. Its whole
run `signoff-top-0e07dda` passes drc, lvs, routing, power, the grid and
the static drop (1.91% VDD, 1.93% VSS), and fails on slack, clocks and
electrical: setup -235.9 ps at SS on the reset entry register's path to
the west end tile, hold -38.3 ps at FF, clock slew on the sequencer's
per-slice hold registers, port skew and 121 slow transitions. Every miss
is a row of `signoff/pending`. The top's figures come from the build of
commit a1b4cd3 (flow) and its sign-off at 0e07dda; the flow since
9bca7ad also places the reset entry register at the centre of the tiles'
edge and keeps the `ctl_step_mode` copies, judged after the tree only
(`runs/top-route-a1b4cd3.rst`). RTL freeze is at 2145acf.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 813.8 ps, met | met, +4.6 ps; SIGNOFF PASS after the routed-tile ECO | `signoff-tile-842faf1` |
| Hold, tile | met at every corner | met, +2.1 ps at FF | `signoff-tile-842faf1` |
| Spine, placed top | two cycles through the centre register | outbound least slack +267.1 ps, inbound +6.1 ps at SS from the tile views, in the 109.89 um strip | `top-route-a1b4cd3` |
| Placed timing at SS | within about 5% of the period at each level | top -2.11 ps (TNS -13.0 ps) with setup repair at placement; tile within the bound since `tile-place-7aea36b` | `top-route-66c11f9` |
| Core clock at SS, top | 813.8 ps, met | -235.9 ps on the reset entry register to the west end tile (619 endpoints; open). The merged control register of earlier builds (-225.7 ps) is gone; the entry register moves to the centre since 72e3c70 (-92.4 ps after the tree, not routed). Flat timing, every tile copy flat: -232.0 ps in all, -170.0 ps on the tile control ports, -68.1 ps on the inbound spine | `signoff-top-0e07dda`, `make flat-timing` on it |
| Hold, top | met at every corner | -38.3 ps at FF on 475 endpoints, -50.0 ps at SS on 43, mostly scan paths between local clock groups (open); -216.0 ps before the far clock sinks were regrouped | `signoff-top-0e07dda` |
| Spine routed length at global route | every segment within 10% of its placed estimate | 33 of 13,031 nets over 10% and 5 um, up to 36%, all at the strip's lowest rows; 4 extra iterations, no overflow (open) | `top-route-a1b4cd3` |
| Top clock | port skew 40.7 ps, clock slew 60 ps at TT | 51.2 ps (3 of 7 port registers) and 160.5 ps on 12 pins, the sequencer's per-slice hold registers in the tile channels (open) | `signoff-top-0e07dda` |
| Throughput | 8 words per cycle | 8.0 (`bench_words_per_cycle`) | `signoff-tile-b086ae4` |
| Exchange latency without spill | fixed, at most 6 cycles | 5 cycles, asserted on every word that finds its path empty | `signoff-tile-b086ae4` |
| Cost of a stall of s cycles | about s cycles | exactly s for s = 1 to 4 | `signoff-tile-b086ae4` |
| SRF lane | exactly one register per tile | asserted in every bench run, and traced in the netlist by `check_targets.sh` | `signoff-tile-b086ae4` |
| Tile size | planned 20,000 cells, FIFO 8 to 14 | 12,763 cells synthesized at FIFO 14 (plan corrected) | `signoff-tile-b086ae4` |
| Tile outline | 2:1, 52% starting utilization | 95.58 x 47.79 um, 74% routed with 5,973 hold buffers | `signoff-tile-b086ae4` |
| Static drop, tile | 0.4% at full load (its share of 3% at 1.25 times) | 0.285% | `signoff-tile-842faf1` |
| Static drop, top | 2.0% at full load | 1.91% VDD, 1.93% VSS | `signoff-top-0e07dda` |
| Combined drop at 1.25 times full load | 3% per rail, tile and top | 2.109% VDD at `u_tile2`, 1.959% VSS at `u_tile7`; top alone 2.381% and 2.283% against its 2.5% share | `make own-checks` on the a1b4cd3 top (`runs/img/ir_*_a1b4cd3.png`) |
| Flops behind clock gates | at least 92% | tile 94.91%; top 92.02% of its own 3,910 flops, 94.60% with the tile copies | `make own-checks` on the a1b4cd3 top and this session's tile (`build/own_checks`) |
| SLVT share | at most 28% per level | tile 6.33%, top 0% of its own cells, 4.75% with the tile copies | as above |
| Floorplan and structural targets | outline, pins, channels, SRAM places, layers, SRF stage, latency constants | tile 11 of 11, top 24 of 24 | as above |
| Scan shift, routed netlists | every chain | top 36 of 36 chains, tile 4 of 4 | as above |
| Idle and partial-load power | at most 15% and 40% of full load | 7.1% and 29.6% of 235.64 mW of standard cells, each tile copy with its own activity | `make own-checks` on the a1b4cd3 top (`build/own_checks/power-ratio.log`); 7.5% and 31.5% of 217.18 mW on the c3d7294 top (`power-ir-c3d7294`) |
| Coverage | 90% of lines and branches | top 99.4% and 97.6%, tile 100% and 100% | `mutants_l5c`, `signoff-tile-b086ae4` |
| Mutants | 85% of 30, 70% of 20 in control | top 28/30 (2 more proved equivalent) and 19/20, tile 30/30 and 17/20 | `mutants_l5c`, `signoff-tile-b086ae4` |

The run records are in `runs/`, with the table of runs in `runs/runs.rst`.
Figures that rest on the SRAMs' single typical Liberty view are estimates.
The full-load workload is read as the plan reads it: a random permutation
every cycle with the SRF lanes streaming both ways while four clusters are
stalled, so four spill SRAMs are written every cycle, over a window that ends
before they fill (spill-write duty 0.495).

## Release 1.0

Release 1.0 is commit 076dcdb, which the annotated tag `v1.0` marks. It is
released from the best routed databases, and closure is not complete:

| Level | Database | Run | Verdict |
|---|---|---|---|
| `icx_tile` | eco variant of the routed tile, commit 842faf1 | `signoff run --release` (`release-tile-30e8a2d`) | SIGNOFF PASS, 28 passed |
| `icx` | base variant of the routed top, commit c3d7294 | `signoff run --release` (`release-top-a50d6ad`) | SIGNOFF FAIL, 27 passed; slack, clocks and electrical fail |

`make handoff` was run on these databases, and `make handoff-compare`
fails on five paths that meet in the tile's Liberty view and miss flat
(record `handoff-c3d7294`). A run of `make signoff` and `make handoff` from
a clean checkout with an empty build link has not been run as one command;
the steps of `make signoff` were run by hand on an empty build folder for
`signoff-top-0e07dda` (see Open items), and `make handoff` was not run on
that build.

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
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs, then the own checks; with `TOP_VARIANT=eco` the top's ECO too |
| `make bump-sources` | regenerates the top's bump feed points in `signoff/icx.sources.toml` |
| `make top-eco` | a scripted ECO on the routed top (clock balance against the tiles' registers and clock-pin moves, slew, capacitance and long-wire repair, setup and hold repair on the sign-off parasitics) to its final report and GDS |
| `make handoff`, `make handoff-compare` | the hand-off views of both levels with a manifest, and the tile's Liberty against flat timing per interface |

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
(top rows from `signoff-top-0e07dda`). In short:

- Setup at SS misses by up to 235.9 ps on 619 endpoints. The worst path is
  the reset entry register, which stood beside the `rst_n` port at the
  north centre and drives every tile's `rst_n` pin within the tile's
  half-period budget. The flow since 72e3c70 places it on the tiles' north
  edge at the centre, and since 9bca7ad synthesis keeps the eight
  `ctl_step_mode` copies as well; judged after the tree, not routed
  (`runs/top-route-a1b4cd3.rst`). The next misses there are registers
  behind the sequencer's program gate and the hold gates, which a
  one-corner session clocks about 80 ps ahead of the balance target while
  the balance pass's own session saw them on target. That difference is not
  explained yet.
- Hold misses by up to 38.3 ps at FF on 475 endpoints and 50.0 ps at SS,
  mostly scan paths between registers of different local clock groups.
- Clock slew is 160.5 ps at TT on 12 pins: the sequencer's per-slice hold
  registers stand in the channels beside the tile clock pins, where no
  local tree starts. A local tree from each tile pin's drop would serve
  them. Port skew is 51.2 ps against 40.7 ps on 3 of 7 port registers, and
  its cause has not been read yet.
- 121 pins are over the slew limit (worst 0.602 ns), 35 of them inbound
  spine tile pins up to 0.41 ns, and 9 north SRF outputs miss their budget
  by up to 30.1 ps.
- Global routing detours 33 spine nets by 10% to 36% at the strip's lowest
  rows, where every trunk drops to the tiles' north pins. The check stops
  the flow by default, and these builds were routed with
  `ICX_SPINE_ROUTE_STOP=0`.
- The scripted ECO on the routed top (`make top-eco`) was last run on the
  c3d7294 top, where detailed routing detoured the nets that cross the
  spine strip (`signoff-top-11a041f`). It has not been run on the 42%
  strip.
- Mutant survivors that no test kills, each reviewed from the RTL, not
  proved: top 6 (`passes_left_q` moves while stopped and START reloads it),
  25 and tile 97 (a spill request valid that misses a tile's local reset is
  dropped by the slice's own reset), 95 (`tail_q` never counts down, which
  only keeps an enable high), tile 105 (the root gate enable, power only)
  and tile 108 (the send register loads while ready is low with no visible
  effect).
- `make signoff` as one command from a clean checkout has not been run.
  This session rebuilt both levels from an empty build folder with the
  same steps run by hand (tile, tile ECO, tile sign-off beside the top's
  placement, top, top sign-off): 4 h 22 min from the tile's synthesis to
  the top's verdict, with one global route that the spine check stopped
  and the top's sign-off taking 61 minutes.
