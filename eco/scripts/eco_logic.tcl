# ---------------------------------------------------------------------------
# eco_logic.tcl    Release 1.1 gates: over-limit count and sticky bit
# ---------------------------------------------------------------------------
#
# The patch follows the synthesized 1.1 netlist register for register: the
# same flop names, and gates that give each new or changed register the
# next-state function that synthesis gives it. The kit's scan flops have
# only QN, so every existing register is read through its inverted output.

# ---------------------------------------------------------------------------
# Lookup
# ---------------------------------------------------------------------------

# Register instances by their RTL name, the part of the name before '$'
proc eco_register_index {} {
  global eco_registers
  set eco_registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set cut [string first {$} $name]
    if {$cut > 0 && [[$inst getMaster] isSequential]} {
      dict set eco_registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
  }
}

proc eco_register {name} {
  global eco_registers
  if {![dict exists $eco_registers $name]} {
    utl::error FLW 960 "ECO: no register $name in the released database"
  }
  return [dict get $eco_registers $name]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_qn {name} {
  return [eco_pin_net [eco_register $name] QN]
}

# ---------------------------------------------------------------------------
# Construction
# ---------------------------------------------------------------------------

# Every new cell and net, with the place that it starts from
set ::eco_new_insts {}
set ::eco_new_flops {}
set ::eco_taps      {}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Creates a cell and connects its pins, each to a net object or to a new
# net by name
proc eco_cell {name master_name pins {home ""}} {
  global eco_new_insts eco_homes
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $pins {
    if {![string match {*_p_odb__dbNet} $net]} {
      set net [eco_net $net]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend eco_new_insts $inst
  if {$home ne ""} {
    dict set eco_homes $name [dict get $::eco_places $home]
  }
  return $inst
}

# A scan flop for a new register; SE, SI and the clock are joined later
proc eco_flop {name d qn home} {
  global eco_new_flops
  set inst [eco_cell $name SDFHx1_ASAP7_75t_L [list D $d QN $qn] $home]
  lappend eco_new_flops $inst
  return $inst
}

# A new load on a released net is taken through a buffer of its own, on the
# buffered copy of the net whose driver lies nearest the new logic, so that
# the released net gains one short stub and its slew and timing barely move
proc eco_tap {net place name} {
  lassign [dict get $::eco_places $place] x y
  set candidates [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match {BUF*} $master] && ![string match {HB*} $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend candidates [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }

  set best ""
  foreach candidate $candidates {
    foreach iterm [$candidate getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
        set best_location [list $dx $dy]
      }
    }
  }

  set inst [eco_cell $name BUFx2_ASAP7_75t_L [list A $best Y _$name]]
  $inst setLocation {*}$best_location
  $inst setPlacementStatus PLACED
  lappend ::eco_taps $inst
  utl::info FLW 967 "ECO: $name taps [$best getName], [llength $candidates] copies of [$net getName]"
  return _$name
}

# ---------------------------------------------------------------------------
# The patch
# ---------------------------------------------------------------------------

proc eco_add_logic {} {
  global eco_new_insts eco_new_flops eco_homes
  set eco_homes [dict create]
  eco_register_index
  set L _ASAP7_75t_L

  # Start points: the evaluator's control registers and the read-data
  # registers, which also lend their clocks to the new flops
  set ::eco_references [dict create evaluator {} regs {}]
  foreach name {u_evaluator.over_limit u_evaluator.final_presented u_evaluator.res_valid
                u_evaluator.over_flag {u_evaluator.average_pipe\[6\]} u_evaluator.pass_running} {
    dict lappend ::eco_references evaluator [eco_register $name]
  }
  for {set i 0} {$i < 9} {incr i} {
    dict lappend ::eco_references regs [eco_register "u_regs.reg_read_data\\\[$i\\\]"]
  }
  set ::eco_places [dict create]
  foreach place {evaluator regs} {
    dict set ::eco_places $place [eco_mean_location [dict get $::eco_references $place]]
  }

  # Existing registers, read through QN
  set reset_root      [eco_qn u_ring_node.core_reset_local_n]
  set reset_evaluator [eco_tap $reset_root evaluator eco_tap_reset_evaluator]
  set reset_regs      [eco_tap $reset_root regs eco_tap_reset_regs]
  set pass_start_n   [eco_qn u_sequencer.pass_start]
  set running_n      [eco_qn u_evaluator.pass_running]
  set presented_n    [eco_qn u_evaluator.final_presented]
  set res_valid_n    [eco_qn u_evaluator.res_valid]
  set push_n         [eco_qn {u_evaluator.average_pipe\[6\]}]
  set over_flag_n    [eco_qn u_evaluator.over_flag]
  set over_limit_n   [eco_qn u_evaluator.over_limit]
  set request_n      [eco_qn u_ring_node.reg_request]
  set write_n        [eco_qn u_ring_node.reg_write]
  for {set i 0} {$i < 16} {incr i} {
    set address_n($i) [eco_qn "u_ring_node.reg_address\\\[$i\\\]"]
  }

  # Pass end and acceptance (evaluator)
  set E evaluator
  eco_cell eco_presented        INVx1$L    [list A $presented_n Y _eco_presented] $E
  eco_cell eco_pass_done        AND2x2$L   [list A _eco_presented B $res_valid_n Y _eco_pass_done] $E
  eco_cell eco_pass_done_n      INVx1$L    [list A _eco_pass_done Y _eco_pass_done_n] $E
  eco_cell eco_pass_busy        NOR2x1$L   [list A $running_n B _eco_pass_done Y _eco_pass_busy] $E
  eco_cell eco_pass_accept      NOR2x1$L   [list A $pass_start_n B _eco_pass_busy Y _eco_pass_accept] $E
  eco_cell eco_count_clear      OR2x2$L    [list A $reset_evaluator B _eco_pass_accept Y _eco_count_clear] $E
  eco_cell eco_count_up         NOR2x1$L   [list A $push_n B $over_flag_n Y _eco_carry_0] $E

  # Record counter: clear, else add one on a queued over-threshold record
  for {set i 0} {$i < 9} {incr i} {
    eco_flop "u_evaluator.over_records\\\[$i\\\]\$_SDFFE_PP0P_" _eco_records_d_$i _eco_records_n_$i $E
    eco_cell eco_records_$i     INVx1$L    [list A _eco_records_n_$i Y _eco_records_$i] $E
    eco_cell eco_records_sum_$i XOR2x1$L   [list A _eco_records_n_$i B _eco_carry_$i Y _eco_records_sum_$i] $E
    eco_cell eco_records_next_$i NOR2x1$L  [list A _eco_count_clear B _eco_records_sum_$i Y _eco_records_d_$i] $E
    if {$i < 8} {
      set next [expr {$i + 1}]
      eco_cell eco_carry_$next  AND2x2$L   [list A _eco_carry_$i B _eco_records_$i Y _eco_carry_$next] $E
    }
  }

  # Count copy at the pass end
  for {set i 0} {$i < 9} {incr i} {
    eco_flop "u_evaluator.over_count\\\[$i\\\]\$_SDFFE_PN0P_" _eco_count_d_$i _eco_count_n_$i $E
    eco_cell eco_count_$i       INVx1$L    [list A _eco_count_n_$i Y _eco_count_$i] $E
    eco_cell eco_count_select_$i AOI22x1$L [list A1 _eco_pass_done A2 _eco_records_$i \
                                                 B1 _eco_pass_done_n B2 _eco_count_$i Y _eco_count_select_$i] $E
    eco_cell eco_count_next_$i  NOR2x1$L   [list A $reset_evaluator B _eco_count_select_$i Y _eco_count_d_$i] $E
  }

  # Address decode of 0x000A and 0x000B (regs)
  set R regs
  eco_cell eco_address_3        INVx1$L    [list A $address_n(3) Y _eco_address_3] $R
  eco_cell eco_address_1        INVx1$L    [list A $address_n(1) Y _eco_address_1] $R
  eco_cell eco_address_0        INVx1$L    [list A $address_n(0) Y _eco_address_0] $R
  eco_cell eco_zero_high        AND4x1$L   [list A $address_n(15) B $address_n(14) C $address_n(13) \
                                                 D $address_n(12) Y _eco_zero_high] $R
  eco_cell eco_zero_middle      AND4x1$L   [list A $address_n(11) B $address_n(10) C $address_n(9) \
                                                 D $address_n(8) Y _eco_zero_middle] $R
  eco_cell eco_zero_low         AND4x1$L   [list A $address_n(7) B $address_n(6) C $address_n(5) \
                                                 D $address_n(4) Y _eco_zero_low] $R
  eco_cell eco_pattern          AND3x1$L   [list A $address_n(2) B _eco_address_3 C _eco_address_1 \
                                                 Y _eco_pattern] $R
  eco_cell eco_address_base     AND4x1$L   [list A _eco_zero_high B _eco_zero_middle C _eco_zero_low \
                                                 D _eco_pattern Y _eco_address_base] $R
  eco_cell eco_address_count    AND2x2$L   [list A _eco_address_base B $address_n(0) Y _eco_address_count] $R
  eco_cell eco_address_seen     AND2x2$L   [list A _eco_address_base B _eco_address_0 Y _eco_address_seen] $R
  eco_cell eco_request          INVx1$L    [list A $request_n Y _eco_request] $R
  eco_cell eco_reset            INVx1$L    [list A $reset_regs Y _eco_reset_local_n] $R
  eco_cell eco_write            INVx1$L    [list A $write_n Y _eco_write] $R

  # Sticky bit: set by the flag, which wins over a clearing write
  eco_flop {u_regs.over_seen$_SDFFE_PN0P_} _eco_seen_d _eco_seen_n $R
  eco_cell eco_seen             INVx1$L    [list A _eco_seen_n Y _eco_seen] $R
  eco_cell eco_over_limit       INVx1$L    [list A $over_limit_n Y _eco_over_limit] $R
  eco_cell eco_seen_clear_n     NAND3x1$L  [list A _eco_request B _eco_write C _eco_address_seen Y _eco_seen_clear_n] $R
  eco_cell eco_seen_hold_n      AOI21x1$L  [list A1 _eco_seen A2 _eco_seen_clear_n B _eco_over_limit Y _eco_seen_hold_n] $R
  eco_cell eco_seen_next        NOR2x1$L   [list A $reset_regs B _eco_seen_hold_n Y _eco_seen_d] $R

  # Read data: the new fields are ORed into the D input of bits 8:0, which
  # the 1.0 read mux leaves at zero for both addresses
  eco_cell eco_read_count       AND3x1$L   [list A _eco_request B _eco_address_count C _eco_reset_local_n \
                                                 Y _eco_read_count] $R
  eco_cell eco_read_seen        AND3x1$L   [list A _eco_request B _eco_address_seen C _eco_reset_local_n \
                                                 Y _eco_read_seen] $R
  for {set i 0} {$i < 9} {incr i} {
    set flop [eco_register "u_regs.reg_read_data\\\[$i\\\]"]
    set d_pin [$flop findITerm D]
    set old [$d_pin getNet]
    $d_pin disconnect
    if {$i == 0} {
      eco_cell eco_read_or_$i   AO221x1$L  [list A1 _eco_read_count A2 _eco_count_$i B1 _eco_read_seen B2 _eco_seen \
                                                 C $old Y _eco_read_d_$i] $R
    } else {
      eco_cell eco_read_or_$i   AO21x1$L   [list A1 _eco_read_count A2 _eco_count_$i B $old Y _eco_read_d_$i] $R
    }
    $d_pin connect [eco_net _eco_read_d_$i]
  }

  utl::info FLW 963 "ECO logic: [llength $eco_new_insts] cells, [llength $eco_new_flops] of them flops"
  return $eco_new_flops
}
