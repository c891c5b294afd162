# rpe: radiated-power estimator

`rpe` is the radiated-power estimator block of a 64T64R massive-MIMO radio
front-end ASIC. It tracks the complex gain of each of the 64 transmit chains
from two observation receivers, applies the gains to the 16-layer beam weights,
and computes the radiated power of every layer over a 256-direction grid once
per 0.5 ms slot. The power of each direction and its running average leave on a
result port, and an over-limit flag feeds the EIRP limiter. The block is flat
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 22 SRAM macros and about 93,600
standard cells at two evaluator lanes.

![Routed layout, run pass4](runs/layout_route_pass4_small.png)

**Release 1.0 is commit `747d6ce`, and it is signed off.** Run `pass4`
(`runs/pass4.rst`) is `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit `aa50a94`: synthesis, placement, scan stitching, the
designed clock distribution, routing, the ECO stage, the hand-off views, the
sign-off run and the own checks, in 2 h 43 min at twelve threads. Its sign-off
run failed only `rebuilt`, since the committed Liberty views were still run
`pass2`'s. The views were renewed from run `pass4` (`9b55530`) and its record
committed (`747d6ce`). `signoff run signoff/rpe.toml --release` from a clean
checkout of `747d6ce`, on run `pass4`'s build, then gave **SIGNOFF PASS**
(`runs/reports/signoff_release.txt`), and every own check passes
(`runs/reports/own_checks_pass4.txt`). The design files of `747d6ce` are
those of `aa50a94`. Only the Liberty views, a picture target and records
differ. Run `pass5`, `make signoff` from a clean checkout of `747d6ce`,
repeated run `pass4` exactly (the same views, byte for byte) and gave
**SIGNOFF PASS** with every own check passing
(`runs/reports/signoff_pass5.txt`). Every figure below comes from run `pass4`
unless its row names another run.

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

Figures name their run; the runs are recorded in `runs/`. The sign-off
figures are those of the release run on run `pass4`'s final database, and
`runs/signoff.csv` holds them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`; 30 checks passed, 4 not applicable (nothing to judge); `make signoff` at `747d6ce` passes too | `pass4`, `pass5` |
| Core clock at SS, placed (ideal clock) | 1.0 GHz | WNS +68.9 ps, TNS 0 | `pass4` |
| Setup and hold after the clock tree (placement parasitics, both corners) | no negative slack | setup +29.6 ps, hold +11.3 ps; 4,678 hold buffers | `pass4` |
| Global routing, with repair | no overflow, slack met | 0 overflow, 14.08%; no setup miss at the 15 ps margin, hold +15.0 ps on global-route parasitics | `pass4` |
| Detailed routing | no marker | 0 markers after 7 iterations; 582.5 mm, 895,836 vias | `pass4` |
| Routed timing before the ECO (OpenSTA, extracted) | no negative slack | `func` setup +40.5 ps, hold +1.8 ps; `shift` hold -61.2 ps | `pass4` |
| Setup slack, sign-off, all modes and corners | at least 0 | +40.4 ps (`func`, SS) | `pass4` |
| Hold slack, sign-off, all modes and corners | at least 0 | +5.3 ps (FF); removal +3.5 ps (`shift`, FF) | `pass4` |
| Port registers near the mean clock arrival | within 50 ps | 25.3 ps | `pass4` |
| Clock-pin slew at TT | at most 60 ps | 27.3 ps | `pass4` |
| Clock insertion delay (own table, routed) | at most 350 ps | 316.9 ps SS, 220.4 ps FF | `pass4` |
| Skew window, flops and SRAM pins (own table, routed) | at most 80 ps | 51.3 ps SS, 40.4 ps FF; SRAM leads 6.5 to 29.2 ps at SS | `pass4` |
| `ring_clk` against `clk` (flop means) | within 15 ps at FF | 197.6 against 202.5 ps at FF (322.0 against 294.8 ps at SS) | `pass4` |
| Static IR drop | at most 2% per rail | 1.40% (9.8 mV) at 86.3 mW | `pass4` |
| Routing rules (sign-off `routing`) | no marker | pass | `pass4` |
| DRC deck beyond the stock rules | no marker | 0 (139 of 693 windows; 57,743 stock markers not judged) | `pass4` |
| LVS | every pin on its net | pass | `pass4` |
| Hand-off views equal the committed ones | `rebuilt` | 3 of 3 | `pass4` |
| Power at the workload | figure | 86.3 mW (63.7 mW in the SRAMs, an estimate) | `pass4` |
| M7 tracks reserved for the top level | no block wire on them | 0 overlaps, 393 M7 shapes | `pass4` |
| Grid pass, `slot_start` to last record | at most 262,144 / `LANES` + 2,000 cycles | 132,152 cycles (1,080 over 131,072) | `pass4` |
| Evaluator lanes | 2 to 8 | 2 | `trial`, `lanes2` |
| Cells, planned about 93,600 at two lanes, the smallest count, because the arithmetic came out larger than the first estimate (run `trial`) | 2, 4 or 8 lanes, nearest the first estimate of 50,000 cells (sign-off limit 150,000) | 93,624 at synthesis, 89,357 placed standard cells in the final database | `pass4` |
| Utilization and aspect | 52%, 1.6:1 | 52.00% at synthesis, 53.66% routed; 1.6000 | `pass4` |
| Scan chains | 8 of equal length, shift simulated | 8 of 1,259 flops, one lockup latch; shift passes on the final netlist | `pass4` |
| Hold buffers | under 10% of cell area | 2.97% | `pass4` |
| SLVT share | at most 25% of cells | 16.17% of cells | `pass4` |
| Bench on RTL | every run passes | 16 of 16 items | `pass4` |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.8% of branches | `pass4` |
| Mutants | 85% of 30, 70% of 20 in control | 100% of the draw, 95% of the control draw | `pass4` |
| Gate simulation, synthesized and final netlist | every run passes | 24 of 24 items | `pass4` |
| Equivalence, RTL match, structure, crossings | pass | pass | `pass4` |
| Four-state simulation | no control output unknown after reset | pass; self-test catches both damaged copies | `pass4` |

