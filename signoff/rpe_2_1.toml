# ---------------------------------------------------------------------------
# rpe_2_1.toml    Sign-off configuration of release 2.1, a metal-only ECO
# ---------------------------------------------------------------------------

include = "signoff/rpe_compact.limits.toml"
design  = "eco/design_1_3.json"
patience = 4

# The synthesis of the 1.3 RTL, the ECO's layout and the released 2.0
# database that it starts from, as make's variants
[vars]
synth   = "synth13"
final   = "compact21"
release = "compact_eco"

[files]
synth = "build/flow/$synth/results/asap7/rpe/$synth/1_2_yosys.v"
odb   = "build/flow/$final/results/asap7/rpe/$final/6_final.odb"
gds   = "build/flow/$final/results/asap7/rpe/$final/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# Spare cells are rewired in place and only the changed nets are routed, so
# every cell, fill included, and the clock tree stay as released
[frozen]
start  = "build/flow/$release/results/asap7/rpe/$release/6_final.odb"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 2.1 is a metal-only ECO on the released 2.0 layout"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/rpe_func.sdc"]

# In shift mode the chain that starts with ring_clk flops takes its scan
# input against ring_clk
[[mode]]
name = "shift"
sdc  = ["eco/constraints/rpe_shift.sdc"]

# ---------------------------------------------------------------------------
# Clocks and ports beyond the locked limits
# ---------------------------------------------------------------------------

# The ring clock carries the core clock's uncertainty, which is tighter than
# its 10 ns period needs
[[timing.clock]]
name           = "ring_clk"
uncertainty_ns = [0.008, 0.030]

# In shift mode the functional ports keep their budgets
[[timing.port]]
name     = "orx*"
modes    = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "dpd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["wt_*", "res_*", "over_limit", "slot_start"]
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# In shift mode the reset synchronizers are bypassed, so the tester drives
# both resets as data at 100 MHz
[[timing.port]]
name     = ["rst_n", "ring_rst_n"]
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The scan chain ends carry the east ports' budget in function mode, and the
# tester's 4 ns in shift mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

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
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through two clk flops"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.sync_stage1", "u_ring_reset_sync.sync_stage2"]
modes  = ["func"]
reason = "ring reset, asserted asynchronously and released through two ring_clk flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_q", "u_ring_node.acknowledge_q", "u_ring_node.core_reset_local_n"]
reason = "four-phase request and acknowledge of the register crossing, and the core's reset state, each through two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.crossing_address", "u_ring_node.crossing_write", "u_ring_node.crossing_data"]
to     = ["u_ring_node.reg_address", "u_ring_node.reg_write", "u_ring_node.reg_write_data"]
reason = "held by the ring side while its request is high, and loaded by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_read_data"]
to     = ["u_ring_node.response_data"]
reason = "held by the core while its acknowledge is high, and loaded by the ring side only on the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Scan, added by the flow
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow after synthesis"

# A chain that holds ring_clk flops starts with them and passes to its clk
# flops through a latch clocked by ring_clk, open while ring_clk is low, so
# that the first clk flop captures with half a period of hold margin
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latch between the clk and ring_clk parts of a chain"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"

# ---------------------------------------------------------------------------
# Hand-off views, built by make handoff
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "handoff/2.1/rpe.lef"
built     = "build/handoff21/rpe.lef"

[[rebuilt]]
committed = "handoff/2.1/rpe_*.lib"
built     = "build/handoff21/rpe_*.lib"
