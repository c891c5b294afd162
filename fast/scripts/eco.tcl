# ---------------------------------------------------------------------------
# eco.tcl    Release 3.0 ECO stage, second session: function mode
# ---------------------------------------------------------------------------

# The 2.0 session (compact/scripts/eco.tcl, which stays as it is), with one
# step ahead of the first round: every spare flop moves to a clock leaf near
# the mean arrival (spare_leaf.tcl beside this script). The first round then
# routes every signal net again, the moved clock pins among them.

set flow_scripts [file normalize [file join [file dirname [info script]] .. .. flow scripts]]
source [file join $flow_scripts eco_common.tcl]

# eco_load sources layer_rc.tcl from the folder of the script being run, so
# it runs here as if from the 1.0 session's folder
set own_script [info script]
info script [file join $flow_scripts eco.tcl]
eco_load 5_eco_shift.odb $::env(RPE_FLOW_SDC)
info script $own_script
eco_read_spef $::env(RESULTS_DIR)/eco_route.spef
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Spare leaves
# ---------------------------------------------------------------------------

global_route -start_incremental
source [file join [file dirname $own_script] spare_leaf.tcl]
global_route -end_incremental

# Router settings of the flow's routing stage
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Destroys the wires of every signal net. Stops if a net of two or more pins
# has no global route, since the router would then leave it open.
proc compact_destroy_all_wires {block} {
  set destroyed 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {$pins > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    utl::error FLW 1290 "[llength $unguided] nets of two or more pins have no global route,\
                         first [lindex $unguided 0]"
  }
  utl::info FLW 1291 "destroyed the wires of $destroyed signal nets, all of them with a global route"
}

proc compact_destroy_touched_wires {touched} {
  set unguided 0
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  return $unguided
}

proc compact_route {round args} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt {*}$args
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

# Three rounds: after the first, only the nets that the last repair touched
# change their parasitics, so the slack moves by a few ps at most
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [eco_slack] setup hold electrical
  utl::info FLW 980 [format "round %d: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
                       $round $setup $hold $electrical]
  report_tns

  # Repair
  if {$setup < 0 || $hold < 0 || $electrical > 0} {
    set masters [eco_masters]
    global_route -start_incremental
    repair_design -verbose
    repair_timing -setup -setup_margin 5 -verbose
    repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose
    eco_legalize $masters
    global_route -end_incremental
  }

  set touched [eco_touched_nets]
  if {$round > 1 && [llength $touched] == 0} {
    utl::info FLW 981 "round $round: no net changed"
    break
  }

  if {$round == 1} {
    utl::info FLW 1292 "round 1: [llength $touched] nets changed; every signal net is routed again"
    compact_destroy_all_wires $block
    compact_route $round {*}$route_args
  } else {
    set unguided [compact_destroy_touched_wires $touched]
    utl::info FLW 982 "round $round: [llength $touched] nets to route, $unguided of them without a global route"
    if {[catch {compact_route $round {*}$route_args} message]} {
      utl::warn FLW 1293 "round $round: routing the changed nets stopped ($message); every signal net is routed again"
      compact_destroy_all_wires $block
      compact_route ${round}_all {*}$route_args
    }
  }
  check_antennas -verbose

  # Parasitics of the new wires
  set odb $::env(RESULTS_DIR)/eco_round_$round.odb
  orfs_write_db $odb
  set spef $::env(RESULTS_DIR)/eco_round_$round.spef
  eco_extract $odb $spef
  eco_read_spef $spef
  eco_write_signature
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

lassign [eco_slack] setup hold electrical
utl::info FLW 983 [format "function mode after the ECO: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
                     $setup $hold $electrical]
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -corner $corner]
  set hold  [sta::worst_slack -min -corner $corner]
  utl::info FLW 984 [format "corner %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
}
report_tns

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
