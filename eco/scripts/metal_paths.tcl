# ---------------------------------------------------------------------------
# metal_paths.tcl    Worst paths through the release 1.2 spare cells
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow scripts own_load.tcl]
check::begin metal_paths

check::run {
  check::read_odb
  check::read_corner_libs
  check::read_timing

  # The reused spares, from the map that the gate patch wrote
  set names {}
  set f [open $::env(METAL_MAP)]
  gets $f
  while {[gets $f line] >= 0} {
    set name [lindex $line 0]
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  close $f
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names] || [llength $cells] == 0} {
    error "spare map names [llength $names] cells, [llength $cells] found"
  }
  check::line [format "%-12s %d cells" "new logic" [llength $cells]]

  set worst {}
  foreach {kind flag} {setup max hold min} {
    set paths [find_timing_paths -path_delay $flag -through $cells -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $kind path through the new logic"
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    lappend worst $slack
    check::line [format "%-12s %.1f ps at %s" $kind $slack [get_full_name [$path pin]]]
  }

  # Full paths go to the session log beside the report
  report_checks -path_delay max -through $cells -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -through $cells -fields {slew cap fanout} -digits 1

  set least [tcl::mathfunc::min {*}$worst]
  check::finish [expr {$least >= 0}] [format "worst=%.1fps" $least]
}
