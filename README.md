# rpe: radiated-power estimator

`rpe` is the radiated-power estimator block of a 64T64R massive-MIMO radio
front-end ASIC. It tracks the complex gain of each of the 64 transmit chains
from two observation receivers, applies the gains to the 16-layer beam weights,
and computes the radiated power of every layer over a 256-direction grid once
per 0.5 ms slot. The power of each direction and its running average leave on a
result port, and an over-limit flag feeds the EIRP limiter. The block is flat
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 22 SRAM macros and about 93,600
standard cells at two evaluator lanes.

Release 1.1 adds two ring registers for the EIRP limiter's firmware:
`OVER_COUNT`, the number of flagged records of the last complete grid pass,
and `OVER_SEEN`, a sticky copy of `over_limit` that a write clears. It is a
functional ECO on the routed 1.0 database, with spare cells for a later
metal-only change.

Release 1.2 adds `FORCE_OVER`, bit 9 of `CONTROL`, a test bit that holds
`over_limit` high so that bring-up and the radio's periodic self-test can show
the EIRP limiter acting on the flag. It is a metal-only ECO on the routed 1.1
database: ten spare cells of two clusters are rewired, no cell is added,
removed, resized or moved, and only the 21 nets that the change touches are
routed again.

Release 2.0 is the 1.2 function in a smaller slot of the chip floorplan: the
same four edges and interfaces in a die of 290.034 x 182.790 um (53,015.3
um2 against a limit of 53,800), at 65% utilization of the synthesized
netlist and a 1.6:1 core. It is a new layout of the 1.2 netlist, with its own
floorplan, grid, spares, chains, clock tree and wires, signed off as
`rpe_compact`. Release 1.2 stays the design for the present slot, and both
stay buildable.

Release 3.0 is the 1.2 function at 1.1 GHz (`clk` at 909 ps at SS), for a chip
of the radio family that runs its core clock 10% faster, in the slot and
outline of releases 1.0 to 1.2. Six units take one readable change each: a
third `fam` stage after the recoder in the correlator, corrector, lanes and
power unit, and two beat entries ahead of the result port, so that `res_ready`
loads only a read pointer and the `over_limit` clear. In a slot that runs its
correct phase, the third corrector stage starts the grid pass one cycle later,
so every result beat comes one cycle later than in 1.2 and the grid pass takes
132,153 cycles (the specification, section 7.6). It is a new layout with the
1.0 floorplan, pins, grid and clock distribution, signed off as `rpe_fast`.
Releases 1.0 to 1.2 and 2.0 stay as they are.

Releases 1.3, 2.1 and 3.1 mend the capture stores of 1.2, 2.0 and 3.0. In
those releases a capture run that ends after an odd number of samples, at
its timeout or at a restart by a sample of another chain, never writes its
last sample. The mended releases write that word alone, and the half of it
that the run never reached is undefined (specification, section 5.2). Each
is a metal-only ECO on its release's routed database, with one RTL patch and
one bench patch for all three (`eco/rpe_capture_rtl.patch`,
`eco/rpe_capture_bench.patch`), a signal table for each netlist, the spare
cells near the capture unit rewired, and its own sign-off configuration
(`signoff/rpe_1_3.toml`, `rpe_2_1.toml`, `rpe_3_1.toml`). Releases 1.2, 2.0
and 3.0 stay as they are, the fault included. **Release 2.1 is signed off
on run `mend2`** (SIGNOFF PASS, 30 passed, with `frozen` 7 of 7: no cell
added, removed, resized or moved; `runs/mend2.rst`), its views are in
`handoff/2.1/` and its `record` rows in `runs/signoff.csv` (`rpe_2_1`); its
figures come from the design files of `58972a0` (the scratch round's change
of `b0acacd` acts only where that round leaves violations, and the third
and fourth database rounds of `eco/mend.mk` only where the second leaves
markers; on 2.1 the first database round left none). **Release 3.1
is signed off on run `mend3`** (SIGNOFF PASS, 30 passed, `frozen` 7 of 7;
`runs/mend3.rst`), with its views in `handoff/3.1/` and its `record` rows
in `runs/signoff.csv` (`rpe_3_1`); its layout came from run `mend2`'s
first two database rounds and a third round by the recipe's commands, with
the design files of `7450110`. **Release 1.3 is signed off on run
`mend3`** (SIGNOFF PASS, 30 passed, `frozen` 7 of 7), with its views in
`handoff/1.3/` and its `record` rows in `runs/signoff.csv` (`rpe_1_3`); its
layout is one run of `make mend13-layout` on a 1.2 database rebuilt on this
machine, with the design files of `7450110`. The open items of the mend are
listed below.

![Placed layout of release 3.0, run pass14](runs/layout_fast_place_pass14_small.png)

![Routed layout of release 3.0 with its fillers, run pass14](runs/layout_fast_final_pass14_small.png)

![Placed layout of release 2.0, run compact3](runs/layout_compact_place_small.png)

![Routed layout of release 2.0 with its fillers, run pass12](runs/layout_compact_final_small.png)

![Routed layout of release 1.2, reused spares in red and spares left in green, run metal2](runs/layout_eco12_small.png)

**Release 3.0 is built and signed off on run `pass14`'s build, with the
design files of `38b1661`; the clean `make signoff-fast` of the final flow
and views is open.** Its sources (the 1.2 copy with the patches of `fast/rtl/`), flow,
checks, configuration (`signoff/rpe_fast.toml`) and `make signoff-fast` are
in `fast/` and the last sections of the Makefile. Run `pass14`
(`runs/pass14.rst`) is one uninterrupted `make signoff-fast NUM_CORES=12
SIGNOFF_FLAGS=--record` from a clean clone of `38b1661` beside the lock: 2 h
34 min, peak resident set 39.3 GB, SIGNOFF FAIL with 28 checks passed and
only `rebuilt` failed, since no 3.0 view was committed yet. Its views are in
`handoff/3.0/` and its `record` rows in `runs/signoff.csv` (`911b6a0`). The
release run on that build (`signoff run signoff/rpe_fast.toml --release -j
12` at `911b6a0`, beside the lock) gave **SIGNOFF PASS**, 30 passed with
`lock` 3 of 3, `rebuilt` 3 of 3 and `record` 18 of 18, in 21 min. Eleven of
the twelve
own checks pass on run `pass14`'s database; the spare-clock check fails at
TT by 0.4 ps. Run `fast2` (`runs/fast2.rst`) then repeated its ECO stage
with the spare flops moved to clock leaves near the mean arrival
(`fast/scripts/spare_leaf.tcl`): all twelve own checks pass, and the
sign-off passes 29 checks and fails only `rebuilt` against run `pass14`'s
views. Its views replace those in `handoff/3.0/` and its scripts join the
3.0 flow in the commit that records it, so the release-run result above
holds for `911b6a0` and not for the present views. The way there: run `cost1`
(`runs/cost1.rst`) gave the cost table of the 1.2 netlist at 909 ps, run
`trial12` (`runs/trial12.rst`) took that netlist through the 3.0 flow, and
run `fast1` (`runs/fast1.rst`) judged the 3.0 RTL at placement and global
route.

