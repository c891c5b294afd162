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

# Each SRAM gets its own buffer beside its clock pin, fed from the tap of the
# register tree whose arrival puts the pin 45 ps ahead of the register mean.
# Distance costs 0.05 ps per um in the choice.
set lead_target   45.0
set buffer_master [$db findMaster BUFx4_ASAP7_75t_SL]
set dbu           [$block getDefUnits]
set register_mean [rpe_register_mean]
set taps          [rpe_tree_taps $block clk]
if {[llength $taps] == 0} {
  utl::error FLW 972 "no tree taps below clk"
}
utl::info FLW 973 [format "register mean arrival %.1f ps, %d taps" $register_mean [llength $taps]]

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

# A first guess of 20 ps for the buffer and its wire sets the tap's arrival,
# and the measured lead corrects it, four times at most
set sram_buffers {}
foreach entry $::rpe_sram_clocks {
  set sram_name [lindex $entry 0]
  set sram   [$block findInst $sram_name]
  set pin    [$sram findITerm clk]
  set box    [$pin getBBox]
  set buffer [odb::dbInst_create $block $buffer_master ${sram_name}_clock_buffer]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${sram_name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  dict set sram_buffers $sram_name [list $buffer [expr {$register_mean - $lead_target - 20.0}]]
}

for {set pass 0} {$pass < 5} {incr pass} {
  set changed 0
  dict for {sram_name state} $sram_buffers {
    lassign $state buffer target
    if {$pass > 0} {
      set lead [expr {$register_mean - [rpe_arrival $sram_name/clk]}]
      if {abs($lead - $lead_target) <= 3.0} continue
      set target [expr {$target + $lead - $lead_target}]
    }
    set box   [$buffer getBBox]
    set input [$buffer findITerm A]
    set tap   [rpe_choose_tap $taps $target [$box xMin] [$box yMin] $dbu]
    if {[$input getNet] ne [lindex $tap 0]} {
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect [lindex $tap 0]
      incr changed
    }
    dict set sram_buffers $sram_name [list $buffer $target]
  }
  if {$changed == 0} break
  estimate_parasitics -placement
  set register_mean [rpe_register_mean]
}

detailed_placement
estimate_parasitics -placement
set register_mean [rpe_register_mean]
foreach entry $::rpe_sram_clocks {
  set sram_name [lindex $entry 0]
  set lead [expr {$register_mean - [rpe_arrival $sram_name/clk]}]
  utl::info FLW 974 [format "%-24s clock %.1f ps, %.1f ps ahead of the register mean" \
                       $sram_name [rpe_arrival $sram_name/clk] $lead]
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
