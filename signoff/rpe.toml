# ---------------------------------------------------------------------------
# rpe.toml    Sign-off configuration of the radiated-power estimator
# ---------------------------------------------------------------------------

include = "signoff/rpe.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/rpe/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/rpe/base/6_final.odb"
gds   = "build/orfs/results/asap7/rpe/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/rpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/rpe_shift.sdc"]

# ---------------------------------------------------------------------------
# Port drivers and loads, as the interface specification states
# ---------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ---------------------------------------------------------------------------
# Macros and their own models
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# ---------------------------------------------------------------------------
# Scan, added by the flow
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow after synthesis"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