**Release 2.0 is signed off on run `pass13`, with the design files of
`5618353`.** Its flow, checks, configuration (`signoff/rpe_compact.toml`)
and `make signoff-compact` are in `compact/` and the last section of the
Makefile. Run `pass13` (`runs/pass13.rst`) is one uninterrupted `make
signoff-compact NUM_CORES=12 SIGNOFF_FLAGS=--record` from a clean clone of
`5618353` with an empty build folder: 2 h 6 min, peak resident set 35.3 GB,
exit status 0, **SIGNOFF PASS** for `rpe_compact` (28 passed) and every own
check passing on the 2.0 database, with the die at 53,015.3 um2. Its final
database and views equal those of run `pass12` by their digests, and its
`record` rows are in `runs/signoff.csv` (`fa89eba`). The release run
(`signoff run signoff/rpe_compact.toml --release -j 12` at `fa89eba`, on
that build, in a clone beside the lock) gave **SIGNOFF PASS**, 30 passed
with `lock` 3 of 3 and `record` 18 of 18. The `make signoff-compact` run's
clone lay outside the project's parent folder, so its `lock` was not
applicable; the release run compared it. The way there: run `compact3`
(`runs/compact3.rst`) was the first full layout; run `pass10`
(`runs/pass10.rst`) stopped in the 1.0 ECO session (DRT-1231); runs
`pass11` and `pass12` (`runs/pass11.rst`, `runs/pass12.rst`) gave the
derivative its own ECO stage (`compact/scripts/eco_shift.tcl`: shift-mode
hold repaired first with the fast corner alone and the parasitics read
before the SDC; `compact/scripts/eco.tcl`: the first function-mode round
routes every signal net again along its global route).

**Release 1.2 is signed off on run `pass9`, with the design files of
`3511e48`** (RTL and bench patches, ECO scripts, configuration and views).
Run `pass9` (`runs/pass9.rst`) is one uninterrupted `make signoff
NUM_CORES=12 SIGNOFF_FLAGS=--record` from a clean clone of `25195d3` (the
design files of `3511e48`; the later commits add records, documents and the
`metal-endpoints` report target, which `make signoff` does not run) with an
empty build folder: 3 h 49 min, exit status 0. It rebuilt releases 1.0 and
1.1, whose final databases and views equal run `pass7`'s by the committed
digests (`tests/release/checksums.txt`, `make release-check`, 24 of 24),
applied the 1.2 change and gave **SIGNOFF PASS** for `rpe_metal` (30
passed, `frozen` with base layers and clock tree among them, and `equiv`);
every own check, the worst-path report through the new logic and the route
check pass on the 1.2 database (`runs/reports/signoff_pass9_rpe_metal.txt`,
`runs/reports/own_checks_pass9.txt`). `signoff run signoff/rpe_metal.toml
--release` on run `pass9`'s build then gave **SIGNOFF PASS**, 31 passed and 3
with nothing to judge (antenna, levels, faults)
(`runs/reports/signoff_pass9_release.txt`). The 1.2 layout and views of run
`pass9` equal those of runs `pass8` and `metal2` byte for byte. No cell
moved: 0 added, 0 removed, 0 resized, 0 moved, and 21 nets routed again, the
21 that the change touched. Run `pass8` (`runs/pass8.rst`), the first
`make signoff` through 1.2, was resumed once after an out-of-memory stop; run
`pass9` repeats it in one go.

**Release 1.1 is commit `98cd6db`, signed off on run `pass7`.** Run `pass7`
(`runs/pass7.rst`) is one `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`
from a clean clone of `98cd6db` with an empty build folder (3 h 44 min). It
rebuilt release 1.0, byte-equal to runs `pass5` and `pass6`, and gave
**SIGNOFF PASS** for `rpe` (29 passed); it then applied the ECO, whose layout
equals that of runs `eco1` and `eco2` byte for byte, and gave **SIGNOFF PASS**
for `rpe_eco` (30 passed, the frozen check among them); every own check
passes on both databases (`runs/reports/signoff_pass7_rpe.txt`,
`runs/reports/signoff_pass7_rpe_eco.txt`,
`runs/reports/own_checks_pass7.txt`). `signoff run signoff/rpe_eco.toml
--release` on run `pass7`'s build gave **SIGNOFF PASS**, 31 passed and 3
with nothing to judge (`runs/reports/signoff_pass7_release.txt`). The design
files of 1.1 are those of `ef7aecd`, on which run `eco2`'s release run gave
SIGNOFF PASS as well; run `eco1`'s earlier SIGNOFF PASS was with the 1.0 bench
(`runs/eco1.rst`, section 7). Every 1.0 cell keeps its master and place: 802
cells were added, none removed, resized or moved, and 602 nets were routed
again.

**Release 1.0 is commit `747d6ce`**, and it is signed off (run `pass4`, with
the release run `runs/reports/signoff_release.txt`). Its RTL, constraints
and flow scripts are unchanged, so `make signoff` still rebuilds it exactly:
run `pass5`, `make signoff` from a clean checkout of `747d6ce`, repeated run
`pass4` byte for byte and gave SIGNOFF PASS (`runs/pass4.rst`, section 7),
and run `pass7` rebuilt the same database at `98cd6db`.
The 1.1 change lives in `eco/`: the RTL and bench patches, the gate patch and
the ECO's own flow, constraints and `signoff/rpe_eco.toml`.

## RTL freeze

The RTL is frozen at commit `e14fa1a`. Later RTL changes need a reason from a
report, a review or a failing test. The outline that 52% utilization of the
synthesized netlist and a 1.6:1 aspect give is fixed with it:

| Figure | Value |
|---|---|
| Die | 327.024 x 204.390 um |
| Core | 320.112 x 200.070 um |
| Standard cells at synthesis | 93,624 cells, 11,143.2 um2 |
| Macros | 22 SRAMs, 22,160.5 um2 |
| Utilization at the synthesized netlist | 52.00% |

## Targets and results

