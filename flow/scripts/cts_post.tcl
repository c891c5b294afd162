# ---------------------------------------------------------------------------
# cts_post.tcl    SRAM clock taps, propagated constraints and repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# The tree as built, so that the steps below can be run again from it
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
if {![info exists ::rpe_sram_clocks]} {
  set ::rpe_sram_clocks {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]] && [[$inst findITerm clk] getNet] eq "NULL"} {
      lappend ::rpe_sram_clocks [list [$inst getName] clk]
    }
  }
}

set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(RPE_FLOW_SDC)
estimate_parasitics -placement

proc rpe_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    utl::error FLW 970 "no clock arrival at $pin"
  }
  return $arrival
}

# Mean clock arrival at the registers of clk, SRAMs aside, at the slow corner
proc rpe_register_mean {} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *_sram*/clk $name]} continue
    set sum [expr {$sum + [rpe_arrival $name]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 971 "no registers on clk"
  }
  return [expr {$sum / $count}]
}

# Clock tree nets below the root net, with the arrival at their driver
proc rpe_tree_taps {block root} {
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set upstream [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 32 && $upstream ne "NULL"} {incr depth} {
      if {[$upstream getName] eq $root} break
      set driver NULL
      foreach iterm [$upstream getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set upstream NULL
        break
      }
      set upstream [[[$driver getInst] findITerm A] getNet]
    }
    if {$upstream eq "NULL" || [$upstream getName] ne $root} continue
    set box [$inst getBBox]
    lappend taps [list $net [rpe_arrival [$inst getName]/Y] \
                    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $taps
}

# ---------------------------------------------------------------------------
# SRAM clock pins on early taps
# ---------------------------------------------------------------------------

# Each SRAM gets its own buffer just outside its pin edge, fed from the tap of
# the register tree whose arrival puts the pin 45 ps ahead of the register
# mean. The taps near the east SRAMs are all late leaves, so any tap may
# serve, and each um of distance counts as 0.05 ps in the choice.
set lead_target   45.0
set buffer_master [$db findMaster BUFx4_ASAP7_75t_SL]
set dbu           [$block getDefUnits]

proc rpe_choose_tap {taps target x y dbu} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

set sram_buffers {}
foreach entry $::rpe_sram_clocks {
  set sram_name [lindex $entry 0]
  set sram   [$block findInst $sram_name]
  set pin    [$sram findITerm clk]
  set pin_box   [$pin getBBox]
  set macro_box [$sram getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - [$buffer_master getWidth] - $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + $dbu}]
  }
  set buffer [odb::dbInst_create $block $buffer_master ${sram_name}_clock_buffer]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${sram_name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  dict set sram_buffers $sram_name [list $buffer 0.0]
}
detailed_placement
estimate_parasitics -placement
set register_mean [rpe_register_mean]
set taps          [rpe_tree_taps $block clk]
if {[llength $taps] == 0} {
  utl::error FLW 972 "no tree taps below clk"
}
utl::info FLW 973 [format "register mean arrival %.1f ps, %d taps" $register_mean [llength $taps]]

# A first guess of 55 ps for the buffer and its wire sets the tap's arrival,
# and the measured lead corrects it. The tap with the smallest error seen is
# kept.
dict for {sram_name state} $sram_buffers {
  dict set sram_buffers $sram_name [list [lindex $state 0] [expr {$register_mean - $lead_target - 55.0}] "" 1e9]
}
for {set pass 0} {$pass < 6} {incr pass} {
  set changed 0
  dict for {sram_name state} $sram_buffers {
    lassign $state buffer target best_net best_error
    set input [$buffer findITerm A]
    if {$pass > 0} {
      set error [expr {$register_mean - [rpe_arrival $sram_name/clk] - $lead_target}]
      if {abs($error) < $best_error} {
        set best_error [expr {abs($error)}]
        set best_net   [$input getNet]
      }
      if {abs($error) <= 4.0} {
        dict set sram_buffers $sram_name [list $buffer $target $best_net $best_error]
        continue
      }
      set target [expr {$target + $error}]
    }
    set box [$buffer getBBox]
    set tap [rpe_choose_tap $taps $target [$box xMin] [$box yMin] $dbu]
    if {[$input getNet] ne [lindex $tap 0]} {
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect [lindex $tap 0]
      incr changed
    }
    dict set sram_buffers $sram_name [list $buffer $target $best_net $best_error]
  }
  if {$changed == 0} break
  estimate_parasitics -placement
  set register_mean [rpe_register_mean]
  set taps [rpe_tree_taps $block clk]
}

# The last pass is measured, and each buffer goes back to its best tap
dict for {sram_name state} $sram_buffers {
  lassign $state buffer target best_net best_error
  set input [$buffer findITerm A]
  set error [expr {$register_mean - [rpe_arrival $sram_name/clk] - $lead_target}]
  if {abs($error) > $best_error && $best_net ne "NULL" && $best_net ne ""} {
    $input disconnect
    $input connect $best_net
  }
}
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
set register_mean [rpe_register_mean]
foreach entry $::rpe_sram_clocks {
  set sram_name [lindex $entry 0]
  set lead [expr {$register_mean - [rpe_arrival $sram_name/clk]}]
  set buffer [$block findInst ${sram_name}_clock_buffer]
  set tap_net [[$buffer findITerm A] getNet]
  set pin_box [[[$block findInst $sram_name] findITerm clk] getBBox]
  set buffer_box [$buffer getBBox]
  set distance [expr {(abs([$pin_box xMin] - [$buffer_box xMin]) + abs([$pin_box yMin] - [$buffer_box yMin])) / double($dbu)}]
  utl::info FLW 974 [format "%-24s clock %.1f ps, %.1f ps ahead of the register mean; buffer in %.1f out %.1f ps, %.1f um from the pin, tap %s" \
                       $sram_name [rpe_arrival $sram_name/clk] $lead \
                       [rpe_arrival ${sram_name}_clock_buffer/A] [rpe_arrival ${sram_name}_clock_buffer/Y] \
                       $distance [$tap_net getName]]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
