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

![Top after routing: tiles along the south, the spine strip above them with its repeaters, spill SRAMs at the north edge](runs/img/icx_final_254a3a1.png)

The routed top at RTL e33c08d (build `top-route-254a3a1`, `build/flow/icx`),
drawn with its fill cells.

The tile is signed off: `signoff` gives SIGNOFF PASS on the routed tile
after its scripted ECO, rebuilt from an empty build folder at 3d3f93b and
timed in `shift` with every register clocked (`signoff-tile-3d3f93b`, 27
passed). The top is not signed off. Its whole run on the layout of this
RTL, `signoff-top-c5145ab` (build `top-route-254a3a1`, both levels laid out
again from empty build folders), gives SIGNOFF FAIL on one new miss, the
port skew of the reset entry register (44.9 ps at SS against 40.7 ps),
which `signoff/pending` now lists with the rest: setup -55.4 ps at SS on 84
endpoints (the stage copies at the decision to tile 0's control copies),
hold -22.9, -21.1 and -36.0 ps at SS, TT and FF (3,031 endpoints at FF,
mostly input ports into the tiles), output setup -36.0 ps on 60 SRF write
outputs, and 13 slow transitions on inbound spine tile pins. Every other
group passes, `shift` now with every register clocked. The reset repeater
nets run on M4 to M7 from this build on (design review 54), and the reset
entry register's path up to the band, the worst of `top-route-967742c`, is
no longer the worst. RTL freeze is at 2145acf. The changes after it are
the per-tile control gates and their reset term (c247900, 967742c), for the
worst setup path of `signoff-top-a6801ce`, and the microcode write that a
core reset overtakes (e33c08d, design review 55).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, tile | 813.8 ps, met | met, +4.6 ps; SIGNOFF PASS after the routed-tile ECO | `signoff-tile-3d3f93b` |
| Hold, tile | met at every corner | met, +2.1 ps at FF | `signoff-tile-3d3f93b` |
| Scan shift timing, tile | `shift` closed with full scan and clock gating | met at every corner with all 4,046 registers clocked (scan inputs timed on 105 of them before 5277b05) | `signoff-tile-3d3f93b`, `shift-constraints-5277b05` |
| Scan shift timing, top | `shift` closed with full scan and clock gating | every register clocked (3,965 scan inputs timed, 224 before 5277b05); setup met, least +1.51 ns from `scan_en` to a gate's test enable; hold misses on the same paths as in `func` (open) | `signoff-top-c5145ab`, `shift-constraints-5277b05` |
| Spine, placed top | two cycles through the centre register | outbound least slack +266.5 ps, inbound +9.4 ps at SS from the tile views, in the 109.89 um strip | `top-route-fee504d` |
| Placed timing at SS | within about 5% of the period at each level | top -2.11 ps (TNS -13.0 ps) with setup repair at placement; tile within the bound since `tile-place-7aea36b` | `top-route-66c11f9` |
| Core clock at SS, top | 813.8 ps, met | -55.4 ps on 84 endpoints (0.62 ns in all): the stage copies at the decision to tile 0's control copies over about 430 um, launched 95 ps after the capture; also SRF read inputs into the tiles (-20.3 ps), the reset entry register through the access decode to the register file's gates (-35.2 ps) and the spine centre (-16.4 ps) (open). Before: -34.3 ps on 30 (`top-route-967742c`, partial run), -202.4 ps on 174 (`signoff-top-7a16917`) | `signoff-top-c5145ab` |
| Hold, top | met at every corner | -22.9 ps at SS on 6 endpoints, -21.1 ps at TT on 188, -36.0 ps at FF on 3,031 (48.74 ns in all): scan paths from spill slices into the sequencer and BIST, and at FF input ports into the tiles and the register port's held request (open); the same in `shift`. Before: -11.7, -13.3 and -29.4 ps (`top-route-967742c`, partial run) | `signoff-top-c5145ab` |
| Spine routed length at global route | every segment within 10% of its placed estimate | 212 of 13,031 nets over 10%, worst ratio 2.63; no overflow (open). 18.4% of the spine's guide length on M1 to M3 (66.5% with the stock adjustment, `top-route-9a3347e`) | `top-route-254a3a1` |
| Top clock | port skew 40.7 ps, clock slew 60 ps at TT | port skew 44.9 ps at SS, 47.2 ps at TT and 47.1 ps at FF on `u_reset.entry_q`, 1 of 7 port registers (open); clock slew met. Before: met (`top-route-967742c`, partial run), 41.3 ps at TT (`signoff-top-7a16917`) | `signoff-top-c5145ab` |
| Throughput | 8 words per cycle | 8.0 (`bench_words_per_cycle`) | `signoff-top-c5145ab` |
| Exchange latency without spill | fixed, at most 6 cycles | 5 cycles, asserted on every word that finds its path empty | `signoff-tile-b086ae4` |
| Cost of a stall of s cycles | about s cycles, at any FIFO depth | s for s = 1 to 13; s + 3 for a stall that spills (s = 14 to 100), 17 - `FIFO_DEPTH` in general, so depth changes the cost (open, design review 56) | `bench-8716c33` |
| SRF lane | exactly one register per tile | asserted in every bench run, and traced in the netlist by `check_targets.sh` | `signoff-tile-b086ae4` |
| Tile size | planned 20,000 cells, FIFO 8 to 14 | 12,763 cells synthesized at FIFO 14 (plan corrected) | `signoff-tile-b086ae4` |
| Tile outline | 2:1, 52% starting utilization | 95.58 x 47.79 um, 74% routed with 5,973 hold buffers | `signoff-tile-b086ae4` |
| Static drop, tile | 0.4% at full load (its share of 3% at 1.25 times) | 0.289% (VSS) | `signoff-tile-3d3f93b` |
| Static drop, top | 2.0% at full load | 1.50% VDD, 1.65% VSS | `signoff-top-c5145ab` |
| Combined drop at 1.25 times full load | 3% per rail, tile and top | 2.110% VDD at `u_tile2`, 1.973% VSS at `u_tile7`; top alone 1.754% and 2.083% against its 2.5% share | `make own-checks` on the 7a16917 top (`runs/img/ir_top_*_7a16917.png`) |
| Flops behind clock gates | at least 92% | tile 94.91%; top 92.11% of its own 3,965 flops, 94.60% with the tile copies | own checks on `top-route-254a3a1` and the tile of `signoff-tile-3d3f93b` (`build/own_checks/metrics-*.log`) |
| SLVT share | at most 28% per level | tile 6.33%, top 0% of its own cells, 4.76% with the tile copies | as above |
| Floorplan and structural targets | outline, pins, channels, SRAM places, layers, SRF stage, latency constants | tile 11 of 11, top 24 of 24 | as above |
| Scan shift, routed netlists | every chain | top 36 of 36 chains, tile 4 of 4 | as above |
| Idle and partial-load power | at most 15% and 40% of full load | 7.2% and 29.4% of 239.65 mW of standard cells, each tile copy with its own activity | own checks on `top-route-254a3a1` (`build/own_checks/power-ratio.log`) |
| Coverage | 90% of lines and branches | top 99.4% and 98.0%, tile 100% and 100% | `signoff-top-c5145ab`, `signoff-tile-3d3f93b` |
| Mutants | 85% of 30, 70% of 20 in control | top 28/30 (2 more proved equivalent) and 19/20, tile 30/30 and 17/20 | `signoff-top-c5145ab`, `signoff-tile-3d3f93b` |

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
`signoff-top-cb7cab7`, `signoff-top-f91830d`, `signoff-top-a6801ce`, `signoff-top-7a16917` and `signoff-top-c5145ab` (see Open items), and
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

The build runs the tile's ECO only. The two top ECOs stay in the tree as
make targets outside the build and CI, and the top of `top-route-254a3a1`
uses neither. `make top-eco` last ran at 3ef14c6, on the routed top of
c3d7294 (`runs/top-eco-3ef14c6.rst`). `make top-eco-layers` belongs to
c08ac99 and the routed top of 967742c, where its detailed routing did not
finish (`runs/top-eco-layers.rst`). Check out that commit to run either on
its own build.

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

Every `signoff` miss is a row of `signoff/pending` with its figure and cause,
from `signoff-top-c5145ab` on `top-route-254a3a1`. In short:

- The stage copies of the step at the decision drive each tile's control
  copies over about 430 um through eight repeaters (0.74 ns at SS), and the
  control clock group launches them 95 ps after tile 0's hold group
  captures: -55.4 ps to tile 0's `ctl_step_src[2]`. The SRF read inputs
  into the tiles (-20.3 ps), the SRF write outputs (-36.0 ps) and the
  register file's gates behind the reset entry register and the access
  decode (-35.2 ps) are the other setup classes.
- The reset entry register comes 45 ps after the mean of the port
  registers on the core clock (40.7 ps allowed): it hangs on tile 4's local
  group behind the balance pass's BUFx4 chain, which the routed wires make
  later than the balance read it (design review 45 covers the root-group
  stage).
- At FF, 3,031 endpoints miss hold by up to 36.0 ps, mostly input ports
  into the tiles (SRF write data, cluster send data, `scan_in`), whose
  budgets count from the top registers' mean arrival with no hold margin in
  the flow; at SS and TT, scan paths from spill slices into the sequencer.
- Global routing detours 212 spine nets by more than 10% (worst ratio
  2.63), and 13 inbound spine tile pins miss slew at SS (worst 0.400 ns,
  design review 53). The spine check stops the flow by default, and the
  routed builds ran with `ICX_SPINE_ROUTE_STOP=0`.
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
  tile in 46 minutes with its ECO, the top from synthesis to GDS in about 3 h 45
  min (6 threads to the tree, 8 from global routing), and the top's
  sign-off in 88 minutes on 14 cores.
