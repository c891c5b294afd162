# ---------------------------------------------------------------------------
# eco.tcl    ECO stage, second session: function-mode repair and routing
# ---------------------------------------------------------------------------
#
# Starts from the database of eco_shift.tcl and the parasitics that it
# extracted from the routed wires. Nets that are new since then carry none.

source [file join [file dirname [info script]] eco_common.tcl]
eco_load 5_eco_shift.odb $::env(RPE_FLOW_SDC)
eco_read_spef $::env(RESULTS_DIR)/eco.spef
set block [ord::get_db_block]

lassign [eco_slack] setup_before hold_before electrical_before
utl::info FLW 980 [format "function mode before the ECO: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
                     $setup_before $hold_before $electrical_before]
report_tns
report_check_types -max_slew -max_capacitance -violators

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

if {$setup_before < 0 || $hold_before < 0 || $electrical_before > 0} {
  # Buffers are bounded, since hold repair on estimated wires once went on
  # adding them without gain. The 10 ps margins cover the change of slack
  # when every wire is routed again (reported elsewhere as up to 7 ps).
  remove_fillers
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin 10 -verbose
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
} else {
  utl::info FLW 981 "function mode has no violation"
}

# ---------------------------------------------------------------------------
# Routing again
# ---------------------------------------------------------------------------

# Routing only the nets on changed cells, with the other wires kept, failed on
# run pass1: the router's first pass reported 2.6 million markers and then
# stopped in checkConnectivity (signal 11) on an untouched net. Every signal
# wire is therefore removed and routed again along the global routes that the
# database keeps, as the main routing stage does.
set touched [eco_touched_nets]
if {[dict size $touched] > 0} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  utl::info FLW 982 "[dict size $touched] nets on changed cells; all $destroyed signal wires removed to be routed again"

  # The router's settings are those of the flow's routing stage
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$route_args -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  set spef $::env(RESULTS_DIR)/eco_final.spef
  eco_extract $spef
  eco_read_spef $spef
  lassign [eco_slack] setup_after hold_after electrical_after
  utl::info FLW 983 [format "function mode after the ECO: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
                       $setup_after $hold_after $electrical_after]
  report_tns
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