## Closed and open

Closed:

* specification, interface, review table and integration notes (`doc/`),
  model, cases, RTL of every unit with all 22 SRAMs, and the bench (16 of 16,
  99.1% of lines, 97.8% of branches, 30 of 30 mutants of the draw);
* RTL freeze at `e14fa1a`, with the outline above;
* the power grid, with M6 under M8 straps of its own net (run `grid_pass2`);
* the clock distribution of the specification's clocking section: root at
  the pin, spine, channel drivers, island drivers and clock-gate copies,
  leaf trees, measured balance stages, SRAM leads and `ring_clk` matched at
  FF, with the review's fixes (`doc/design_review.rst`, R21 to R32);
* timing repair after the tree and after global routing at both corners;
* the ECO stage, which extracts in a session of its own and routes only the
  changed nets;
* hand-off views (`make handoff`): GDS, netlist, LEF abstract, Liberty at SS
  and FF, SPEF and SDC; the LEF and Liberty in `handoff/` from run `pass4`;
  the clock-arrival table `runs/clock_arrival_pass4.rpt`;
* `make signoff` from a clean checkout (runs `pass4` and `pass5`) and
  release 1.0, with SIGNOFF PASS and every own check.

Open:

* review findings still open: R21 (a faster slowest branch), R23 (scan inputs
  timed against the clock of their chain's first flop), R27 and R28 (branch
  balance at both corners and on global-route parasitics), R29 (stage
  placement);
* CI runs the tests and the flow through placement side by side in about
  64 minutes (the last CI run took 3,837 s), above the 20-minute aim;
  global placement alone takes 19 minutes at twelve threads, about half of
  its CPU time in 28 routability loops whose congestion estimate the global
  router does not share (`runs/pass4.rst`, section 5). Trial `gplfast` placed
  without them in half the CPU time, still with no overflow at global routing
  (`runs/placement_gplfast.rst`), but has not been routed and signed off;
* one mutant of the control draw survives (a lane clock-gate enable, which
  changes only power; `runs/bench_mutants.rst`);
* the limits of what was run: no antenna rules in the kit, no device-level
  LVS, SRAM views that are typical only, the DRC deck on a sample of windows
  (`doc/integration.rst`, section 8).

## Use

The tools are those of the machine: `signoff` (the project's sign-off
command, which the project needs and does not supply), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator,
Icarus Verilog 13 and Python 3. The test command, which `.ci/run` calls, is:

    make -j2 --output-sync=recurse ci

It runs two branches side by side. One regenerates and compares the cases, runs the model's self-test, the unit
tests, the lane-count elaboration test and the lane clock-gate test with its
self-test, runs the four-state simulation with
its self-test, runs `signoff run signoff/rpe.toml --only
lock,design,bench,coverage,mutants`; the other takes the flow through placement with the
scan chains stitched, checks the floorplan and scan targets, and runs
`signoff run --early` on the placed database.

    make signoff

rebuilds the design from a clean checkout to GDS, with the ECO stage on the
routed database, then builds the hand-off views, runs `signoff run
signoff/rpe.toml` (both modes, every check) and the own checks of `tests/own/run.sh`: scan shift through every
chain, the four-state simulation, the clock-arrival table at SS and FF, the
hold-buffer and SLVT shares, utilization, the M7 reservation and the floorplan
check. It takes about three hours (run `pass4`: 2 h 43 min at twelve threads, of
which 50 minutes are detailed routing and 22 minutes the sign-off run). The `rebuilt`
check compares the committed LEF and Liberty with the views just built, so a
run that changes the layout fails it until `make handoff-update` renews them.
After `make signoff`, `signoff run signoff/rpe.toml --release` applies the
release bars. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. `make handoff` builds the hand-off views into `build/handoff/`, and
`make clock-table CLOCK_RUN=NAME` writes the clock-arrival table and `make
clock-picture CLOCK_RUN=NAME` the clock-tree picture. Other targets are `make bench`,
`make place`, `make cts`, `make route`, `make finish`, `make eco`, `make check-floorplan`,
`make early` and `make picture`. `build/` holds every result and may be a link
to a cache folder.
