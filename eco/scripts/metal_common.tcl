# ---------------------------------------------------------------------------
# metal_common.tcl    Procedures of the release 1.2 metal-only ECO
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Every cell of the start, fill included
# ---------------------------------------------------------------------------

proc metal_start_file {} {
  return $::env(RESULTS_DIR)/eco12_start_cells.txt
}

proc metal_write_start {} {
  set f [open [metal_start_file] w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $f [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $f
}

# Stops the session if any cell was added, removed, resized or moved
proc metal_check_start {} {
  set block [ord::get_db_block]
  set start [dict create]
  set f [open [metal_start_file]]
  while {[gets $f line] >= 0} {
    dict set start [lindex $line 0] [lrange $line 1 end]
  }
  close $f
  set changed 0
  dict for {name record} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::warn FLW 1210 "ECO 1.2: cell $name was removed"
      incr changed
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne $record} {
      utl::warn FLW 1211 "ECO 1.2: cell $name changed from $record to $now"
      incr changed
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $start]}]
  if {$changed > 0 || $added != 0} {
    utl::error FLW 1212 "ECO 1.2: $changed cells changed, [expr {max($added, 0)}] added"
  }
  utl::info FLW 1213 "ECO 1.2: every cell keeps its master and place, none added"
}

# ---------------------------------------------------------------------------
# Connection edits
# ---------------------------------------------------------------------------

# An edit is {cell pin net expected function}: the pin moves to the net,
# and must stand on the expected net first (an empty name for an open pin,
# "tie" for its cluster's tie-low net). The function names the RTL signal
# that the cell gives, on its output pin's edit.
proc metal_spare_tie {inst_name} {
  regsub {_[a-z]+_[0-9]+$} $inst_name {_low} tie
  return $tie
}

proc metal_flop_edits {flop} {
  regsub {_flop_[0-9]+$} $flop {} cluster
  set block [ord::get_db_block]
  set force_n [[[[$block findInst $flop] findITerm QN] getNet] getName]
  return [list \
    [list ${cluster}_inv_0 A  net6636                tie   {}] \
    [list ${cluster}_inv_0 Y  eco12_write_control    {}    "write_control"] \
    [list ${cluster}_mux_0 A1 eco12_write_control    tie   {}] \
    [list ${cluster}_mux_0 A2 _004732_               tie   {}] \
    [list ${cluster}_mux_0 B1 net6636                tie   {}] \
    [list ${cluster}_mux_0 B2 $force_n               tie   {}] \
    [list ${cluster}_mux_0 Y  eco12_force_load_n     {}    "not (write_control ? reg_write_data\[9\] : control_force_over)"] \
    [list ${cluster}_nor_0 A  _eco_tap_reset_regs    tie   {}] \
    [list ${cluster}_nor_0 B  eco12_force_load_n     tie   {}] \
    [list ${cluster}_nor_0 Y  eco12_force_next       {}    "next state of control_force_over, core reset included"] \
    [list $flop            D  eco12_force_next       tie   "u_regs.control_force_over (QN gives its inverse)"]]
}

proc metal_logic_edits {flop} {
  regsub {_flop_[0-9]+$} $flop {} cluster
  set block [ord::get_db_block]
  set force_n [[[[$block findInst $flop] findITerm QN] getNet] getName]
  return [list \
    [list ${cluster}_buf_0  A  $force_n              tie   {}] \
    [list ${cluster}_buf_0  Y  eco12_force_n         {}    "not force_over, toward the evaluator"] \
    [list spare_x5y1_mux_0  A1 net6652               tie   {}] \
    [list spare_x5y1_mux_0  A2 eco12_force_n         tie   {}] \
    [list spare_x5y1_mux_0  Y  eco12_over_cause_n    {}    "not over_cause (overrun or force_over)"] \
    [list _125582_          C  eco12_over_cause_n    net6652 {}] \
    [list spare_x5y1_nor_0  A  net9842               tie   {}] \
    [list spare_x5y1_nor_0  B  eco12_over_cause_n    tie   {}] \
    [list spare_x5y1_nor_0  Y  eco12_over_cause_set  {}    "over_cause out of core reset, for pass_overrun_seen"] \
    [list _125534_          B  eco12_over_cause_set  _014891_ {}] \
    [list ${cluster}_nor_2  A  _035746_              tie   {}] \
    [list ${cluster}_nor_2  B  $force_n              tie   {}] \
    [list ${cluster}_nor_2  Y  eco12_force_read      {}    "CONTROL address and control_force_over"] \
    [list ${cluster}_nand_0 A  _035606_              tie   {}] \
    [list ${cluster}_nand_0 B  eco12_force_read      tie   {}] \
    [list ${cluster}_nand_0 Y  eco12_force_read_n    {}    "not read-back of FORCE_OVER at a request"] \
    [list ${cluster}_mux_1  A1 _035743_              tie   {}] \
    [list ${cluster}_mux_1  A2 eco12_force_read_n    tie   {}] \
    [list ${cluster}_mux_1  Y  eco12_read_bit9_n     {}    "not read_value\[9\] with FORCE_OVER"] \
    [list _092731_          B  eco12_read_bit9_n     _035743_ {}]]
}

