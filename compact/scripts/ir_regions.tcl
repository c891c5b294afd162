# ---------------------------------------------------------------------------
# ir_regions.tcl    Static IR drop of one rail by region
# ---------------------------------------------------------------------------

set flow_scripts [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow scripts]
source [file join $flow_scripts own_load.tcl]
check::begin ir_regions

check::run {
  set block [check::read_odb]
  check::read_corner_libs
  check::read_timing
  source [file join $flow_scripts layer_rc.tcl]
  source [file join $flow_scripts clock_channels.tcl]
  set dbu [$block getDbUnitsPerMicron]

  set rail  [expr {[info exists ::env(IR_NET)] ? $::env(IR_NET) : "VDD"}]
  set volts 0.7
  foreach net [$block getNets] {
    switch [$net getSigType] {
      POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
      GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
  }

  # Each SRAM carries its Liberty power at 1 GHz or its specified figure,
  # whichever is higher. The logic takes its power at the default activity,
  # scaled to the logic total of the workload (IR_LOGIC_MW), because the
  # default activity toggles every flop and gate far more than the workload.
  set sram_watts {fakeram_256x64 2.82e-3 fakeram_256x128 3.02e-3 fakeram7_64x256 2.85e-3 fakeram7_64x28 2.82e-3}
  set scene [sta::cmd_scene]
  set logic_target [expr {[check::env_number IR_LOGIC_MW 22.7] / 1000.0}]
  set logic_default 0.0
  set logic {}
  set srams 0
  foreach cell [get_cells *] {
    set inst   [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[dict exists $sram_watts [$master getName]]} {
      psm::set_inst_power $inst $scene [dict get $sram_watts [$master getName]]
      incr srams
    } elseif {![$master isBlock]} {
      set watts [lindex [sta::instance_power $cell $scene] 3]
      set logic_default [expr {$logic_default + $watts}]
      lappend logic $inst $watts
    }
  }
  if {$logic_default <= 0.0} {
    error "no logic power at the default activity"
  }
  set scale [expr {$logic_target / $logic_default}]
  foreach {inst watts} $logic {
    psm::set_inst_power $inst $scene [expr {$watts * $scale}]
  }
  check::line [format "%d SRAMs at their specified power, logic %.1f mW at the default activity scaled by %.4f to %.1f mW" \
                 $srams [expr {1000 * $logic_default}] $scale [expr {1000 * $logic_target}]]

  set voltages [file rootname $::env(REPORT)]_$rail.csv
  analyze_power_grid -net $rail -voltage_file $voltages

  # Worst drop of each region, from the cell-pin voltages
  set file [open $voltages]
  gets $file
  set worst [lrepeat [llength $::rpe_channels] [list 0.0 0 0 ""]]
  set pins 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$rail eq "VDD" ? $volts - $voltage : $voltage}]
    set index [rpe_channel_of [expr {$x * $dbu}]]
    if {$drop > [lindex $worst $index 0]} {
      lset worst $index [list $drop $x $y $instance]
    }
    incr pins
  }
  close $file
  if {$pins == 0} {
    error "no pin voltages in $voltages"
  }

  check::line ""
  check::line [format "%-8s %-18s %10s %8s  %s" rail region "drop (mV)" "%" "worst place"]
  set names {west_strip capture_channel centre lane_channel_west lane_channel_east east_strip}
  set overall 0.0
  foreach entry $worst index [lsearch -all $worst *] {
    lassign $entry drop x y instance
    set name [expr {$index < [llength $names] ? [lindex $names $index] : "region_$index"}]
    check::line [format "%-8s %-18s %10.2f %8.3f  %s (%s, %s)" $rail $name [expr {1000 * $drop}] \
                   [expr {100 * $drop / $volts}] $instance $x $y]
    set overall [expr {max($overall, $drop)}]
  }
  check::finish [expr {100 * $overall / $volts <= 1.8}] [format "worst=%.3f%%" [expr {100 * $overall / $volts}]]
}
