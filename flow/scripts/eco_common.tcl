# ---------------------------------------------------------------------------
# eco_common.tcl    Procedures shared by the two sessions of the ECO stage
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# Loads a database with no constraints, then sources the mode's own SDC with
# the tree built. The SDC that the flow wrote is not read: its input delays
# carry reference pins, which OpenSTA can't replace.
proc eco_load {odb sdc} {
  set none $::env(RESULTS_DIR)/eco_none.sdc
  set f [open $none w]
  puts $f "# eco_common.tcl: no constraints; the mode's SDC is sourced after the load"
  close $f
  load_design $odb [file tail $none]
  # The flow's stage scripts set the cells that repair may not use; a run
  # script must do it itself (run pass1's ECO, without this, inserted 596
  # HB4xp67 and HB1xp67 hold cells)
  set_dont_use $::env(DONT_USE_CELLS)
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc]
  uplevel #0 [list source [file join [file dirname [info script]] layer_rc.tcl]]
}

proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# One read for each corner: a single read left fast-corner hold a few ps off
# the sign-off figure in the stock final report
proc eco_read_spef {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The fanout count is left out: sta::max_fanout_violation_count crashed
# OpenSTA 3.1 on the routed database (signal 11 in CheckFanouts::check).
# repair_design still repairs fanout.
proc eco_slack {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list $setup $hold $electrical]
}

# Master and location of every instance of the routed database, written by
# the first session, so that the last one reroutes each net on a cell that
# either session added, resized or moved
proc eco_signature_file {} {
  return $::env(RESULTS_DIR)/eco_cells.txt
}

proc eco_write_signature {} {
  set f [open [eco_signature_file] w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $f [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  close $f
}

proc eco_touched_nets {} {
  set before [dict create]
  set f [open [eco_signature_file]]
  while {[gets $f line] >= 0} {
    dict set before [lindex $line 0] [lrange $line 1 end]
  }
  close $f
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}
