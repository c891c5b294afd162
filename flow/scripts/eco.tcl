# ---------------------------------------------------------------------------
# eco.tcl    Timing repair on the routed database
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(RPE_FLOW_SDC)
source [file join [file dirname [info script]] layer_rc.tcl]

# ---------------------------------------------------------------------------
# Parasitics of the routed wires
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco.spef
  read_spef $::env(RESULTS_DIR)/eco.spef
}

proc eco_slack {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                        + [sta::max_fanout_violation_count]}]
  return [list $setup $hold $electrical]
}

eco_extract
lassign [eco_slack] setup_before hold_before electrical_before
utl::info FLW 980 [format "before the ECO: setup %.1f ps, hold %.1f ps, %d slew, capacitance and fanout violations" \
                     $setup_before $hold_before $electrical_before]
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

if {$setup_before >= 0 && $hold_before >= 0 && $electrical_before == 0} {
  utl::info FLW 981 "no violation: the database is passed on unchanged"
} else {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Buffers are bounded, since hold repair on estimated wires once went on
  # adding them without gain
  remove_fillers
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin 5 -verbose
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
  detailed_placement
  check_placement -verbose

  # Every net on a cell that is new, resized or moved is routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 982 "[dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  eco_extract
  lassign [eco_slack] setup_after hold_after electrical_after
  utl::info FLW 983 [format "after the ECO: setup %.1f ps, hold %.1f ps, %d slew, capacitance and fanout violations" \
                       $setup_after $hold_after $electrical_after]
  report_tns
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
