# ---------------------------------------------------------------------------
# hold_share.tcl    Area share of the hold buffers
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] own_load.tcl]
check::begin hold_share

check::run {
  set block   [check::read_odb]
  set limit   [check::env_number HOLD_MAX_PCT 10]

  # Hold repair names each buffer it inserts hold<N> in the parent module of
  # the driver, so the match is on the last name of the hierarchy
  set cell_area 0.0
  set cells     0
  set hold_area 0.0
  set masters   [dict create]
  set strange   {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [check::physical_only $master]} continue
    set area [check::master_area $master]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {![regexp {(^|[/.])hold[0-9]+$} [$inst getName]]} continue
    set hold_area [expr {$hold_area + $area}]
    dict update masters [$master getName] entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
      set entry [list [incr count] [expr {$sum + $area}]]
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      lappend strange "[$inst getName] ([$master getName])"
    }
  }
  if {$cells == 0} {
    error "no standard cells in the design"
  }

  check::line "standard cells exclude taps, fillers, decaps and macros"
  check::line ""
  check::line [format "%-28s %8s %12s" "hold buffer master" count "area (um2)"]
  set hold_count 0
  dict for {name entry} $masters {
    lassign $entry count sum
    incr hold_count $count
    check::line [format "%-28s %8d %12.3f" $name $count $sum]
  }
  if {![dict size $masters]} {
    check::line [format "%-28s %8d %12.3f" "(none)" 0 0.0]
  }
  check::line ""
  check::line [format "%-28s %8d %12.3f" "hold buffers" $hold_count $hold_area]
  check::line [format "%-28s %8d %12.3f" "standard cells" $cells $cell_area]
  if {[llength $strange]} {
    check::line "hold<N> cells that are no buffer: [lrange $strange 0 9]"
  }

  set share [expr {100.0 * $hold_area / $cell_area}]
  check::line [format "%-28s %8s %11.2f%%  (< %g%%)" "hold share of cell area" "" $share $limit]
  check::finish [expr {$share < $limit && ![llength $strange]}] [format "hold=%.2f%%" $share]
}
