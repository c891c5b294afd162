# ---------------------------------------------------------------------------
# eco_shift.tcl    Release 2.0 ECO stage, first session: hold repair in
#                  shift mode
# ---------------------------------------------------------------------------
#
# The derivative's own copy of the 1.0 session (flow/scripts/eco_shift.tcl,
# which stays as it is). In shift mode both clocks come from the tester in
# phase, so the paths between them and from the resets to their
# synchronizers are timed for hold, which function mode does not do. OpenSTA
# can't change modes in one session, so this session repairs them and passes
# its database, placed but not routed again, to the function-mode session
# (eco.tcl beside this script), whose first round routes every signal net.
#
# Three things differ from the 1.0 session, all from run pass11, whose
# sign-off found rst_n's removal check at the reset synchronizer at -4.3 ps at
# FF after the 1.0 session had read +5.3 ps:
#   - It loads the fast corner alone (the Makefile sets CORNERS=fast), as the
#     sign-off times each corner in a session of its own.
#   - It reads the parasitics before the SDC. The port budgets name as
#     reference the register nearest the mean clock arrival, which the
#     sign-off's helper measures when the SDC is read; the 1.0 session reads
#     the SDC before any parasitics, so another register was chosen. On run
#     pass11's final database the reference for rst_n arrived at 184.3 ps in
#     the 1.0 session's way, at 181.7 ps with the fast corner alone, at
#     180.5 ps with the parasitics read first as well, and at 176.9 ps in the
#     sign-off.
#   - It repairs to 10 ps where the 1.0 session repairs to 5. The 3.6 ps left
#     come from the clock gates: the sign-off reads them without the Liberty
#     'when' on their clock arcs, so with scan_en held the flops behind them
#     count towards the mean arrival there and not here. Routing every net
#     again moved the check by a further 2.2 ps in run pass11.
# Hold repair adds delay, which only helps hold at the slower corners, and
# shift mode has 4.9 ns of setup slack (run pass11).

set flow_scripts [file normalize [file join [file dirname [info script]] .. .. flow scripts]]
source [file join $flow_scripts eco_common.tcl]
if {$::env(CORNERS) ne "fast"} {
  utl::error FLW 1300 "the shift-mode session needs the fast corner alone, not '$::env(CORNERS)'"
}

# The database with no constraints (eco_load sources the empty SDC that it
# writes, and layer_rc.tcl from the folder of the script being run), then the
# parasitics of the routed wires, then the mode's SDC
set own_script [info script]
info script [file join $flow_scripts eco_shift.tcl]
eco_load 5_route.odb $::env(RESULTS_DIR)/eco_none.sdc
info script $own_script
eco_write_signature

set spef $::env(RESULTS_DIR)/eco_route.spef
eco_extract $::env(RESULTS_DIR)/5_route.odb $spef
eco_read_spef $spef
uplevel #0 [list source $::env(RPE_SHIFT_SDC)]

lassign [eco_slack] setup_before hold_before electrical_before
utl::info FLW 985 [format "shift mode before the ECO: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
report_checks -path_delay min -group_path_count 20 -format end

# Hold repair
set margin 10
remove_fillers
if {$hold_before < $margin} {
  set masters [eco_masters]
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -max_buffer_percent 2 -verbose
  eco_legalize $masters
  global_route -end_incremental
  lassign [eco_slack] setup_after hold_after electrical_after
  utl::info FLW 986 [format "shift mode after repair (new nets unextracted): setup %.1f ps, hold %.1f ps" \
                       $setup_after $hold_after]
} else {
  utl::info FLW 987 "shift mode has no hold slack under $margin ps"
}
report_checks -path_delay min -group_path_count 20 -format end

orfs_write_db $::env(RESULTS_DIR)/5_eco_shift.odb
