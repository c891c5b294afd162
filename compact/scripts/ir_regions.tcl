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

  # Logic at the default activity. Each SRAM carries its Liberty power at
  # 1 GHz or its specified figure, whichever is higher.
  set sram_watts {fakeram_256x64 2.82e-3 fakeram_256x128 3.02e-3 fakeram7_64x256 2.85e-3 fakeram7_64x28 2.82e-3}
  set srams 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_watts $master]} {
      psm::set_inst_power $inst [sta::cmd_scene] [dict get $sram_watts $master]
      incr srams
    }
  }
  check::line "$srams SRAMs at their specified power, logic at the default activity"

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
