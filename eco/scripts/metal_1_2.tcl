# ---------------------------------------------------------------------------
# metal_1_2.tcl    Release 1.2 gate patch from spare cells
# ---------------------------------------------------------------------------

set eco_scripts [file dirname [file normalize [info script]]]
source [file join $eco_scripts eco_session.tcl]
source [file join $eco_scripts metal_common.tcl]

eco11_load 5_eco12_start.odb $::env(RPE_FLOW_SDC)
eco_read_spef $::env(RESULTS_DIR)/6_eco11.spef
set block [ord::get_db_block]
eco_write_signature
metal_write_start

# ---------------------------------------------------------------------------
# Force flop
# ---------------------------------------------------------------------------

# Both spare flops of the cluster beside the register unit are tried with
# the load multiplexer in place, and the one with more hold slack at FF
# takes the bit. Unrouted new nets read as bare pins here, so the figures
# are early against the routed ones.
set candidates {spare_x3y0_flop_0 spare_x3y0_flop_1}
set best ""
set best_slack -inf
foreach flop $candidates {
  set edits [metal_flop_edits $flop]
  metal_apply $edits
  set slack [metal_hold_slack $flop fast]
  set setup [metal_setup_slack $flop slow]
  utl::report [format "force flop candidate %-18s hold at FF %6.1f ps, setup at SS %6.1f ps" $flop $slack $setup]
  metal_undo $edits
  if {$slack > $best_slack} {
    set best $flop
    set best_slack $slack
  }
}
if {$best_slack < 0} {
  utl::error FLW 1201 "no spare flop beside the register unit meets hold at FF"
}
utl::report "force flop: $best"

# ---------------------------------------------------------------------------
# Gate patch
# ---------------------------------------------------------------------------

global_route -start_incremental
set edits [concat [metal_flop_edits $best] [metal_logic_edits $best]]
metal_apply $edits
metal_write_map $edits $::env(RESULTS_DIR)/eco12_spare_map.txt
metal_write_spares $::env(RESULTS_DIR)/eco12_spares_left.txt
metal_check_start

# ---------------------------------------------------------------------------
# Global routes of the changed nets
# ---------------------------------------------------------------------------

global_route -end_incremental
write_guides $::env(RESULTS_DIR)/eco12_touched.guide

set touched [eco_touched_nets]
set f [open $::env(RESULTS_DIR)/eco12_touched_nets.txt w]
foreach net $touched {
  puts $f [$net getName]
}
close $f
utl::info FLW 1202 "ECO 1.2: [llength $touched] nets touched"

# The released wires of touched nets end on pins that other nets now use
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_eco12_patched.odb
write_def $::env(RESULTS_DIR)/5_eco12_patched.def
