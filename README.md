# rpe: radiated-power estimator

`rpe` is the radiated-power estimator block of a 64T64R massive-MIMO radio
front-end ASIC. It tracks the complex gain of each of the 64 transmit chains
from two observation receivers, applies the gains to the 16-layer beam weights,
and computes the radiated power of every layer over a 256-direction grid once
per 0.5 ms slot. The power of each direction and its running average leave on a
result port, and an over-limit flag feeds the EIRP limiter. The block is flat
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 22 SRAM macros and about 93,600
standard cells at two evaluator lanes.

![Routed layout, run base](runs/layout_route_small.png)

The design is **not signed off**. Run `pass1` (`make signoff` from a clean
clone, `runs/pass1.rst`) took the design from synthesis to a routed GDS with
0 router markers and through the ECO stage, which left setup at -28.9 ps and
hold at -17.5 ps in function mode. The full `signoff run` of that database in
both modes is running as this is written; the figures below that name run
`base` are from the earlier run.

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

Figures name their run; the runs are recorded in `runs/`. Run `base` is this
checkout's flow from synthesis (commit `ed31410`, RTL of `e14fa1a`) through
detailed routing; its clock-tree stage ran with commit `024b530` and its
routing with commit `a2f373e`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed (ideal clock) | 1.0 GHz | WNS +81.7 ps, TNS 0 | `base` |
| Setup and hold after the clock tree (placement parasitics, both corners) | no negative slack | setup +2.8 ps, hold +9.0 ps | `base` |
| Global routing | no overflow | 0 overflow, 14.7% of M2 to M7 used | `base` |
| Detailed routing | no marker | 12 M4 spacing markers at stacked SRAM pins | `base` |
| Routed timing, `func`, extracted (OpenSTA, not the sign-off command) | no negative slack | setup -96.7 ps SS (81 endpoints), hold -43.3 ps FF (382 endpoints in all) | `base` |
| M7 tracks reserved for the top level | no block wire on them | 0 of 607 M7 shapes | `base` |
| Grid pass, `slot_start` to last record | at most 262,144 / `LANES` + 2,000 cycles | 132,150 cycles (1,078 over 131,072) | bench `workload` |
| Evaluator lanes | 2 to 8 | 2 | `trial`, `lanes2` |
| Cells, planned about 50,000 (sign-off limit 150,000) | nearest 50,000 of 2, 4, 8 lanes | 93,624 at 2 lanes, 103,372 at 4 | `base`, `trial` |
| Utilization and aspect | 52%, 1.6:1 | 52.00%, 1.6000 | `base` |
| Scan chains | 8 of equal length, shift simulated | 8 of 1,259 flops, one lockup latch; shift passes on the final netlist | `base` |
| Clock insertion delay | at most 350 ps | 391.5 ps after the tree (SS, placement) | `base` |
| Skew window, flops and SRAM pins | at most 80 ps | 135.7 ps for the flops alone; SRAM pins -100 to +133 ps from the 45 ps lead | `base` |
| Hold buffers | under 10% of cell area | 6.05% (10,230 buffers, 745.8 um2) | `base` |
| SLVT share | at most 25% of cells | 15.19% of cells (routed) | `base` |
| Bench on RTL | every run passes | 12 of 12 runs, 16 of 16 items | `verify` |
| Coverage | 90% of lines and branches | 98.9% of lines, 97.4% of branches | `verify` |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, control draw passed | `verify` |
| Gate simulation of the stitched placed netlist | every run passes | 24 of 24 items | `stitch` |
| Four-state simulation | no control output unknown after reset | pass; self-test catches both damaged copies | `fourstate` |
| Static IR drop | at most 2% per rail | not analyzed yet | open |

Run `verify` is `make verify` at commit `a2f373e`, and `fourstate` is
`make fourstate` at `e14fa1a`.

## Closed and open

Closed:

* specification, interface and review table (`doc/`), model, cases, RTL of
  every unit with all 22 SRAMs, and the bench, whose runs pass with 98.9% line
  and 97.4% branch coverage and 26 of 30 mutants caught;
* RTL freeze at `e14fa1a`, with the outline above;
* the flow from synthesis to GDS (`flow/`): scan chains stitched by location
  after global placement, clock-tree hooks, routing, fill and GDS, with an
  ECO stage written but not yet run;
* own checks (`tests/own/run.sh`): scan shift simulation, four-state
  simulation, clock-arrival table, hold-buffer and SLVT shares, utilization,
  M7 reservation and the floorplan check, each seen to fail on a bad input;
* sign-off checks run on the stitched netlist or the final database so far:
  `size`, `structure`, `crossings`, `equiv`, `rtl`, `gatesim`, `placement`,
  `macros` and `grid` pass, and `antenna` is N/A (no rules in the kit);
  `routing` fails on the 12 markers only (no open or short).

Open:

* the full `signoff run signoff/rpe.toml` in both modes has not run, and
  `signoff/pending` does not exist yet, so no miss has a pending row;
  `runs/signoff.csv` has not been recorded;
* routed timing misses (setup -96.7 ps at SS, hold -43.3 ps at FF), for the
  ECO stage, which has not run;
* 12 router markers: each stacked SRAM's `read_data[0]` pin is too close to
  the SRAM below it. The floorplan now leaves 0.54 um between stacked SRAMs
  (commit `d8614b7`); run `base` was placed before that change;
* the clock tree misses its targets: 391.5 ps of insertion and a 135.7 ps
  window at SS after the tree, mostly within the free flops' own tree; the
  SRAM clock pins stand -100 to +133 ps from the planned 45 ps lead, because
  their buffers were placed inside the macros and moved after the taps were
  chosen (`runs/clock_tree_base.rst`). A placed trunk of the flow's own is the
  next step;
* the flow's hold repair on global-route parasitics stalled and is skipped;
* static IR drop and power are not analyzed yet (they are part of the full
  sign-off run);
* `make signoff` has not run from a clean checkout;
* four mutants of the draw over all modules survive (two correlator adder
  bits, a tracker leading-one bit, the ring reset synchronizer's first stage),
  within the bar; the bench takes 39 s against its 40 s budget.

## Use

The tools are those of the machine: `signoff` (the project's sign-off
command, which the project needs and does not supply), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator,
Icarus Verilog 13 and Python 3. The test command, which `.ci/run` calls, is:

    make ci

It regenerates and compares the cases, runs the model's self-test, the unit
tests and the lane-count elaboration test, runs the four-state simulation with
its self-test, runs `signoff run signoff/rpe.toml --only
lock,design,bench,coverage,mutants`, takes the flow through placement with the
scan chains stitched, checks the floorplan and scan targets, and runs
`signoff run --early` on the placed database.

    make signoff

rebuilds the design from a clean checkout to GDS, with the ECO stage on the
routed database, then runs `signoff run signoff/rpe.toml` (both modes, every
check) and the own checks of `tests/own/run.sh`: scan shift through every
chain, the four-state simulation, the clock-arrival table at SS and FF, the
hold-buffer and SLVT shares, utilization, the M7 reservation and the floorplan
check. It takes several hours. Other targets are `make bench`, `make place`,
`make cts`, `make route`, `make finish`, `make eco`, `make check-floorplan`,
`make early` and `make picture`. `build/` holds every result and may be a link
to a cache folder.
