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
  # adding them without gain
  remove_fillers
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin 5 -verbose
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
} else {
  utl::info FLW 981 "function mode has no violation"
}

# ---------------------------------------------------------------------------
# Routing of every net on a cell that either session added, resized or moved
# ---------------------------------------------------------------------------

set touched [eco_touched_nets]
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
# Global routing's incremental end has already removed the wires of the nets
# that it routed again, in either session; the rest are removed here
utl::info FLW 982 "[dict size $touched] nets on changed cells; $destroyed wires removed here, the others by global routing"

if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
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
