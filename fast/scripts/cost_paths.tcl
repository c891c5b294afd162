# ---------------------------------------------------------------------------
# cost_paths.tcl    Failing setup endpoints at SS, one worst path each
# ---------------------------------------------------------------------------

# Writes one line per endpoint whose worst setup path misses the margin:
# slack, logic depth (cells between the launching register or port and the
# capturing one), the largest net fanout on the path, start point, end point
# and the path's cell instances.
# A placed database is timed with ideal clocks on parasitics estimated from
# placement (CHECK_IDEAL=1); a routed one with its tree and its SPEF.
# cost_table.py groups the lines by unit and path class.

source [file join [file dirname [info script]] .. .. flow scripts own_load.tcl]
check::begin cost_paths

# A launching register is a flop, latch or SRAM; clock gates and clock
# buffers are passed over
proc is_register {inst} {
  set cell [get_name [$inst cell]]
  return [regexp {^(DFF|SDF|DHL|DLL|fakeram)} $cell]
}

check::run {
  check::read_odb
  check::read_corner_libs
  set ideal [check::env_number CHECK_IDEAL 0]
  set margin [check::env_number CHECK_MARGIN 0]
  set sdc [check::env_file CHECK_SDC]
  set ::clock_tree_built [expr {!$ideal}]
  read_sdc $sdc
  check::line [format "%-12s %s" constraints $sdc]
  if {$ideal} {
    source [check::platform_dir]/setRC.tcl
    estimate_parasitics -placement
    check::line [format "%-12s %s" parasitics "estimated from placement, ideal clocks"]
  } else {
    read_spef [check::env_file CHECK_SPEF]
    check::line [format "%-12s %s" parasitics $::env(CHECK_SPEF)]
  }

  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint -slack_max $margin -sort_by_slack]
  set table [open $::env(COST_TABLE) w]
  puts $table "# slack_ps\tdepth\tfanout\tstart\tend\tcells"
  set count 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    # The path's pins run from the end point back to the clock source; the
    # data path begins at the last register before the end point, or at an
    # input port
    set pins [lreverse [[$end path] pins]]
    set launch 0
    for {set i 0} {$i < [llength $pins] - 1} {incr i} {
      set inst [[lindex $pins $i] instance]
      if {$inst ne "NULL" && $inst ne "" && [is_register $inst]} {
        set launch $i
      }
    }
    set data [lrange $pins $launch end]
    set cells {}
    foreach pin $data {
      set inst [$pin instance]
      set name ""
      if {$inst ne "NULL" && $inst ne ""} {
        set name [get_full_name $inst]
      }
      # A port's pin belongs to the top instance, whose name is empty
      if {$name eq ""} {
        set name [get_full_name $pin]
      }
      if {[lindex $cells end] ne $name} {
        lappend cells $name
      }
    }
    # The largest fanout of a net along the data path
    set fanout 0
    foreach pin $data {
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      set loads [expr {$loads + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
      set fanout [expr {max($fanout, $loads)}]
    }
    set start [lindex $cells 0]
    set finish [get_full_name [lindex $data end]]
    set depth [expr {max(0, [llength $cells] - 2)}]
    puts $table [format "%.1f\t%d\t%d\t%s\t%s\t%s" $slack $depth $fanout $start $finish [join $cells " "]]
    incr count
  }
  close $table
  report_tns
  report_wns
  check::finish 1 [format "endpoints=%d margin=%sps" $count $margin]
}