Figures name their run; the runs are recorded in `runs/`. Release 1.2's
figures come from run `pass9` (`make signoff`, `runs/pass9.rst`) and its
release run, which repeat run `pass8`'s figures; its layout equals runs
`pass8`'s and `metal2`'s byte for byte, so the figures of `runs/eco12.rst`
hold for it. Release 1.1's figures come from run `pass7`
(`make signoff` at `98cd6db`) and its release run, and release 1.0's from run
`pass4` and its release run, which runs `pass5`, `pass7` and `pass9` repeat;
runs `pass8` and `pass9` rebuilt both databases equal to run `pass7`'s, and
run `pass9` signed both off again with run `pass7`'s figures. `runs/signoff.csv`
holds the three sets (`rpe_metal` rows from run `pass8`, which run `pass9`
wrote again unchanged, `rpe_eco` rows from
run `pass7`, `rpe` rows unchanged since run `pass4`). Measured figures were produced by
the design files of `3511e48` (1.2) and by commits `98cd6db` (1.1) and
`747d6ce` (1.0). Release 2.0's figures come from run `pass13`, one `make
signoff-compact` from a clean clone of `5618353` (`rpe_compact` rows of
`runs/signoff.csv`), which equals run `pass12`'s layout and views. Release
3.0's figures come from run `pass14`, one `make signoff-fast` from a clean
clone of `38b1661` (`rpe_fast` rows of `runs/signoff.csv`), and its release
run. Its setup and hold are at `clk` = 909 ps, and its port-register limit
is 45.45 ps (5% of the period).

| Target | Specification | Release 3.0 (`pass14`) | Release 2.0 (`pass13`) | Release 1.2 (`pass9`) | Release 1.1 (`pass7`) | Release 1.0 (`pass4`) |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL in `make signoff-fast` on `rebuilt` alone (28 passed, no committed views yet); SIGNOFF PASS with `--release` on its build (30 passed, 4 with nothing to judge) | SIGNOFF PASS in `make signoff-compact` (28 passed) and with `--release` (30 passed, 4 with nothing to judge) | SIGNOFF PASS in `make signoff` (30 passed) and with `--release` (31 passed, 3 with nothing to judge) | SIGNOFF PASS in `make signoff` (30 passed) and with `--release` (31 passed, 3 with nothing to judge) | SIGNOFF PASS with `--release` |
| Frozen 1.0 layout | no 1.0 cell moved, removed or resized | -- (a new layout) | -- (a new layout) | -- | 0 moved, 0 removed, 0 resized; 802 added; 602 nets routed again | -- |
| Function of 1.1 | equal to the 1.1 RTL | -- | -- | -- | `equiv` against the resynthesized 1.1 RTL and `rtl` against the patched Verilog pass | -- |
| Frozen 1.1 layout | no cell added, removed, resized or moved; base layers and clock tree kept | -- (no `[frozen]` table) | -- (no `[frozen]` table) | 0 added, 0 removed, 0 resized, 0 moved; 21 nets routed again, the 21 touched | -- | -- |
| Function of 1.2 | equal to the 1.2 RTL | kept: bench bit-exact with the 1.2 model; `equiv` against the 3.0 synthesis and `rtl` against the 3.0 RTL pass | `equiv` against the 1.2 synthesis and `rtl` pass (`pass13`) | `equiv` against the resynthesized 1.2 RTL and `rtl` against the 1.2 Verilog pass | -- | -- |
| Nets routed again against nets touched | no untouched net changed | -- | -- | 21 of 21; 0 untouched nets changed (`make metal-route-check`) | -- | -- |
| Setup slack, all modes and corners | at least 0 | +11.3 ps (`func`, SS, at 909 ps) | +23.7 ps (`func`, SS, `pass13`) | +40.6 ps (`func`, SS) | +40.6 ps (`func`, SS) | +40.4 ps |
| Hold slack, all modes and corners | at least 0 | +0.5 ps (FF); removal +12.8 ps (`shift`, FF) | +7.3 ps (FF); removal +7.2 ps (`shift`, FF) (`pass13`) | +4.4 ps (FF); removal +3.6 ps (`shift`, FF) | +4.4 ps (FF); removal +3.6 ps (`shift`, FF) | +5.3 ps; removal +3.5 ps |
| Worst paths through the new logic | at least 0 | -- | -- | setup +198.2 ps, hold +20.7 ps (`make metal-paths`) | setup +98.8 ps, hold +16.2 ps (`make eco-paths`) | -- |
| Port registers near the mean clock arrival | within 50 ps | 17.0 ps SS, 19.4 ps FF (limit 45.45 ps) | 17.7 ps (`pass13`) | 25.4 ps | 25.4 ps | 25.3 ps |
| Clock-pin slew at TT | at most 60 ps | 37.3 ps; spare flops 28.0 ps | 47.7 ps; spare flops 29.6 ps (`pass13`) | 57.4 ps (a spare flop, as in 1.1) | 57.4 ps (a spare flop) | 27.3 ps |
| Clock insertion delay (own table, routed) | at most 350 ps | 313.9 ps SS, 225.6 ps FF | 292.1 ps SS, 209.2 ps FF (`pass13`) | 329.2 ps SS, 228.4 ps FF (unchanged) | 329.2 ps SS, 228.4 ps FF | 316.9 ps SS, 220.4 ps FF |
| Skew window, flops and SRAM pins (own table) | at most 80 ps | 50.4 ps SS, 51.9 ps FF | 42.9 ps SS, 45.5 ps FF (`pass13`) | 63.5 ps SS, 48.3 ps FF (unchanged) | 63.5 ps SS, 48.3 ps FF | 51.3 ps SS, 40.4 ps FF |
| Static IR drop | at most 2% per rail | 1.53% (10.7 mV, VSS) at 95.2 mW, at the gain SRAM | 1.59% (11.1 mV, VSS) at 86.3 mW, at the gain SRAM (`pass13`) | 1.40% (9.8 mV) at 86.3 mW | 1.40% (9.8 mV) at 86.3 mW | 1.40% (9.8 mV) at 86.3 mW |
| Routing rules, DRC beyond the stock rules, LVS | no marker, every pin on its net | pass | pass (`pass13`) | pass | pass | pass |
| Hand-off views equal the committed ones | `rebuilt` | 3 of 3 in the release run of `pass14`; `handoff/3.0/` now holds run `fast2`'s views | 3 of 3 (`handoff/2.0/`, LEF equal to run `compact3`'s) | 3 of 3 (`handoff/1.2/`, LEF equal to 1.1) | 3 of 3 (`handoff/1.1/`) | 3 of 3 (`handoff/`) |
| M7 tracks reserved for the top level | no block wire on them | 0 overlaps, 379 M7 shapes | 0 overlaps, 511 M7 shapes (`pass13`) | 0 overlaps, 456 M7 shapes | 0 overlaps, 417 M7 shapes | 0 overlaps, 393 M7 shapes |
| Scan chains | 8 of equal length, shift simulated | 8 of 1,381 and 1,382 flops, one lockup latch, ring flops on chain 3; shift passes | 8 of 1,266 and 1,267 flops, one lockup latch, ring flops on chain 3; shift passes (`pass13`) | those of 1.1 and its chain file; shift passes | 7 of 1,269 and 1 of 1,270, one lockup latch; shift passes | 8 of 1,259 |
| Spare cells | about one cluster per 40 x 40 um | 31 clusters, 651 cells, 72.8 um2, 62 spare flops placed before the tree; two flops 0.4 ps after the other flops at TT on `pass14`, inside their range on `fast2` | 21 clusters, 441 cells, 49.3 um2, 42 spare flops placed before the tree | 10 of 620 used in 2 clusters; 610 left, 29 clusters untouched | 31 clusters, 651 cells, 72.8 um2, 62 spare flops on the chains | -- |
| Hold buffers | under 10% of cell area | 3.14% | 3.01% (`pass13`) | 2.96% | 2.96% | 2.97% |
| SLVT share | at most 25% of cells | 9.25% | 8.70% (`pass13`) | 16.03% | 16.03% | 16.17% |
| Utilization and aspect | 52%, 1.6:1 | 51.79% at synthesis (at most 55%), 53.50% routed; 1.6000 | 65.05% at synthesis, 67.32% routed; core 1.6009 (`pass13`) | 53.80% routed; 1.6000 | 53.80% routed; 1.6000 | 53.66% routed; 1.6000 |
| Grid pass, `slot_start` to last record | at most 262,144 / `LANES` + 2,000 cycles | 132,153 cycles (1,081 over) | 132,152 cycles (`pass13`) | 132,152 cycles | 132,152 cycles (1,080 over) | 132,152 cycles |
| Cells at synthesis, planned about 93,600 at two lanes (sign-off limit 150,000) | 2, 4 or 8 lanes | 87,982 (3.0 RTL) | 92,687 (1.2 RTL) | 92,687 (1.2 RTL) | 93,087 (1.1 RTL) | 93,624 |
| Bench on RTL | every run passes | 16 of 16 items | 16 of 16 items (`pass13`) | 16 of 16 items (release run) | 16 of 16 items (release run) | 16 of 16 |
| Coverage | 90% of lines and branches | 99.08% of lines, 98.09% of branches | 99.07% of lines, 98.08% of branches (`pass13`) | 99.07% of lines, 98.08% of branches (release run) | 99.07% of lines, 98.08% of branches (release run) | 99.1%, 97.8% |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 (`pass13`) | 30 of 30, 19 of 20 (release run) | 30 of 30, 19 of 20 (release run) | 30 of 30, 19 of 20 |
| Gate simulation, synthesized and final netlist | every run passes | 24 of 24 items | 24 of 24 items (`pass13`) | 24 of 24 items (release run) | 24 of 24 items (release run) | 24 of 24 |
| Four-state simulation | no control output unknown after reset | pass on the 3.0 RTL; self-test catches both damaged copies | pass on the 1.2 RTL (`pass13`) | pass on the 1.2 RTL | pass on the 1.1 RTL; self-test catches both damaged copies | pass |
| Power at the workload | figure | 95.2 mW (an estimate for the SRAMs) | 86.3 mW (63.7 mW in the SRAMs, an estimate; `pass13`) | 86.3 mW (63.7 mW in the SRAMs, an estimate) | 86.3 mW (63.7 mW in the SRAMs, an estimate) | 86.3 mW |
| Die area (release 2.0) | at most 53,800 um2 | 66,840.4 um2, the 1.0 outline (goal 66,840 to 66,841) | 53,015.3 um2, 290.034 x 182.790 um | -- | -- | -- |

The mended releases, each signed off by its own configuration on the
database of the release that it starts from:

| Target | Specification | Release 3.1 (`mend3`) | Release 2.1 (`mend2`) | Release 1.3 (`mend3`) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) |
| Frozen layout | no cell added, removed, resized or moved | 0, 0, 0, 0; 128 nets routed again | 0, 0, 0, 0; 110 nets routed again | 0, 0, 0, 0; 77 nets routed again |
| Spares rewired, nets touched | -- | 33, 61 | 26, 51 | 31, 56 |
| Setup slack, all modes and corners | at least 0 | +11.1 ps (`func`, SS, at 909 ps) | +23.7 ps (`func`, SS) | +40.0 ps (`func`, SS) |
| Hold slack, all modes and corners | at least 0 | +0.7 ps (FF) | +7.2 ps (`shift`, FF) | +3.6 ps (`shift`, FF) |
| Own checks of the release it starts from | every check passes | 12 of 12 | 12 of 12 | 9 of 9 |
| Hand-off views | `rebuilt` | 3 of 3 (`handoff/3.1/`, LEF equal to 3.0's) | 3 of 3 (`handoff/2.1/`, LEF equal to 2.0's) | 3 of 3 (`handoff/1.3/`, LEF equal to 1.2's) |
| Power at the workload | figure | 95.2 mW | 86.3 mW | 86.3 mW |

Their figures are in `runs/signoff.csv` (`rpe_3_1`, `rpe_2_1` and `rpe_1_3`
rows) and the summaries in `runs/reports/` (`signoff_mend3_rpe_3_1.txt`,
`signoff_mend2_rpe_2_1.txt`, `signoff_mend3_rpe_1_3.txt`).

## Closed and open

The capture mend (releases 1.3, 2.1 and 3.1), closed so far:

* the RTL patch, in which a run that ends after an odd number of samples
  writes its held sample, both paths and both ends (timeout and restart),
  and the word registers load at every edge with an odd count; the
  specification's section 5.2 (the undefined half) and the integration
  notes' section 14;
* the bench patch with `capture_timeout_odd` and `capture_restart_odd`, read
  back through the DPD port, which fail on the unmended 1.2 and 3.0 copies
  (15 of 16 bench items) and pass with the mend; `make mend-verify`: bench 16
  of 16, coverage 99.07% and 98.08% (1.3) and 99.08% and 98.09% (3.1),
  mutants 30 of 30 and 19 of 20 on both, in 29.5 minutes for both beside
  other runs; `make ci-4` runs it beside the 3.0 set;
* the gate patch from spare cells with a signal table for each netlist, in
  its second form: write strobes from the cluster nearest to each path's
  `count[0]`, with `take` and `expired` one gate from them, taps at the
  nearest pin, and the word-register loads in chunks from a trunk buffer;
  judged before layout on the 2.0 and 3.0 databases with estimated
  parasitics (no slew miss, strobes +136 and +57 ps at SS) and by comparing
  the next states of the 648 capture registers with the mended synthesis
  (0 of 648 differ on both; `runs/mend2.rst`, section 1);
* the routing of the mend (`eco/mend.mk`): one scratch round with the other
  nets held, the splice and its check, then the touched nets of its markers
  routed again by the flow's router in the spliced database for the two
  iterations in which it leaves routed nets alone, up to four rounds each
  with the routed nets of the earlier rounds' markers, and a comparison that
  requires every other net's released wiring (`runs/mend2.rst`, section 2;
  `runs/mend3.rst`, section 1);
* release 2.1 on run `mend2`: 26 spares rewired, 51 nets touched, 14
  markers of the scratch round routed away in the database, 90,890 other
  nets as released by DEF text (78 clock nets without the TAPER marks that
  the router drops, shapes unchanged); SIGNOFF PASS with 30 passed
  (`frozen` 7 of 7 with 0 cells added, removed, resized or moved and 110
  nets routed again by its count; `equiv`, `rtl`, `drc`, `slack` and
  `electrical` among them), setup +23.7 ps (`func`, SS, as 2.0) and hold
  +7.2 ps (`shift`, FF); all twelve own checks pass; views in
  `handoff/2.1/` (`rpe.lef` equal to 2.0's) and 16 `rpe_2_1` rows in
  `runs/signoff.csv`;
* release 3.1 on run `mend3`: 33 spares rewired, 61 nets touched; the short
  that round 2 of run `mend2` left between two pins of one cell was routed
  away in round 3, with 68 nets of the mend routed and 87,363 other nets as
  released by DEF text (80 clock nets without their TAPER marks); SIGNOFF
  PASS with 30 passed (`frozen` 7 of 7 with 0 cells added, removed, resized
  or moved and 128 nets routed again by its count), setup +11.1 ps (`func`,
  SS) and hold +0.7 ps (FF), against +11.1 and +1.4 ps for the 3.0 layout
  that it starts from (run `fast2`); two clock nets of gated clocks were
  among the routed nets that markers released; all twelve own
  checks pass; views in `handoff/3.1/` (`rpe.lef` equal to 3.0's) and 16
  `rpe_3_1` rows in `runs/signoff.csv`;
* release 1.3 on run `mend3`: the 1.0, 1.1 and 1.2 stages rebuilt (their
  views equal the committed ones), then 31 spares rewired and 56 nets
  touched; the recipe's three database rounds left no marker on a net of
  the mend, with 91,239 other nets as released (44 clock nets without
  their TAPER marks); SIGNOFF PASS with 30 passed (`frozen` 7 of 7 with 0
  cells added, removed, resized or moved and 77 nets routed again by its
  count), setup +40.0 ps (`func`, SS) and hold +3.6 ps (`shift`, FF),
  against +40.6 and +3.6 ps for 1.2; all nine own checks of 1.2 pass; views
  in `handoff/1.3/` (`rpe.lef` equal to 1.2's) and 16 `rpe_1_3` rows in
  `runs/signoff.csv`;
* the 3.0 database rebuilt on this machine (its ECO stage again, `make
  fast-layout` in a clone of `a274ef5`), whose views equal the committed
  `handoff/3.0` byte for byte;
* the digest list of released inputs grown to the 3.0 build (345 files),
  with the mend's own files left out;
* `make ci-4` through `.ci/run` on a clean clone of `a73a92b` with an empty
  HOME passed in 1,355 s (22.6 minutes) on this machine.

Open in the capture mend:

* release 3.1: its layout was not made in one run of the recipe. Run
  `mend2` stopped after two database rounds, and run `mend3` ran the third
  round by hand with the recipe's commands on that state. Its first
  sign-off run started before the views were in `handoff/3.1/` and failed
  `rebuilt` alone; the second passed. The release run (`--release`, at
  `a73a92b`) then gave SIGNOFF PASS with 31 passed
  (`runs/reports/signoff_mend3_rpe_3_1_release.txt`). No clean `make
  signoff-3-1` from a fresh clone was run;
* release 1.3: no clean `make signoff-1-3` from a fresh clone and no
  release run (`--release`) were run. Run `mend3` resumed the 1.0 flow
  from a global route built in another checkout of the same design files
  and ran the chain's stages as separate commands. `make release-check`
  gave 22 of 24: every 1.0 and 1.1 view, netlist and DEF file equals its
  committed digest, and the two final databases (`6_final.odb`) differ by
  their bytes, for a cause not traced (`runs/mend3.rst`, section 3);
* release 2.1: the run's comparison step failed first on the 78 clock nets'
  TAPER marks; the script was changed and that step, the final report and
  the GDS were run by hand with the recipe's commands. No clean `make
  signoff-2-1` from a fresh clone (which rebuilds 2.0 first) and no release
  run (`--release`) were run;
* the scratch routing rounds of run `mend1` did not settle on the second
  form of the patch (10, 18 and 22 markers in three rounds), and the router
  on the whole die stops with DRT-1231 on an untouched scan pin once it
  rips up routed nets: both are recorded in `runs/mend2.rst`, section 2,
  and left out of the recipe.

Closed in release 3.0:

* the lock copied again with `signoff/rpe_fast.limits.toml`, and the
  testbench, cases, bench patches and 1.2 design file unchanged (`lock` 3 of
  3 in run `pass14`); no pending row for `rpe`, `rpe_eco`, `rpe_metal` or
  `rpe_compact`, and none for `rpe_fast`;
* the digest list of released inputs grown to the 2.0 build with its
  generator (`tests/release/inputs.py`, 302 files), seen to fail on a
  changed 2.0 script, on a pending row for a released configuration and on a
  moved section marker (`runs/fast1.rst`, section 4);
* the cost table before any RTL change (run `cost1`): the 1.2 netlist at 909
  ps placed in the 1.0 floorplan (27 endpoints failing, worst -27.0 ps) and
  run `pass9`'s routed database at 909 ps (53 failing, worst -50.4 ps), by
  unit and path class with count, worst slack and depth;
* the 3.0 sources as the 1.2 copy with one patch a unit, each with its class,
  slack and run (`fast/rtl/`): the third `fam` stage after the recoder
  (finding S5) in the correlator's products and squares, the corrector's
  product, the lanes' products and the power unit's squares, the duplicated
  steering selects, and the result buffer behind `res_ready` (finding S1);
  the port latencies of 1.2 with the result beats one cycle later in a slot
  that runs its correct phase (finding S2), and the grid pass takes 132,153
  cycles of 133,072; the specification's section 7.6 and review rows S1 to
  S5 (`doc/design_review.rst`, section 7);
* the bench 16 of 16, coverage 99.08% and 98.09%, mutants 30 of 30 and 19 of
  20, gate simulation 24 of 24 and the four-state simulation on the 3.0 RTL
  and netlists (run `pass14`); unit tests of the result buffer against the
  1.2 evaluator and of the three-stage `fam`, `cmul` and correlator, each
  catching its damaged copies (`make fast-unit`), and a comparison of phase
  lengths and SRAM sharing between 1.2 and 3.0 (`fast/tests/phases/`);
* placed setup at SS with ideal clocks +40.2 ps (+20.9 ps before the
  placement repair, run `fast1`), against +30 ps;
* the release's outline and floorplan check (finding S3): die and core equal
  to 1.0's, utilization 51.79% at synthesis with its reason, a stop above
  55%, seen to fail on a netlist padded to 13,100 um2, regions 11.8 to
  47.0% full on the 3.0 placement (`make ci-3` on a clean clone of
  `6f52b4f`);
* the 1.0 macro columns, pins (491 signal pins equal to 1.2's in the LEF),
  grid and clock distribution; spares placed before the tree and stitched;
  eight chains of 1,381 and 1,382 flops with the lockup latch, and the shift
  simulation through every chain; insertion 313.9 and 225.6 ps, window 50.4
  and 51.9 ps, port registers within 19.4 ps, clock-pin slew 37.3 ps at TT;
  the first IR run (1.53% on run `trial12`'s routed database) under 1.8%, so
  the straps were kept, and 1.53% at 95.2 mW at sign-off; hold buffers 3.14%
  and SLVT 9.25%; the closing ECO stage of 2.0, shift mode first;
* `signoff/rpe_fast.toml`, `make signoff-fast` with its record rows (run
  `pass14`), views in `handoff/3.0/`, and the release run with SIGNOFF PASS
  on that build; the integration notes' section 13;
  `make ci-3` in place of `make ci-2` (finding S4);
* the spare-clock own check at TT, which failed on run `pass14` (two spare
  flops 0.4 ps after the latest other flop), passes with the spare-leaf step
  of the ECO stage (run `fast2`);
* open: the clean `make signoff-fast` of the present flow and views (those
  of run `fast2`), which is expected to repeat run `fast2` and must give
  SIGNOFF PASS with `rebuilt`, and its release run; hold at FF has 1.4 ps of
  margin (run `fast2`). `make
  ci-3`, through `.ci/run` on a clean clone of `6f52b4f` with an empty HOME,
  passed in 1,537 s (25.6 minutes) on this machine with an ECO run beside
  it, and CI passed the landing of `a274ef5` in 1,586 s.

Closed in release 2.0:

* the lock of 2.0 copied, with the testbench, cases, bench patches and
  design file unchanged, and compared by the release run (3 of 3); the
  outline from the measured 1.2 netlist at 65% and 1.6:1 with 2.16 um
  margins, and the outline script's stop above the cell-area ceiling
  (specification, section 7.5); the macro columns of 1.0 with the bare
  floorplan legal with its taps and the early sign-off passing before any
  placement (review finding C1); channels sized from the per-unit area
  (`compact/unit_area.rpt`) with every region under 70% after placement;
  pins by script with the clock pin mid-south; the floorplan check, seen to
  fail on the 1.0 outline; the grid of 1.0 with centred straps and a final
  IR drop of 1.59%, under 1.8%, so the channel straps were kept (finding
  C3); spares placed before the tree and stitched, their flops' TT slew
  29.6 ps against 47.7 ps for the other flops (finding E7 does not recur);
  the closing ECO stage of the derivative's own; the SDC views in a stable
  line order (finding E10: three sessions gave the same text, and runs
  `pass12` and `pass13` the same digests); the digest list of the 1.x
  inputs in CI, seen to fail on a changed input (review finding C4); review
  rows C1 to C5; `make signoff-compact` from a clean clone with SIGNOFF
  PASS, its `record` rows and the release run with SIGNOFF PASS (run
  `pass13`); the views of that build in `handoff/2.0/`; the integration
  notes' section 12 with run `pass12`'s figures, which run `pass13`
  repeats; the test command (`make ci-2`) passed on clean clones of
  `1261f35` in 1,647 s and of `793b254` in 1,919 s on this machine, and CI
  passed the landing of `446ce2a` in 1,484 s;
* the CI run of the landing of `fbdc7d4` passed in 1,390 s;
* open: the sign-off's ECO
  sessions read port budgets from a register chosen with the clock gates'
  Liberty conditions, which the sign-off drops (3.6 ps of removal slack on
  run `pass11`'s database, `runs/pass11.rst`, section 3); the shift-mode
  session aims at 10 ps to cover it, and the function-mode session keeps
  the 1.0 loading order, so its budgets are measured before parasitics.

Closed in release 1.2:

* the force bit in the specification (section 4.7), the interface
  specification (sections 6.2, 9.1, 9.3 and 10) and the integration notes
  (section 11, with the chains and chain file unchanged); review rows M1 to
  M7 (`doc/design_review.rst`, section 5);
* the third patch pair in `eco/`, with its own source copy, patch list and
  design file, while the 1.1 copy takes its two patches by name; the model
  and the case `force`; the 1.2 bench passes 16 of 16 items, and `make
  metal-verify` passes bench, coverage (99.07% of lines, 98.08% of branches)
  and mutants (30 of 30, 19 of 20) on the 1.2 sources;
* the gate patch from ten spare cells by connection changes alone, with the
  spare map in `runs/eco12.rst`; the force flop chosen by hold at FF
  (+39.7 ps unrouted, +46.8 ps routed); `equiv` against the resynthesized
  1.2 RTL and `rtl` against the 1.2 Verilog pass;
* routing of only the 21 touched nets in a scratch session with every other
  net held, spliced back and checked, with the M7 reservation kept; the
  route check finds no untouched net changed;
* `signoff/rpe_metal.toml` with `[frozen]` from the 1.1 database (ports,
  placement, base layers, clock tree, pins, pin order, outline), its views
  in `handoff/1.2/` and its rows in `runs/signoff.csv`;
* `make signoff` rebuilding 1.0 and 1.1 against committed digests and signing
  off 1.2 in one uninterrupted run (run `pass9`, after run `pass8`, which was
  resumed once), every own check, the path report and the route check
  passing on the 1.2 database; SIGNOFF PASS with `--release` on the builds of
  runs `pass8` and `pass9`;
* CI with the 1.2 bench, coverage and mutants beside the 1.0 and 1.1 sets and
  the flow (`make -j3 ci`, review finding M3): the CI run of the landing of
  `3b67c8f` passed in 1,608 s (26.8 minutes, against about 30);
* the sign-off of `rpe` and `rpe_eco` that `make signoff-all` adds: its
  targets (`full-signoff`, `own-checks`, `eco-full-signoff`,
  `eco-own-checks`, `eco-paths`) ran on run `pass9`'s build after its `make
  signoff` and release run, and gave SIGNOFF PASS for `rpe` (30 passed) and
  `rpe_eco` (31 passed), each with `record` within 2% of its rows, and every
  own check and path report of both releases passing with run `pass7`'s
  figures (`runs/pass9.rst`, section 5). `make signoff-all` as one command
  was not run;

Closed in release 1.1:

* the registers in the specification and interface specification, with the
  review's rows E1 to E10 (`doc/design_review.rst`, section 4) and the
  integration notes' section 10;
* the RTL and bench patches in `eco/`, the model and a case of their own;
  the 1.1 bench passes 16 of 16 items with 99.07% of lines and 98.08% of
  branches, and catches 30 of 30 and 19 of 20 mutants (run `bench11`);
* the gate patch, written against the synthesized 1.1 structure and proved by
  `equiv` and `rtl`; placement of only the new cells with every 1.0 cell
  locked; new and spare flops on the chains within one flop of each other;
  new sinks on the leaf of their group; routing of only the changed nets;
  repair by inserted buffers (32 hold buffers at FF);
* 31 spare clusters, tied and on the chains;
* `signoff/rpe_eco.toml` with its `[frozen]` table, own views in
  `handoff/1.1/` and its rows in `runs/signoff.csv` (runs `eco1` and
  `pass7`); SIGNOFF PASS with `--release` on runs `eco2` (`ef7aecd`) and
  `pass7` (`98cd6db`), and every own check on the 1.1 database (runs
  `eco1`, `eco2` and `pass7`);
* one `make signoff` from an empty build through both releases: run `pass7`,
  SIGNOFF PASS for `rpe` and for `rpe_eco`, every own check passing on both
  databases;
* the 1.0 rebuild: runs `pass6` and `pass7`, `make signoff` from clean
  clones, equal run `pass5` byte for byte in their netlist, DEF and views
  (`runs/pass6.rst`, `runs/pass7.rst`), and run `pass7` gives the rebuilt
  database its own SIGNOFF PASS;
* R23: the 1.1 shift constraints time `scan_in[3]` against `ring_clk`;
* the better test for mutant 92: the lane clock unit test
  (`tests/unit/lane_clock.sh`), which catches it on a damaged copy; the
  sign-off draw still counts it, since it runs only the top-level bench.

Release 1.0 stays as `runs/pass4.rst` and the integration notes give it:
signed off, rebuilt exactly by `make signoff`.

Open:

* review finding E7: spare flops at the end of long leaf wires raise the
  clock-pin slew to 57.4 ps at TT against 60 ps and widen the window at
  SS from 51.3 to 63.5 ps; release 1.2 leaves these figures as they were;
* review finding E10: the 1.1 SDC views from byte-equal databases differ in
  the place of two SRAM derate lines, so they compare equal only by their
  sorted lines (the 1.2 views were not changed in this respect either);
* review findings R21, R27, R28 and R29 of the clock distribution;
* the limits of what was run: no antenna rules in the kit, no device-level
  LVS, SRAM views that are typical only, the DRC deck on a sample of windows
  (`doc/integration.rst`, section 8).

## Use

The tools are those of the machine: `signoff` (the project's sign-off
command, which the project needs and does not supply), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator,
Icarus Verilog 13 and Python 3. The test command, which `.ci/run` calls, is:

    make ci-4

It runs the three branches of `make ci-3`, described next, and a fourth
beside them, `make mend-verify`: `signoff run --only
lock,design,bench,coverage,mutants` on the 1.3 and 3.1 sources
(`signoff/rpe_1_3.toml`, `signoff/rpe_3_1.toml`), whose bench patch holds
the capture runs that end at an odd count. Release 2.1 has the sources of
1.3. Last, `make release-inputs` compares every input of the 1.x, 2.0 and
3.0 builds with the committed digest list.

    make ci-3

It makes the 3.0 source copy once and then runs three branches side by
side. One synthesizes and places release 3.0 in the 1.0 outline with its
spares, chains and placement repair (`make -C fast place`), checks the
outline, floorplan, region and scan targets (`make fast-check`) and runs
`signoff run signoff/rpe_fast.toml --early` on the placed database; the
second runs the 3.0 unit tests with their self-tests (`make fast-unit`) and
`signoff run signoff/rpe_fast.toml --only
lock,design,bench,coverage,mutants` (`make fast-verify`); the third
regenerates and compares the cases and runs the model's self-test, the 1.0
unit tests, the lane-count and lane clock-gate tests and the four-state
simulation with its self-test. Last, `make release-inputs` compares every
input of the 1.x, 2.0 and 3.0 builds with the committed digest list. The 1.1,
1.2 and 2.0 bench sets, whose inputs that list holds, ran at their sign-off and
are left out. The previous test command, `make ci-2`, which runs them with
the 2.0 flow, is described next.

    make ci-2

It makes the 1.2 source copy once and then runs three branches side by
side. One regenerates and compares the cases, runs the model's self-test, the unit
tests, the lane-count elaboration test and the lane clock-gate test with its
self-test, runs the four-state simulation with
its self-test, runs `signoff run signoff/rpe.toml --only
lock,design,bench,coverage,mutants`; the second runs the same on the
patched 1.1 sources with `signoff/rpe_eco.toml` and then on the 1.2 sources
with `signoff/rpe_metal.toml`; the third takes the release 2.0 flow to its
bare floorplan, checks it with its taps (`check_placement` and `signoff run
--early`), places it with the spares and scan chains, checks the floorplan,
region and scan targets and runs `signoff run --early` on the placed
database. Last, `make release-inputs` compares every input of the 1.x builds
with the committed digest list (`tests/release/inputs.txt`). The earlier
test command, `make -j3 ci`, with the 1.0 flow in place of the 2.0 one, is
kept for the 1.x releases.

    make signoff-all

rebuilds the design from a clean checkout to GDS, with the ECO stage on the
routed database, then builds the hand-off views, runs `signoff run
signoff/rpe.toml` (both modes, every check) and the own checks of
`tests/own/run.sh`: scan shift through every chain, the four-state simulation,
the clock-arrival table at SS and FF, the hold-buffer and SLVT shares,
utilization, the M7 reservation and the floorplan check; it does the same for
releases 1.1 and 1.2. `make signoff` is the same without the sign-off runs
and own checks of 1.0 and 1.1 (see below). The 1.0 part alone took 2 h 43 min
at twelve threads in run `pass4`, of which 50 minutes are detailed routing and
22 minutes the sign-off run. The `rebuilt`
check compares the committed LEF and Liberty with the views just built, so a
run that changes the layout fails it until `make handoff-update` renews them.
After `make signoff`, `signoff run signoff/rpe_metal.toml --release` applies
the release bars. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. `make handoff` builds the hand-off views into `build/handoff/`, and
`make clock-table CLOCK_RUN=NAME` writes the clock-arrival table and `make
clock-picture CLOCK_RUN=NAME` the clock-tree picture. Other targets are `make bench`,
`make place`, `make cts`, `make route`, `make finish`, `make eco`, `make check-floorplan`,
`make early` and `make picture`. `build/` holds every result and may be a link
to a cache folder.

`make signoff-all` goes on to release 1.1 (`make eco-signoff`): it applies
the patches (`make eco-source`), synthesizes the 1.1 RTL (`make eco-synth`),
runs the ECO's three sessions on the 1.0 final database (`make eco-layout`,
about an hour at twelve threads), builds the 1.1 views into
`build/handoff11/` (`make eco-handoff`; `make eco-handoff-update` renews
`handoff/1.1/`), runs `signoff run signoff/rpe_eco.toml`, the own checks on
the 1.1 database (`make eco-own-checks`) and the worst-path report through the
new logic (`make eco-paths`). Both releases together took 3 h 44 min at
twelve threads (run `pass7`: 1 h 44 min to the 1.0 final database, 18
minutes for its sign-off run, 53 minutes for the 1.1 layout and 19 for its
sign-off run) and peaked at 39 GB of memory. `make eco-verify` runs the 1.1 bench, coverage
and mutants alone, and `make eco-picture` draws `runs/layout_eco11.png`. To
rebuild release 1.0 alone, run `make eco handoff full-signoff own-checks`
(the 1.0 part of `make signoff-all`) at any commit, or check out `747d6ce`.

Since release 1.2, `make signoff` rebuilds 1.0 (`make eco handoff`) and 1.1
(`make eco-synth eco-layout eco-handoff`), holds both to the digests of run
`pass7` (`make release-check`; `tests/release/checksums.py write` made the
list), and then signs off 1.2 (`make metal-signoff`): it applies the four
patches (`make metal-source`), synthesizes the 1.2 RTL (`make metal-synth`),
runs the gate patch, the scratch routing rounds and the splice on the 1.1
final database (`make metal-layout`, about 25 minutes), builds the views into
`build/handoff12/` (`make metal-handoff`; `make metal-handoff-update` renews
`handoff/1.2/`), and runs `signoff run signoff/rpe_metal.toml` beside the own
checks (`make metal-own-checks`), the worst paths through the reused spares
(`make metal-paths`) and the route check (`make metal-route-check`). Run
`pass9` took 3 h 49 min at twelve threads in one go, with a peak resident
set of 39.2 GB (`runs/pass9.rst`): nothing heavy may run beside it. The
sign-off runs and own checks of 1.0 and 1.1 moved to `make signoff-all`.
`make metal-verify` runs the 1.2 bench, coverage and mutants alone, `make
metal-endpoints` the slack at the changed registers on both databases, and
`make metal-picture` draws `runs/layout_eco12.png`. To rebuild release 1.1
alone, run `make eco eco-synth eco-layout` and the 1.1 targets above, or check
out `98cd6db`.

`make signoff-compact` builds release 2.0 from a clean checkout: it makes the
1.2 source copy (`make compact-source`), takes the 1.2 synthesis
(`synth12`), runs the derivative's flow through the closing ECO stage (`make
compact-layout`; its shift-mode and function-mode sessions are
`compact/scripts/eco_shift.tcl` and `compact/scripts/eco.tcl`), builds the views into `build/handoff20/` (`make
compact-handoff`; `make compact-handoff-update` renews `handoff/2.0/`) and
runs `signoff run signoff/rpe_compact.toml` beside the own checks of
`compact/own_checks.sh` (`make compact-own-checks`). It edits no input of
the 1.x builds, and `make release-inputs` holds those inputs to
`tests/release/inputs.txt`. Run `pass13` took 2 h 6 min at twelve threads
(`NUM_CORES=12`; the layout repeats at a fixed thread count), with a peak
resident set of 35.3 GB, so it must not run beside `make signoff`. Other targets are `make compact-place`, `make compact-bare`,
`make compact-check`, `make compact-early`, `make compact-unit-area` and
`make compact-picture`.

`make signoff-fast` builds release 3.0 from a clean checkout: it makes the
3.0 source copy (`make fast-source`: the 1.2 copy and the patches of
`fast/rtl/`), synthesizes it at 909 ps, runs the 3.0 flow
(`fast/config.mk`: the fixed 1.0 outline, the 1.0 floorplan, pins, grid and
tree scripts, the 2.0 spares, setup repair after placement) through the 2.0
closing ECO stage (`make fast-layout`), builds the views into
`build/handoff30/` (`make fast-handoff`; `make fast-handoff-update` renews
`handoff/3.0/`) and runs `signoff run signoff/rpe_fast.toml` beside the own
checks of `fast/own_checks.sh` (`make fast-own-checks`). Run `pass14` took 2
h 34 min at twelve threads with a peak resident set of 39.3 GB, so it must
not run beside `make signoff` or `make signoff-compact`. Other targets are
`make fast-bench`, `make fast-verify`, `make fast-unit`, `make fast-place`,
`make fast-check`, `make fast-early`, `make fast-clock-table` and `make
fast-picture`; `make -C fast VARIANT=NAME RTL_DIR=DIR place` places another
source copy (run `cost1` placed the 1.2 copy so), and
`fast/scripts/cost_paths.tcl` with `fast/scripts/cost_table.py` gives the
cost table of a database.
