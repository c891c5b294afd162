# ---------------------------------------------------------------------------
# rpe_func.sdc    Functional mode constraints of release 3.0 at 1.1 GHz
# ---------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk      -period 909   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds the scan controls off, so the reset synchronizers
# drive the resets and every flop loads its functional input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

# An x4 LVT buffer stands for the neighbouring block's port driver, and 5 fF
# for about 25 um of top-level wire and one buffer input
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models are typical only, so they carry 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ---------------------------------------------------------------------------
# Clock clk: port budgets from the mean clock arrival at the registers
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# West: observation receivers
set west_inputs [get_ports {orx0_* orx1_*}]
set_input_delay {*}$core_clock -max 400 $west_inputs
set_input_delay {*}$core_clock -min 0   $west_inputs

# North: DPD sharing port
set north_inputs  [get_ports {dpd_req dpd_valid dpd_we dpd_addr[*] dpd_wdata[*]}]
set north_outputs [get_ports {dpd_gnt dpd_rvalid dpd_rdata[*]}]
set_input_delay  {*}$core_clock -max 500 $north_inputs
set_input_delay  {*}$core_clock -min 0   $north_inputs
set_output_delay {*}$core_clock -max 500 $north_outputs
set_output_delay {*}$core_clock -min 0   $north_outputs

# East: weight input, result port, flag and slot strobe
set east_inputs  [get_ports {wt_valid wt_addr[*] wt_data[*] res_ready slot_start}]
set east_outputs [get_ports {wt_ready res_valid res_last res_data[*] over_limit}]
set_input_delay  {*}$core_clock -max 450 $east_inputs
set_input_delay  {*}$core_clock -min 0   $east_inputs
set_output_delay {*}$core_clock -max 450 $east_outputs
set_output_delay {*}$core_clock -min 0   $east_outputs

# ---------------------------------------------------------------------------
# Clock ring_clk
# ---------------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

# South: register ring
set south_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set south_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_clock -max 4000 $south_inputs
set_input_delay  {*}$ring_clock -min 0    $south_inputs
set_output_delay {*}$ring_clock -max 4000 $south_outputs
set_output_delay {*}$ring_clock -min 0    $south_outputs

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Every crossing passes a two-stage
# synchronizer or is held stable by the handshake, so each path is bounded to
# one core period, without clock latency, in place of a cycle check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Resets and test ports (south)
# ---------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 4000 [get_ports {scan_mode scan_en}]
set_input_delay  {*}$core_clock -min 0    [get_ports {scan_mode scan_en}]

# The chains are stitched in function mode too, so their ends carry the
# east ports' budget
set_input_delay  {*}$core_clock -max 450 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[*]}]
set_input_delay  {*}$core_clock 0 [get_ports rst_n]
set_input_delay  {*}$ring_clock 0 [get_ports ring_rst_n]

# Both resets are asserted asynchronously and released through the reset
# synchronizers, so each keeps a bound of one core period to the
# synchronizer flops and no hold check
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

