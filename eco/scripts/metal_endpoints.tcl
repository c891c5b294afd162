# ---------------------------------------------------------------------------
# metal_endpoints.tcl    Slack at the registers that release 1.2 changes
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow scripts own_load.tcl]
check::begin metal_endpoints

check::run {
  check::read_odb
  check::read_corner_libs
  check::read_timing

  # The force flop, the two flag registers, read-data bit 9 and the
  # sequencer register that shares the overrun term. A D pin without a
  # timed path (the tied spare flop of 1.1) reads as a dash.
  set pins [list spare_x3y0_flop_0/D \
              {u_evaluator.over_limit$_SDFFE_PN0P_/D} \
              {u_evaluator.pass_overrun_seen$_SDFFE_PN0P_/D} \
              {u_regs.reg_read_data\[9\]$_SDFFE_PN0P_/D} \
              {u_sequencer.slot_ignored$_SDFF_PN0_/D}]
  check::line [format "%-46s %10s %10s" pin "setup ps" "hold ps"]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "no pin $name"
    }
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -to $pin]
      lappend slacks [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "--"}]
    }
    check::line [format "%-46s %10s %10s" [get_full_name $pin] {*}$slacks]
  }
  check::finish 1 listed
}
