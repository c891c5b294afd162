# ---------------------------------------------------------------------------
# rpe_shift.sdc    Scan shift mode constraints of rpe 1.1
# ---------------------------------------------------------------------------

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester drives both clocks in phase at 100 MHz, so they are timed as one
# domain and the chains may cross between them
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode: the tester owns the resets through the synchronizer bypass,
# and every scan flop loads its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Clock clk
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

# South: scan ports and core reset, driven by the tester. Each scan input
# is timed against the clock of its chain's first flop.
set scan_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[4]
                            scan_in[5] scan_in[6] scan_in[7] rst_n}]
set_input_delay  {*}$core_clock -max 4000 $scan_inputs
set_input_delay  {*}$core_clock -min 0    $scan_inputs
set_output_delay {*}$core_clock -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0    [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Clock ring_clk
# ---------------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

# South: register ring and ring reset
set south_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set south_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_clock -max 4000 $south_inputs
set_input_delay  {*}$ring_clock -min 0    $south_inputs
set_output_delay {*}$ring_clock -max 4000 $south_outputs
set_output_delay {*}$ring_clock -min 0    $south_outputs

# Chain 3 opens with the ring_clk flops and passes to clk through its lockup
# latch, so scan_in[3] is captured by a ring_clk flop. It is timed against
# the ring_clk tree, whose arrival differs from that of clk.
set ring_scan_inputs [get_ports {scan_in[3]}]
set_input_delay  {*}$ring_clock -max 4000 $ring_scan_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_scan_inputs
