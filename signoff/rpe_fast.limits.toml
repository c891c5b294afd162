# ---------------------------------------------------------------------------
# rpe_fast.limits.toml    Specification limits of the 1.1 GHz speed grade
# ---------------------------------------------------------------------------

# The speed grade keeps every limit of rpe and its outline, with the core
# clock at 1.1 GHz in function mode.

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for the IR analysis is 3.0 mW per 256x128, 2.0 mW per 256x64,
# 2.5 mW per 64x256 and 0.6 mW per 64x28 at 1.0 GHz, and scales with the
# clock: 3.3, 2.2, 2.75 and 0.66 mW at 1.1 GHz. A figure here is added to
# each instance's Liberty power, and the kit's SRAM views give about
# 3.09 mW at 1.1 GHz (1.345 pJ per clock edge and 0.129 mW of leakage).
# Only the 256x128 needs more to reach its figure, so the other shapes have
# no entry. Every instance then carries at least its specified power.
[power.macro_mw]
fakeram_256x128 = 0.22

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name      = "ring_clk"
modes     = ["func", "shift"]
period_ns = 10.0

# ---------------------------------------------------------------------------
# Port budgets by edge
# ---------------------------------------------------------------------------

# West: observation and reference streams
[[timing.port]]
name     = "orx*"
modes    = ["func"]
input_ns = [0.0, 0.400]

# North: DPD sharing port
[[timing.port]]
name      = "dpd_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# East: weight input, result port, flag and slot strobe
[[timing.port]]
name      = ["wt_*", "res_*", "over_limit", "slot_start"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# South: register ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------------------
# Throughput: one grid pass in 262,144/lanes + 2,000 cycles
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_lanes"
min    = 2
max    = 8

[[goal]]
figure = "grid_pass_overhead_cycles"
value  = "bench_grid_pass_cycles - 262144 / bench_lanes"
max    = 2000

# ---------------------------------------------------------------------------
# Outline: the die of releases 1.0 to 1.2, 327.024 x 204.390 um, fixed at
# the RTL freeze of 1.0 (52% utilization of its netlist at a 1.6:1 aspect)
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 66840
max    = 66841
