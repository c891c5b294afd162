# ---------------------------------------------------------------------------
# mend_capture.tcl    Capture mend: gate patch from spare cells
# ---------------------------------------------------------------------------

set eco_scripts [file dirname [file normalize [info script]]]
source [file join $eco_scripts eco_session.tcl]
source [file join $eco_scripts mend_common.tcl]
source $::env(MEND_TABLE)

set tag [mend_tag]
eco11_load 5_${tag}_start.odb $::env(RPE_FLOW_SDC)
eco_read_spef $::env(RESULTS_DIR)/6_${tag}_release.spef
eco_write_signature
mend_write_start
eco_report "mend $tag, released layout"

# ---------------------------------------------------------------------------
# Gate patch
# ---------------------------------------------------------------------------

global_route -start_incremental
set edits {}
foreach path {0 1} {
  lappend edits {*}[mend_path_edits $path [dict get $mend_table $path]]
}
mend_apply $edits
mend_write_map $edits $::env(RESULTS_DIR)/${tag}_spare_map.txt
mend_check_start

# ---------------------------------------------------------------------------
# Global routes of the changed nets
# ---------------------------------------------------------------------------

global_route -end_incremental
write_guides $::env(RESULTS_DIR)/${tag}_touched.guide

set touched [eco_touched_nets]
set f [open $::env(RESULTS_DIR)/${tag}_touched_nets.txt w]
foreach net $touched {
  puts $f [$net getName]
}
close $f
utl::info FLW 1420 "mend $tag: [llength $touched] nets touched"

# Unrouted new nets read as bare pins, so these figures are early
eco_report "mend $tag, patched before routing"

# The released wires of touched nets end on pins that other nets now use
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_${tag}_patched.odb
write_def $::env(RESULTS_DIR)/5_${tag}_patched.def
write_verilog $::env(RESULTS_DIR)/5_${tag}_patched.v
