# ---------------------------------------------------------------------------
# eco_1_1_route.tcl    Release 1.1 ECO, third session: repair rounds
# ---------------------------------------------------------------------------
#
# Each round repairs in function mode on extracted wires, routes only the
# nets whose pins changed (the shift session's buffers in the first round),
# and extracts again. Repair inserts buffers and sizes the new cells alone.

set eco_scripts [file dirname [file normalize [info script]]]
source [file join $eco_scripts eco_session.tcl]

eco11_load 5_eco11_shift.odb $::env(RPE_FLOW_SDC)
eco_read_spef $::env(RESULTS_DIR)/eco11_routed.spef

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  eco_report "round $round"

  # Sizing sees every released cell as do-not-touch. Hold repair only
  # inserts buffers, and must reach the released cells' load pins, which a
  # do-not-touch cell refuses (RSZ-3006).
  lassign [eco_slack] setup hold electrical
  if {$setup < 0 || $hold < 0 || $electrical > 0} {
    set masters [eco_masters]
    global_route -start_incremental
    eco_freeze
    if {$electrical > 0} {
      repair_design -verbose
    }
    if {$setup < 0} {
      repair_timing -setup -setup_margin 5 -verbose
    }
    eco_unfreeze
    repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose
    eco_legalize $masters
    global_route -end_incremental
    global_connect
    eco_check_start
  }

  if {[eco_route_touched round_$round] == 0} {
    break
  }

  set odb $::env(RESULTS_DIR)/eco11_round_$round.odb
  orfs_write_db $odb
  set spef $::env(RESULTS_DIR)/eco11_round_$round.spef
  eco_extract $odb $spef
  eco_read_spef $spef
  eco_write_signature
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

eco_report "function mode after the ECO"
eco_check_start

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
