# ---------------------------------------------------------------------------
# eco_1_1_shift.tcl    Release 1.1 ECO, second session: shift-mode hold
# ---------------------------------------------------------------------------
#
# The new chain links and the spare flops are timed for hold with the shift
# constraints on the routed wires. Buffers that this session adds are placed
# but not routed; the next session routes them with its own changes.

set eco_scripts [file dirname [file normalize [info script]]]
source [file join $eco_scripts eco_session.tcl]

eco11_load 5_eco11_routed.odb $::env(RPE_SHIFT_SDC)
eco_read_spef $::env(RESULTS_DIR)/eco11_routed.spef
eco_report "shift mode before repair"
report_checks -path_delay min -group_path_count 20 -format end

lassign [eco_slack] setup hold electrical
if {$hold < 0} {
  set masters [eco_masters]
  global_route -start_incremental
  repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose
  eco_legalize $masters
  global_route -end_incremental
  global_connect
  eco_report "shift mode after repair, new nets unextracted"
} else {
  utl::info FLW 979 "ECO: shift mode has no hold violation"
}

eco_check_start
orfs_write_db $::env(RESULTS_DIR)/5_eco11_shift.odb
