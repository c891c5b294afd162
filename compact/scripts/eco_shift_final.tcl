# ---------------------------------------------------------------------------
# eco_shift_final.tcl    Release 2.0 ECO stage, third session: shift-mode
#                        hold on the final wires
# ---------------------------------------------------------------------------
#
# flow/scripts/eco_shift.tcl repairs shift-mode hold on the routed wires
# before the function-mode session. The derivative's function-mode session
# (eco.tcl beside this script) routes every signal net again in its first
# round, clock nets included, so the shift-mode figures move. In run pass11
# the reset synchronizer's removal check from rst_n, whose input delay
# follows a lane flop's clock pin, went from +5.3 ps after the shift-mode
# repair to -4.3 ps at FF in the sign-off of the final database.
#
# Two things make this session's figures those of the sign-off's FF session.
#   - It loads the fast corner alone (the Makefile sets CORNERS=fast).
#   - It reads the parasitics before the SDC. The port budgets name as
#     reference the register nearest the mean clock arrival, and the helper
#     measures that when the SDC is read; eco_load reads the SDC before any
#     parasitics, so another register was chosen.
# In run pass11 the input delay of rst_n followed a reference that arrived
# at 184.3 ps in the two-corner session and at 181.7 ps with the fast corner
# alone and the SDC read first, against 176.9 ps in the sign-off, so those
# sessions read +3.1 and +0.5 ps of removal slack where the sign-off read
# -4.3 ps. With both steps the session read -0.7 ps. The 3.6 ps left come
# from the clock gates: the sign-off reads them without the Liberty 'when'
# on their clock arcs, so with scan_en held the flops behind them count
# towards the mean arrival there and not here. The repair therefore aims at
# 10 ps where the function-mode session aims at 5. Hold repair adds delay,
# which only helps hold at the slower corners and leaves the 4.9 ns of
# shift-mode setup.
#
# This session reads the database that the function-mode session wrote, with
# the shift-mode constraints and the parasitics of its wires, and repairs
# hold and removal again. It routes only the nets that the repair changed and,
# if that stops with an error, every signal net along its global route, as the
# function-mode session does. It writes the database back under the same name
# and leaves the function-mode SDC that the function-mode session wrote.

set flow_scripts [file normalize [file join [file dirname [info script]] .. .. flow scripts]]
source [file join $flow_scripts eco_common.tcl]
if {$::env(CORNERS) ne "fast"} {
  utl::error FLW 1300 "the shift-mode session on the final wires needs the fast corner alone, not '$::env(CORNERS)'"
}

# The database with no constraints (eco_load sources the empty SDC that it
# writes, and layer_rc.tcl from the folder of the script being run), then the
# parasitics, then the mode's SDC
set own_script [info script]
info script [file join $flow_scripts eco_shift.tcl]
eco_load 6_1_fill.odb $::env(RESULTS_DIR)/eco_none.sdc
info script $own_script
set block [ord::get_db_block]

set spef $::env(RESULTS_DIR)/eco_shift_final.spef
eco_extract $::env(RESULTS_DIR)/6_1_fill.odb $spef
eco_read_spef $spef
uplevel #0 [list source $::env(RPE_SHIFT_SDC)]

lassign [eco_slack] setup_before hold_before electrical_before
utl::info FLW 1294 [format "shift mode on the final wires: setup %.1f ps, hold %.1f ps" \
                      $setup_before $hold_before]
report_checks -path_delay min -group_path_count 10 -format end

if {$hold_before >= 0} {
  utl::info FLW 1295 "shift mode has no hold violation on the final wires; the database is kept as it is"
  exit
}

# Repair, with the signature taken before it so that only changed nets are
# routed
remove_fillers
eco_write_signature
set masters [eco_masters]
global_route -start_incremental
repair_timing -hold -hold_margin 10 -max_buffer_percent 2 -verbose
eco_legalize $masters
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

set touched [eco_touched_nets]
set unguided 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
utl::info FLW 1296 "shift mode: [llength $touched] nets to route, $unguided of them without a global route"
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_shift_final_drc.rpt {*}$route_args} message]} {
  utl::warn FLW 1297 "shift mode: routing the changed nets stopped ($message); every signal net is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_shift_final_all_drc.rpt {*}$route_args
}
check_antennas -verbose

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Figures of the new wires, from a scratch copy extracted in its own session
set odb $::env(RESULTS_DIR)/eco_shift_final.odb
orfs_write_db $odb
set spef $::env(RESULTS_DIR)/eco_shift_final_routed.spef
eco_extract $odb $spef
eco_read_spef $spef
lassign [eco_slack] setup_after hold_after electrical_after
utl::info FLW 1298 [format "shift mode after the repair: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
foreach corner $::env(CORNERS) {
  utl::info FLW 1299 [format "shift mode, corner %s: setup %.1f ps, hold %.1f ps" $corner \
                        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay min -group_path_count 10 -format end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
