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

![Top after routing and its ECO: tiles along the south, the spine strip above them with its repeaters, spill SRAMs at the north edge](runs/img/icx_final_eco_e720663.png)

The routed top at RTL e33c08d after its ECO (build `top-route-254a3a1`,
variant `eco` of `build/flow/icx`), drawn with its fill cells.

The tile is signed off: `signoff` gives SIGNOFF PASS on the routed tile
after its scripted ECO, rebuilt from an empty build folder at 3d3f93b and
timed in `shift` with every register clocked (`signoff-tile-3d3f93b`, 27
passed). The top is not signed off. Its routed layout of this RTL now takes
a scripted ECO on the parasitics of its own sign-off run (`make top-eco`,
record `top-eco-e720663`): 7,635 hold buffers, 158 cells sized up or moved
to a faster threshold voltage, the reset entry register's clock pin one
stage up its tree, and 21,405 touched nets routed again with the others
kept. Its whole sign-off run, `signoff-top-e720663`, gives SIGNOFF FAIL
only on the pending row for the reset entry register's port skew, which
the ECO met (32.4 ps against 40.7 ps). With that row removed (209deb0),
`signoff run --only slack,clocks,electrical` on the same layout gives
clocks PASS and slack and electrical OPEN; the whole run was not repeated
with the new pending list.
Left open in `signoff/pending`: setup -17.6 ps at SS on 27 endpoints (the
reset sequencer register through the access decode to the register file's
gates, SRF read inputs into the tiles, two control copies), hold -12.0 ps
at FF on 29 (met at SS and TT; mostly `scan_in` and cluster ready inputs
into the tiles, whose setup leaves no room), output setup -17.9 ps on 21
SRF write outputs, and 12 slow transitions on inbound spine tile pins.
Before the ECO (`signoff-top-c5145ab`) these were -55.4 ps on 84, -36.0 ps
on 3,031, -36.0 ps on 60 and 13 pins, with the port skew of the reset entry
register over its limit as well. RTL freeze is at 2145acf. The changes
after it are the per-tile control gates and their reset term (c247900,
967742c), for the worst setup path of `signoff-top-a6801ce`, and the
microcode write that a core reset overtakes (e33c08d, design review 55).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 813.8 ps, met | met, +4.6 ps; SIGNOFF PASS after the routed-tile ECO | `signoff-tile-3d3f93b` |
| Hold, tile | met at every corner | met, +2.1 ps at FF | `signoff-tile-3d3f93b` |
| Scan shift timing, tile | `shift` closed with full scan and clock gating | met at every corner with all 4,046 registers clocked (scan inputs timed on 105 of them before 5277b05) | `signoff-tile-3d3f93b`, `shift-constraints-5277b05` |
| Scan shift timing, top | `shift` closed with full scan and clock gating | every register clocked (3,965 scan inputs timed, 224 before 5277b05); setup met, least +1.52 ns from `scan_en` to a gate's test enable; hold misses at FF on the same 29 paths as in `func` (open) | `signoff-top-e720663`, `shift-constraints-5277b05` |
| Spine, placed top | two cycles through the centre register | outbound least slack +266.5 ps, inbound +9.4 ps at SS from the tile views, in the 109.89 um strip | `top-route-fee504d` |
| Placed timing at SS | within about 5% of the period at each level | top -2.11 ps (TNS -13.0 ps) with setup repair at placement; tile within the bound since `tile-place-7aea36b` | `top-route-66c11f9` |
| Core clock at SS, top | 813.8 ps, met | -17.6 ps on 27 endpoints (0.12 ns in all): the reset sequencer register through the access decode to the register file's gate enables; also SRF read inputs into the tiles (-12.6 ps on 24), two stage copies at the decision to the tiles' control copies (-11.9 and -7.6 ps) and a spine centre gate enable (-8.8 ps) (open). Before the routed-top ECO: -55.4 ps on 84 (`signoff-top-c5145ab`); -202.4 ps on 174 (`signoff-top-7a16917`) | `signoff-top-e720663` |
| Hold, top | met at every corner | met at SS (+12.9 ps) and TT (+2.5 ps); -12.0 ps at FF on 29 endpoints (0.12 ns in all): `scan_in` and the cluster ready inputs into the tiles, whose setup left the ECO no room, and scan paths from spill slices into the sequencer (open); the same in `shift`. Before the routed-top ECO: -22.9, -21.1 and -36.0 ps, 3,031 endpoints at FF (`signoff-top-c5145ab`) | `signoff-top-e720663` |
| Spine routed length at global route | every segment within 10% of its placed estimate | 212 of 13,031 nets over 10%, worst ratio 2.63; no overflow (open). 18.4% of the spine's guide length on M1 to M3 (66.5% with the stock adjustment, `top-route-9a3347e`) | `top-route-254a3a1` |
| Top clock | port skew 40.7 ps, clock slew 60 ps at TT | met: port skew 31.8, 32.4 and 32.3 ps at SS, TT and FF, clock slew 46.9 ps. Before the routed-top ECO: 44.9 ps at SS on `u_reset.entry_q` (`signoff-top-c5145ab`) | `signoff-top-e720663` |
| Throughput | 8 words per cycle | 8.0 (`bench_words_per_cycle`) | `signoff-top-e720663` |
| Exchange latency without spill | fixed, at most 6 cycles | 5 cycles, asserted on every word that finds its path empty | `signoff-tile-b086ae4` |
| Cost of a stall of s cycles | about s cycles, at any FIFO depth | s for s = 1 to 13; s + 3 for a stall that spills (s = 14 to 100), 17 - `FIFO_DEPTH` in general, so depth changes the cost (open, design review 56) | `bench-8716c33` |
| SRF lane | exactly one register per tile | asserted in every bench run, and traced in the netlist by `check_targets.sh` | `signoff-tile-b086ae4` |
| Tile size | planned 20,000 cells, FIFO 8 to 14 | 12,763 cells synthesized at FIFO 14 (plan corrected) | `signoff-tile-b086ae4` |
| Tile outline | 2:1, 52% starting utilization | 95.58 x 47.79 um, 74% routed with 5,973 hold buffers | `signoff-tile-b086ae4` |
| Static drop, tile | 0.4% at full load (its share of 3% at 1.25 times) | 0.289% (VSS) | `signoff-tile-3d3f93b` |
| Static drop, top | 2.0% at full load | 1.51% VDD, 1.66% VSS | `signoff-top-e720663` |
| Combined drop at 1.25 times full load | 3% per rail, tile and top | 2.125% VDD at `u_tile2`, 1.986% VSS at `u_tile7`; top alone 1.768% and 1.955% against its 2.5% share (before the ECO: 2.114% and 1.962%) | `make ir-maps` on the `eco` variant of the 254a3a1 top (`runs/img/ir_top_*_eco_e720663.png`) |
| Flops behind clock gates | at least 92% | tile 94.91%; top 92.11% of its own 3,965 flops, 94.60% with the tile copies | own checks on the `eco` variant of `top-route-254a3a1` (`runs/top-eco-e720663.rst`) and the tile of `signoff-tile-3d3f93b` |
| SLVT share | at most 28% per level | tile 6.33%, top 0% of its own cells, 4.60% with the tile copies | as above |
| Floorplan and structural targets | outline, pins, channels, SRAM places, layers, SRF stage, latency constants | tile 11 of 11, top 24 of 24 | as above |
| Scan shift, routed netlists | every chain | top 36 of 36 chains, tile 4 of 4 | `make own-checks` on `top-route-254a3a1` (the top's placed netlist) and the tile of `signoff-tile-3d3f93b` |
| Idle and partial-load power | at most 15% and 40% of full load | 7.5% and 29.4% of 242.61 mW of standard cells, each tile copy with its own activity (7.2% and 29.4% of 239.65 mW before the ECO) | `make power-ratio` on `signoff-top-e720663`'s netlist and parasitics (`runs/top-eco-e720663.rst`) |
| Coverage | 90% of lines and branches | top 99.4% and 98.0%, tile 100% and 100% | `signoff-top-e720663`, `signoff-tile-3d3f93b` |
| Mutants | 85% of 30, 70% of 20 in control | top 28/30 (2 more proved equivalent) and 19/20, tile 30/30 and 17/20 | `signoff-top-e720663`, `signoff-tile-3d3f93b` |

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
`signoff-top-cb7cab7`, `signoff-top-f91830d`, `signoff-top-a6801ce`, `signoff-top-7a16917`,
`signoff-top-c5145ab` and `signoff-top-e720663` (see Open items), and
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
| `make signoff` | both levels from a clean checkout to GDS, each with its ECO; the sign-off runs of the tile, of the routed top (whose parasitics the top's ECO reads) and of the top's `eco` variant; then the own checks on the `eco` variant |
| `make bump-sources` | regenerates the top's bump feed points in `signoff/icx.sources.toml` |
| `make top-eco` | a scripted ECO on the routed top, on the parasitics of its sign-off run (variant `eco`): the port registers' clock move, slew and capacitance repair, setup repair by sizing, hold repair to 5 ps, and only the touched nets routed again, to its final report and GDS. The `ICX_ECO_*` settings in `scripts/top_eco.sh` also select the wider steps that the ECO of 3ef14c6 ran (clock trims, far-sink and slow-pin moves, wire splitting, every net routed again) |
| `make top-eco-layers` | a routing-only ECO on the routed top (variant `layers`): every net on a setup path within 20 ps at SS, on a pin over the slew limit, or of the reset distribution that runs more than 20 um on M2 and M3 is routed again on M4 to M7, unless that leaves a load's hold slack under 15 ps; no cell changes |
| `make handoff`, `make handoff-compare` | the hand-off views of both levels with a manifest, and the tile's Liberty against flat timing per interface |

The build runs both levels' ECOs: `make top-eco` is part of `make signoff`
from e720663 on, and its run on the routed top of `top-route-254a3a1` is
`runs/top-eco-e720663.rst`. `make top-eco-layers` stays in the tree as a
make target outside the build and CI. It belongs to c08ac99 and the routed
top of 967742c, where its detailed routing did not finish
(`runs/top-eco-layers.rst`); check out that commit to run it on its own
build.

The project's own checks cover targets that `signoff` does not measure. Each
one is seen to fail on a planted fault (run records and the scripts' own
`--plant` options).

| Check | Script | What it measures |
|---|---|---|
| Four-state reset | `scripts/fourstate_check.sh` | no control output is unknown after each reset alone and both, in Icarus; case `bist` powers the BIST up with its root gate closed on the last drain cycle and checks `STATUS`, `BIST_RESULT`, `irq` and the length of two BIST runs at the ports |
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

Every `signoff` miss is a row of `signoff/pending` with its figure and cause,
from `signoff-top-e720663` on the `eco` variant of `top-route-254a3a1`. In
short:

- Setup at SS misses by 17.6 ps on 27 endpoints: the reset sequencer
  register through the access decode to the register file's gate enables,
  the SRF read inputs into the tiles against their port budget (-12.6 ps),
  two stage copies at the decision to the tiles' control copies and a
  spine centre gate enable. The SRF write outputs miss their output budget
  by 17.9 ps on 21 endpoints. The ECO's setup repair sizes and swaps
  cells only.
- At FF, 29 endpoints miss hold by up to 12.0 ps (met at SS and TT):
  `scan_in` and the cluster ready inputs into the tiles, whose setup at SS
  leaves no room for the delay, and scan paths from spill slices into the
  sequencer.
- Global routing detours 212 spine nets by more than 10% (worst ratio
  2.63), and 12 inbound spine tile pins miss slew at SS (worst 0.400 ns,
  design review 53); the ECO's slew repair found one violation in its own
  view. The spine check stops the flow by default: `make signoff` runs the
  top with `ICX_SPINE_ROUTE_STOP=0`, as every routed build ran.
- Flat timing of both routed netlists (`make flat-timing` on this run)
  misses by 51.4 ps of setup at SS on the SRF read inputs into the tiles
  and 35.0 ps on the SRF write inputs, and by 10.4 ps of hold at FF from
  the spine centre to the tiles. It counts the input budgets from the mean
  arrival of every register, the tiles' included, where sign-off's views
  count from the top's registers.
- A stall that spills costs 17 - `FIFO_DEPTH` cycles more than its length
  (3 at 14), so the FIFO depth changes the cost of such stalls, not only
  how often they spill (design review 56). Holding the exchange while the
  store holds words would close the gap but stop the exchange at every
  stall that spills, which the full-load workload rules out.
- In the top's `shift` mode the tile views carry no check at `scan_en`, so
  the path from the port to the tiles' `scan_en` is not held to the tile's
  own budget.
- Mutant survivors that no test kills, each reviewed from the RTL, not
  proved: top 25 (`passes_left_q` moves while stopped and START reloads
  it), top 26 and tile 97 (a spill request valid that misses a tile's local
  reset is dropped by the slice's own reset), top 95 (`tail_q` never counts
  down, which only keeps an enable high), tile 105
  (the root gate enable, power only) and tile 108 (the send register loads
  while ready is low with no visible effect).
- `make signoff` as one command from a clean checkout has not been run.
  Its steps were run by hand for this build, from empty build folders: the
  tile in 46 minutes with its ECO, the top from synthesis to GDS in about
  3 h 45 min (6 threads to the tree, 8 from global routing), the base top's
  sign-off in 88 minutes on 14 cores, the top's ECO (8 minutes of repair
  on 8 threads, then 56 minutes of detailed routing on 14, after a first
  routing stopped on DRT-1231) and the eco variant's sign-off in 63
  minutes on 11 cores.
