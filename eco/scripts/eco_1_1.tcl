# ---------------------------------------------------------------------------
# eco_1_1.tcl    Release 1.1 ECO, first session: cells, placement, routing
# ---------------------------------------------------------------------------

set eco_scripts [file dirname [file normalize [info script]]]
source [file join $eco_scripts eco_session.tcl]

eco11_load 5_eco11_start.odb $::env(RPE_FLOW_SDC)
set block [ord::get_db_block]
eco_write_signature
set masters [eco_masters]
eco_write_start

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------

# Fill gives way to the new cells and is placed again at the end
remove_fillers
global_route -start_incremental

set logic_flops [eco_add_logic]
set logic_cells $::eco_new_insts
set spare_flops [eco_add_spares]

# global_connect passes over cells marked do-not-touch, as the spares are
set spare_cells {}
foreach inst [$block getInsts] {
  if {[string match {spare_*} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend spare_cells $inst
  }
}
global_connect
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The count and its copy start among the evaluator's control registers, the
# sticky bit and the read path among the read-data registers. Tap buffers
# stay beside the released net that they load.
set start_cells {}
foreach inst $logic_cells {
  if {[lsearch -exact $::eco_taps $inst] < 0} {
    lappend start_cells $inst
  }
}
eco_start_locations $start_cells $::eco_homes
eco_legalize $masters

# ---------------------------------------------------------------------------
# Clock, scan enable and chains
# ---------------------------------------------------------------------------

set evaluator_flops {}
set regs_flops {}
foreach flop $logic_flops {
  if {[string match {u_evaluator.*} [$flop getName]]} {
    lappend evaluator_flops $flop
  } else {
    lappend regs_flops $flop
  }
}
eco_hook_flops $evaluator_flops [dict get $::eco_references evaluator]
eco_hook_flops $regs_flops [dict get $::eco_references regs]

eco_stitch_scan [concat $logic_flops $spare_flops] $::env(RESULTS_DIR)/scan_chains.txt

# ---------------------------------------------------------------------------
# Global routes
# ---------------------------------------------------------------------------

# Repair waits for the extracted wires of the next sessions: on global-route
# estimates the released nets read far from their signed-off figures
global_route -end_incremental
estimate_parasitics -global_routing
eco_report "function mode, new cells on global routes"
report_checks -path_delay min -group_path_count 10 -format end

eco_check_start
orfs_write_db $::env(RESULTS_DIR)/5_eco11_placed.odb

# ---------------------------------------------------------------------------
# Changed nets only
# ---------------------------------------------------------------------------

eco_route_touched placed
orfs_write_db $::env(RESULTS_DIR)/5_eco11_routed.odb
eco_write_signature
eco_extract $::env(RESULTS_DIR)/5_eco11_routed.odb $::env(RESULTS_DIR)/eco11_routed.spef