# Applies edits and returns them with the nets that the pins left
proc metal_apply {edits} {
  set block [ord::get_db_block]
  foreach edit $edits {
    lassign $edit cell pin net_name expected
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      utl::error FLW 1214 "ECO 1.2: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1215 "ECO 1.2: no pin $cell/$pin"
    }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
    if {$expected eq "tie"} {
      set expected [metal_spare_tie $cell]
    }
    if {$old_name ne $expected} {
      utl::error FLW 1216 "ECO 1.2: $cell/$pin is on '$old_name', not on '$expected'"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco12_* $net_name]} {
        utl::error FLW 1217 "ECO 1.2: no net $net_name"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $keep
  }
}

# Puts every pin back on the net that it left, and removes new nets that
# are left without pins
proc metal_undo {edits} {
  set block [ord::get_db_block]
  foreach edit [lreverse $edits] {
    lassign $edit cell pin net_name expected
    if {$expected eq "tie"} {
      set expected [metal_spare_tie $cell]
    }
    set inst  [$block findInst $cell]
    set iterm [$inst findITerm $pin]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$expected ne ""} {
      $iterm connect [$block findNet $expected]
    }
    $inst setDoNotTouch $keep
  }
  foreach net [$block getNets] {
    if {[string match eco12_* [$net getName]] && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# ---------------------------------------------------------------------------
# Slack at a pin
# ---------------------------------------------------------------------------

proc metal_pin_slack {pin delay corner} {
  set paths [find_timing_paths -path_delay $delay -to [get_pins $pin] -corner $corner]
  if {![llength $paths]} {
    utl::error FLW 1218 "ECO 1.2: no timed path to $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

proc metal_hold_slack {flop corner} {
  return [metal_pin_slack $flop/D min $corner]
}

proc metal_setup_slack {flop corner} {
  return [metal_pin_slack $flop/D max $corner]
}

# ---------------------------------------------------------------------------
# Spare map
# ---------------------------------------------------------------------------

proc metal_write_map {edits file} {
  set block [ord::get_db_block]
  set f [open $file w]
  puts $f [format "%-20s %-20s %-5s %-28s %s" cell master pin net function]
  foreach edit $edits {
    lassign $edit cell pin net_name expected function
    set inst [$block findInst $cell]
    lassign [$inst getLocation] x y
    puts $f [format "%-20s %-20s %-5s %-28s %s" $cell [[$inst getMaster] getName] $pin $net_name $function]
  }
  close $f
}

# ---------------------------------------------------------------------------
# Spares left
# ---------------------------------------------------------------------------

# A spare is used once any of its pins leaves the cluster's tie net or its
# output drives a net
proc metal_write_spares {file} {
  set block [ord::get_db_block]
  set clusters [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(x[0-9]+y[0-9]+)_([a-z]+)_[0-9]+$} $name -> window kind]} continue
    set tie spare_${window}_low
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal] && [$net getName] ne $tie && ![string match SDFH* [[$inst getMaster] getName]]} {
        set used 1
      }
      if {[$iterm isOutputSignal] && ![string match SDFH* [[$inst getMaster] getName]]} {
        set used 1
      }
      if {[[$iterm getMTerm] getName] eq "D" && [$net getName] ne $tie} {
        set used 1
      }
    }
    dict lappend clusters $window [list $kind $used]
  }
  set f [open $file w]
  puts $f [format "%-8s %5s %5s %5s  %s" window cells used left "left by kind"]
  set total 0
  set total_used 0
  set untouched 0
  foreach window [lsort -dictionary [dict keys $clusters]] {
    set cells [dict get $clusters $window]
    set used 0
    set left [dict create]
    foreach cell $cells {
      lassign $cell kind flag
      if {$flag} {
        incr used
      } else {
        dict incr left $kind
      }
    }
    set kinds {}
    dict for {kind count} $left {
      lappend kinds "$kind $count"
    }
    puts $f [format "%-8s %5d %5d %5d  %s" $window [llength $cells] $used [expr {[llength $cells] - $used}] [join $kinds ", "]]
    incr total [llength $cells]
    incr total_used $used
    if {$used == 0} {
      incr untouched
    }
  }
  puts $f [format "%-8s %5d %5d %5d  %d of %d clusters untouched" all $total $total_used [expr {$total - $total_used}] \
             $untouched [dict size $clusters]]
  close $f
}
