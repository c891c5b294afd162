# ---------------------------------------------------------------------------
# eco_session.tcl    Procedures shared by the release 1.1 ECO sessions
# ---------------------------------------------------------------------------

set eco_scripts     [file dirname [file normalize [info script]]]
set ::project_root  [file dirname [file dirname $eco_scripts]]

# The 1.0 ECO stage's loading, extraction, net signatures and legalization
source [file join $::project_root flow scripts eco_common.tcl]
source [file join $eco_scripts eco_logic.tcl]
source [file join $eco_scripts eco_place.tcl]
source [file join $eco_scripts eco_spares.tcl]
source [file join $eco_scripts eco_scan.tcl]

# eco_load finds the flow's layer settings beside the running script, so it
# runs here as if from the flow's own folder
proc eco11_load {odb sdc} {
  set running [info script]
  info script [file join $::project_root flow scripts eco_common.tcl]
  eco_load $odb $sdc
  info script $running
}

# ---------------------------------------------------------------------------
# The released cells
# ---------------------------------------------------------------------------

# Master and location of every 1.0 cell but fill, written once by the first
# session and held by every later one
proc eco_start_file {} {
  return $::env(RESULTS_DIR)/eco11_start_cells.txt
}

proc eco_write_start {} {
  set f [open [eco_start_file] w]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match {FILLER_*} $name]} continue
    puts $f [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $f
}

proc eco_read_start {} {
  set start [dict create]
  set f [open [eco_start_file]]
  while {[gets $f line] >= 0} {
    dict set start [lindex $line 0] [lrange $line 1 end]
  }
  close $f
  return $start
}

# Every 1.0 cell is kept from resizing and removal by repair
proc eco_freeze {} {
  set block [ord::get_db_block]
  set count 0
  dict for {name record} [eco_read_start] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  utl::info FLW 970 "ECO: $count released cells kept from repair"
}

proc eco_unfreeze {} {
  set block [ord::get_db_block]
  dict for {name record} [eco_read_start] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
}

# Stops the session if a 1.0 cell was removed, resized or moved
proc eco_check_start {} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name record} [eco_read_start] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::warn FLW 971 "ECO: released cell $name was removed"
      incr changed
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne $record} {
      utl::warn FLW 972 "ECO: released cell $name changed from $record to $now"
      incr changed
    }
  }
  if {$changed > 0} {
    utl::error FLW 973 "ECO: $changed released cells changed"
  }
  utl::info FLW 974 "ECO: every released cell keeps its master and place"
}

# ---------------------------------------------------------------------------
# Timing summary
# ---------------------------------------------------------------------------

proc eco_report {title} {
  lassign [eco_slack] setup hold electrical
  utl::info FLW 975 [format "%s: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
                       $title $setup $hold $electrical]
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold  [sta::worst_slack -min -corner $corner]
    utl::info FLW 976 [format "%s, corner %s: setup %.1f ps, hold %.1f ps" $title $corner $setup $hold]
  }
  report_tns
}

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

# Router settings of the flow's routing stage
proc eco_route_args {} {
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
  return $route_args
}

# Nets whose pins changed lose their wires and are routed again; every other
# wire stays as it is. Returns the number of nets routed.
proc eco_route_touched {tag} {
  set touched [eco_touched_nets]
  if {[llength $touched] == 0} {
    utl::info FLW 977 "ECO $tag: no net changed"
    return 0
  }
  set unguided 0
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  utl::info FLW 978 "ECO $tag: [llength $touched] nets to route, $unguided of them without a global route"
  detailed_route -output_drc $::env(REPORTS_DIR)/eco11_route_drc_$tag.rpt {*}[eco_route_args]
  return [llength $touched]
}
