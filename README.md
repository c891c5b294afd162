# rpe: radiated-power estimator

`rpe` is the radiated-power estimator block of a 64T64R massive-MIMO radio
front-end ASIC. It tracks the complex gain of each of the 64 transmit chains
from two observation receivers, applies the gains to the 16-layer beam weights,
and computes the radiated power of every layer over a 256-direction grid once
per 0.5 ms slot. The power of each direction and its running average leave on a
result port, and an over-limit flag feeds the EIRP limiter. The block is flat
ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with 22 SRAM macros and about 93,600
standard cells at two evaluator lanes.

![Placed layout, run base](runs/layout_place_small.png)

The design is **not signed off**. It is placed, with an ideal clock; the clock
tree, routing, GDS and the full sign-off are the next stage.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed (ideal clock) | 1.0 GHz, slack within 5% of the period | WNS +99.5 ps, TNS 0 | `base` |
| Grid pass, `slot_start` to last record | at most 262,144 / `LANES` + 2,000 cycles | 132,150 cycles (1,078 over 131,072) | bench `workload` |
| Evaluator lanes | 2 to 8 | 2 | `trial`, `lanes2` |
| Cells, planned about 50,000 (sign-off limit 150,000) | nearest 50,000 of 2, 4, 8 lanes | 93,646 at 2 lanes, 103,372 at 4 | `base`, `trial` |
| Utilization and aspect | 52%, 1.6:1 | 52.00%, 1.6000; core 320.1 x 200.1 um, die 327.0 x 204.4 um | `base` |
| SLVT share | at most 25% of cells | 19.4% at synthesis | `base` |
| Bench on RTL | every run passes | 12 of 12 runs, 40 s | bench |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (87%), control draw passed | bench |
| Clock insertion delay | at most 350 ps | not built yet | open |
| Skew window, flops and SRAM pins | at most 80 ps | not built yet | open |
| Hold buffers | under 10% of cell area | not repaired yet | open |
| Static IR drop | at most 2% per rail | not analyzed yet | open |

The RTL of every figure is that of commit `27f35cf`. The placement figures come
from run `base`, a clean clone of commit `7e0c5b2` taken through `make place`.
The bench and mutant figures come from the bench of this commit. The runs are
recorded in `runs/`.

## Closed and open

Closed:

* specification, interface and review table (`doc/`), with the later findings
  R14 to R20 fixed in the specification;
* bit-exact reference model and generated cases (`model/`, `tests/cases/`);
* full RTL of every unit with all 22 SRAMs (`rtl/`), and the self-checking bench
  (`tb/`), whose twelve runs pass;
* the flow through detailed placement (`flow/`), with the floorplan, pins, M7
  reservation, power grid and scan-flop swap written as hooks, and placed slack
  at SS inside the period;
* mutants in CI: 26 of 30 caught, and the control draw passed;
* the early sign-off on the placed database: every check it makes passes.

Open (not yet run, so no check that CI runs fails, and `signoff/pending` has no row):

* scan stitching, clock tree, routing, GDS and the full sign-off in both modes,
  with coverage and gate simulation;
* the four-state simulation, the scan shift simulation, the clock-arrival
  table and the hold-buffer share;
* four mutants of the draw over all modules still survive (two correlator adder
  bits, one tracker leading-one bit, the ring reset synchronizer), within the
  bar;
* run `base` was placed before the repair constraints bounded `scan_en` to the
  shift period, so its own flow report shows -3.2 ns on `scan_en` paths that
  neither sign-off mode has; the corrected constraints were placed only on an
  earlier four-lane copy of the RTL (run `flow4`, WNS +23.4 ps).

## Use

The tools are those of the machine: `signoff` (the project's sign-off
command, which the project needs and does not supply), OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator and Python 3.
The test command, which `.ci/run` calls, is:

    make ci

It regenerates and compares the cases, runs the model's self-test and the
unit tests, runs `signoff run signoff/rpe.toml --only lock,design,bench,mutants`,
takes the flow through placement, checks the floorplan and scan targets, and
runs `signoff run --early` on the placed database. Other targets are
`make bench`, `make place`, `make check-floorplan`, `make early` and
`make picture`. `build/` holds every result and may be a link to a cache folder.
