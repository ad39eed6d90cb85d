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

![Top after routing: tiles along the south, the spine strip above them with its repeaters, spill SRAMs at the north edge](runs/img/icx_final_967742c.png)

The routed top at RTL 967742c (build `top-route-967742c`, `build/flow/icx`),
drawn with its fill cells.

The tile is signed off: `signoff` gives SIGNOFF PASS on the routed tile
after its scripted ECO, rebuilt from an empty build folder at 3d3f93b and
timed in `shift` with every register clocked (`signoff-tile-3d3f93b`, 27
passed). The top is not signed off. Its last whole run,
`signoff-top-7a16917` (RTL 2145acf), fails on clocks and is open on slack
and electrical. The top of HEAD's RTL (967742c: a control gate for each
tile, design review 41) is routed (`top-route-967742c`) and timed in
sign-off by a partial run (parasitics, corners, slack, clocks,
electrical; `build/signoff/icx_h3_timing`): setup -34.3 ps at SS on 30
endpoints (was -202.4 ps on 174), met at TT; hold -11.7, -13.3 and
-29.4 ps at SS, TT and FF (3,295 endpoints at FF, mostly input ports into
the tiles); output setup -55.7 ps; 11 slow transitions on inbound spine
tile pins; and every clock check met, port skew included. Every miss is a
row of `signoff/pending`. The worst setup paths run on M2 and M3 (design
review 54): `make top-eco-layers` routes such nets again on M4 to M7
(`runs/top-eco-layers.rst`). RTL freeze is at 2145acf; the per-tile
control gates and their reset term (c247900, 967742c) are the one change
after it, for the worst setup path of `signoff-top-a6801ce`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 813.8 ps, met | met, +4.6 ps; SIGNOFF PASS after the routed-tile ECO | `signoff-tile-3d3f93b` |
| Hold, tile | met at every corner | met, +2.1 ps at FF | `signoff-tile-3d3f93b` |
| Scan shift timing, tile | `shift` closed with full scan and clock gating | met at every corner with all 4,046 registers clocked (scan inputs timed on 105 of them before 5277b05) | `signoff-tile-3d3f93b`, `shift-constraints-5277b05` |
| Spine, placed top | two cycles through the centre register | outbound least slack +266.5 ps, inbound +9.4 ps at SS from the tile views, in the 109.89 um strip | `top-route-fee504d` |
| Placed timing at SS | within about 5% of the period at each level | top -2.11 ps (TNS -13.0 ps) with setup repair at placement; tile within the bound since `tile-place-7aea36b` | `top-route-66c11f9` |
| Core clock at SS, top | 813.8 ps, met | RTL 967742c: -34.3 ps on 30 endpoints (0.30 ns in all), the reset entry register's run up to the band; no control copy misses; met at TT (open). Last whole run (RTL 2145acf): -202.4 ps on 174 endpoints, reset entry register to tile 0's `rst_n` and the control copies (`signoff-top-7a16917`; flat timing -190.4 ps) | `top-route-967742c` (partial run `build/signoff/icx_h3_timing`), `signoff-top-7a16917` |
| Hold, top | met at every corner | RTL 967742c: -11.7 ps at SS on 5 endpoints, -13.3 ps at TT on 220, -29.4 ps at FF on 3,295 (52.38 ns in all): scan paths from a spill slice into the register port and the sequencer, and at FF input ports into the tiles (open); before: -50.5, -46.9 and -44.7 ps on 11, 32 and 2,480 (`signoff-top-7a16917`) | `top-route-967742c` (partial run) |
| Spine routed length at global route | every segment within 10% of its placed estimate | 244 of 13,031 nets over 10%, worst ratio 3.03; 8 extra iterations, no overflow (open). 19.2% of the spine's guide length on M2 and M3 (66.5% with the stock adjustment, 34 nets over 10%, `top-route-9a3347e`) | `top-route-7a16917` |
| Top clock | port skew 40.7 ps, clock slew 60 ps at TT | RTL 967742c: every clock check met at every corner, port skew included; before: 41.3 ps at TT on `u_reset.entry_q` (`signoff-top-7a16917`) | `top-route-967742c` (partial run) |
| Throughput | 8 words per cycle | 8.0 (`bench_words_per_cycle`) | `signoff-tile-b086ae4` |
| Exchange latency without spill | fixed, at most 6 cycles | 5 cycles, asserted on every word that finds its path empty | `signoff-tile-b086ae4` |
| Cost of a stall of s cycles | about s cycles, at any FIFO depth | s for s = 1 to 13; s + 3 for a stall that spills (s = 14 to 100), 17 - `FIFO_DEPTH` in general, so depth changes the cost (open, design review 56) | `bench-8716c33` |
| SRF lane | exactly one register per tile | asserted in every bench run, and traced in the netlist by `check_targets.sh` | `signoff-tile-b086ae4` |
| Tile size | planned 20,000 cells, FIFO 8 to 14 | 12,763 cells synthesized at FIFO 14 (plan corrected) | `signoff-tile-b086ae4` |
| Tile outline | 2:1, 52% starting utilization | 95.58 x 47.79 um, 74% routed with 5,973 hold buffers | `signoff-tile-b086ae4` |
| Static drop, tile | 0.4% at full load (its share of 3% at 1.25 times) | 0.289% (VSS) | `signoff-tile-3d3f93b` |
| Static drop, top | 2.0% at full load | 1.50% VDD, 1.76% VSS | `signoff-top-7a16917` |
| Combined drop at 1.25 times full load | 3% per rail, tile and top | 2.110% VDD at `u_tile2`, 1.973% VSS at `u_tile7`; top alone 1.754% and 2.083% against its 2.5% share | `make own-checks` on the 7a16917 top (`runs/img/ir_top_*_7a16917.png`) |
| Flops behind clock gates | at least 92% | tile 94.91%; top 92.08% of its own 3,938 flops, 94.60% with the tile copies | `make own-checks` on the 7a16917 top and the tile of `top-route-a1b4cd3` |
| SLVT share | at most 28% per level | tile 6.33%, top 0% of its own cells, 4.75% with the tile copies | as above |
| Floorplan and structural targets | outline, pins, channels, SRAM places, layers, SRF stage, latency constants | tile 11 of 11, top 24 of 24 | as above |
| Scan shift, routed netlists | every chain | top 36 of 36 chains, tile 4 of 4 | as above |
| Idle and partial-load power | at most 15% and 40% of full load | 7.2% and 29.2% of 239.15 mW of standard cells, each tile copy with its own activity | `make own-checks` on the 7a16917 top (`build/own_checks/power-ratio.log`) |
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
the steps of `make signoff` were run by hand for `signoff-top-0e07dda`,
`signoff-top-cb7cab7`, `signoff-top-f91830d`, `signoff-top-a6801ce` and `signoff-top-7a16917` (see Open items), and
`make handoff` was not run on these builds.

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
| `make signoff` | both levels from a clean checkout to GDS (the tile with its ECO), both sign-off runs, then the own checks |
| `make bump-sources` | regenerates the top's bump feed points in `signoff/icx.sources.toml` |
| `make top-eco` | a scripted ECO on the routed top (clock balance against the tiles' registers and clock-pin moves, slew, capacitance and long-wire repair, setup and hold repair on the sign-off parasitics) to its final report and GDS |
| `make top-eco-layers` | a routing-only ECO on the routed top (variant `layers`): every net on a setup path within 20 ps at SS, on a pin over the slew limit, or of the reset distribution that runs more than 20 um on M2 and M3 is routed again on M4 to M7, unless that leaves a load's hold slack under 15 ps; no cell changes |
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
(top rows from the partial run of `top-route-967742c`; the items below
that name `signoff-top-7a16917` describe that run). In short:

- The balance pass times the clock trunk with the extracted trunk's
  figures (`flow/top/set_rc.tcl`), so the tile pins come where it sets them
  within about 25 ps, but the local trees at the root still come 35 to
  73 ps late routed: slice 3's registers are clocked early against the
  sequencer's control group, which is the hold miss from the slices into
  the sequencer (-50.5 ps at SS). The port budgets count from the top
  registers' mean arrival, so at FF 2,480 endpoints, mostly input ports
  into the tiles, miss hold by up to 31.3 ps, and the SRF write outputs
  miss setup by up to 54.3 ps. The control group's 31 ps sits in one
  stage: its chain's first buffer hangs on the multi-branch net of the
  trunk's middle buffer. A tap buffer at the trunk node for each local
  group is the next step; the global route's parasitics put every clock
  pin 60 to 110 ps late and are no basis for a balance (design review 45).
  The option `ICX_CLOCK_BRANCH_TAPS`, a branch buffer per local tree, cost
  the SRF read ports 22 ps after the tree and is off by default.
- The core reset's entry register drives the tiles' `rst_n` and the
  sequencer's loads through BUFx12f repeaters one tile pitch apart, whose
  hops the router laid on M2 and M3 (110 um on M2 under the tiles: 96 to
  143 ps a stage at SS, design review 54). It was the worst setup path of
  `signoff-top-7a16917` (-202.4 ps to tile 0's `rst_n`); at RTL 967742c
  the run up to the band is (-34.3 ps). Global routing now gives these
  nets the clock layers (from 44f737d, not yet in a build), and
  `make top-eco-layers` routes them and the other long M2/M3 nets of
  failing paths again on a routed top (`runs/top-eco-layers.rst`).
- With M2 and M3 reduced by 0.75 in the spine strip outside the centre's
  columns (`ICX_STRIP_LOW_ADJUSTMENT`, the default from 7a16917), the
  spine keeps 19.2% of its guide length on M2 and M3 (66.5% before), and
  the slow inbound spine pins fell from 48 to 17 (worst 0.387 ns, design
  review 53). Global routing detours 244 spine nets by more than 10%
  (worst ratio 3.03) at the strip's lowest rows, where every trunk drops
  to the tiles' north pins. The check stops the flow by default, and the
  routed builds ran with `ICX_SPINE_ROUTE_STOP=0`.
- The sequencer's reset reaches `stage_en_q[0]` to `[2]` through a gate
  that the placer left in the band (-85.5 ps in `signoff-top-a6801ce`;
  its slack in `signoff-top-7a16917` was not read).
- The per-tile control output registers of RTL 2145acf stand behind the
  sequencer's one control gate, about 430 um from the end tiles: -177.5 ps
  in `signoff-top-7a16917` (design review 41). From c247900 each tile's
  copy has a gate of its own and the flow holds the copies by their
  tiles; from 967742c those registers reset from each tile's registered
  reset term. Routed (`top-route-967742c`, 2 h 13 min of detailed routing
  on 8 threads, 0 violations after 4 passes), no control path misses in
  sign-off's timing. Its whole sign-off run has not been made.
- The routing-only ECO (`make top-eco-layers`) chose 743 nets on the
  routed top of 967742c (the reset repeater nets, the SRF write outputs
  and read inputs, 12 spine segments) and routed them globally with 1.6 mm
  left on M2 and M3 of 47.1 mm; its detailed routing (first pass 1 h on 7
  threads, 39.8 GB) stopped in its third pass with DRT-1231 at 1,811
  violations, before the recovery could read the pin (fixed), so it has
  no sign-off figure (`runs/top-eco-layers.rst`).
- The scripted ECO on the routed top (`make top-eco`) was last run on the
  c3d7294 top, where detailed routing detoured the nets that cross the
  spine strip (`signoff-top-11a041f`). It has not been run on the 42%
  strip.
- Mutant survivors that no test kills, each reviewed from the RTL, not
  proved: top 6 (`passes_left_q` moves while stopped and START reloads it;
  drawn as 25 on the RTL of 967742c), 25 and tile 97 (a spill request
  valid that misses a tile's local reset is dropped by the slice's own
  reset; 26 on 967742c), 95 (`tail_q` never counts down, which only keeps
  an enable high), tile 105 (the root gate enable, power only) and tile
  108 (the send register loads while ready is low with no visible
  effect). On the RTL of 967742c the top's coverage is 99.4% of lines and
  97.7% of branches.
- `make signoff` as one command from a clean checkout has not been run.
  The steps were run by hand on build folders that began empty: for
  `top-route-a1b4cd3`, 4 h 22 min from the tile's synthesis to the top's
  verdict; for `top-route-9a3347e`, the top from its tree to GDS took about
  2 h 30 min on 8 threads, and its sign-off an hour on 11.
