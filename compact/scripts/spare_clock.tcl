# ---------------------------------------------------------------------------
# spare_clock.tcl    Clock arrival and slew of the spare flops
# ---------------------------------------------------------------------------

set flow_scripts [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow scripts]
source [file join $flow_scripts own_load.tcl]
check::begin spare_clock

# The common setup knows SS and FF. At TT, where the slew limit is judged,
# the typical views of the same cells are read here.
proc read_typical_libs {} {
  source [check::platform_dir]/liberty_suppressions.tcl
  set lib_dir [check::platform_dir]/lib/NLDM
  set files [check::sram_lib_files]
  foreach flavour {L R SL} {
    foreach template {
      AO_%sVT_TT_nldm_211120.lib.gz
      INVBUF_%sVT_TT_nldm_220122.lib.gz
      OA_%sVT_TT_nldm_211120.lib.gz
      SEQ_%sVT_TT_nldm_220123.lib
      SIMPLE_%sVT_TT_nldm_211120.lib.gz
    } {
      lappend files $lib_dir/asap7sc7p5t_[format $template $flavour]
    }
  }
  foreach file $files {
    if {![file isfile $file]} {
      error "missing Liberty file $file"
    }
    read_liberty $file
  }
  check::line [format "%-12s %s, %d Liberty files" corner typical [llength $files]]
}

check::run {
  set block [check::read_odb]
  if {$::env(CHECK_CORNER) eq "typical"} {
    read_typical_libs
  } else {
    check::read_corner_libs
  }
  check::read_timing

  # Arrival as the mean of the early and late rise, and the late slew, at
  # every flop clock pin of clk
  set spares {}
  set others {}
  set unclocked {}
  foreach cell [get_cells *] {
    if {![regexp {^(SDFH|DFFH|DHL|DLL)} [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    set pin [$cell find_pin CLK]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend unclocked $name
      continue
    }
    set values {}
    foreach property {arrival_min_rise arrival_max_rise slew_max_rise} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} break
      lappend values [expr {1e12 * [sta::time_ui_sta $value]}]
    }
    if {[llength $values] != 3} {
      lappend unclocked $name
      continue
    }
    lassign $values early late slew
    set entry [list $name [expr {($early + $late) / 2.0}] $slew]
    if {[string match spare_* $name]} {
      lappend spares $entry
    } else {
      lappend others $entry
    }
  }
  if {[llength $unclocked]} {
    error "[llength $unclocked] flop clock pins without an arrival: [lrange $unclocked 0 4]"
  }
  if {![llength $spares] || ![llength $others]} {
    error "[llength $spares] spare flops and [llength $others] other flops with a clock arrival"
  }

  set arrivals [lmap entry $others {lindex $entry 1}]
  set slews    [lmap entry $others {lindex $entry 2}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set total 0.0
  foreach arrival $arrivals { set total [expr {$total + $arrival}] }
  set mean     [expr {$total / [llength $arrivals]}]
  set top_slew [tcl::mathfunc::max {*}$slews]

  check::line [format "%-34s %8d" "other flops" [llength $others]]
  check::line [format "%-34s %8.1f to %.1f ps, mean %.1f ps" "their arrival" $earliest $latest $mean]
  check::line [format "%-34s %8.1f ps" "their highest clock-pin slew" $top_slew]
  check::line ""
  check::line [format "%-28s %10s %10s %10s" "spare flop" "arrival" "from mean" "slew"]
  set outside {}
  set spare_slew 0.0
  foreach entry [lsort -index 0 $spares] {
    lassign $entry name arrival slew
    check::line [format "%-28s %10.1f %+10.1f %10.1f" $name $arrival [expr {$arrival - $mean}] $slew]
    if {$arrival < $earliest || $arrival > $latest || $slew > $top_slew} {
      lappend outside $name
    }
    set spare_slew [expr {max($spare_slew, $slew)}]
  }
  check::line ""
  check::line "[llength $spares] spare flops; outside the other flops' arrival range or above their slew: [llength $outside] $outside"
  check::finish [expr {![llength $outside]}] [format "spares=%d,spare_slew=%.1fps,flop_slew=%.1fps" \
                                                [llength $spares] $spare_slew $top_slew]
}
