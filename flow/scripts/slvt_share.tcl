# ---------------------------------------------------------------------------
# slvt_share.tcl    SLVT share of the standard cells
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] own_load.tcl]
check::begin slvt_share

check::run {
  set block [check::read_odb]
  set limit [check::env_number SLVT_MAX_PCT 25]

  # VT flavour by master suffix
  set flavours [dict create SL {0 0.0} L {0 0.0} R {0 0.0} SRAM {0 0.0} other {0 0.0}]
  set cells 0
  set cell_area 0.0
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [check::physical_only $master]} continue
    set area [check::master_area $master]
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
      set flavour other
      if {[$master getName] ni $others} {
        lappend others [$master getName]
      }
    }
    lassign [dict get $flavours $flavour] count sum
    dict set flavours $flavour [list [incr count] [expr {$sum + $area}]]
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  if {$cells == 0 || $cell_area <= 0.0} {
    error "no standard cells in the design"
  }

  check::line "standard cells exclude taps, fillers, decaps and macros"
  check::line ""
  check::line [format "%-8s %8s %8s %12s %8s" flavour count "count%" "area (um2)" "area%"]
  foreach {flavour label} {SL SLVT L LVT R RVT SRAM SRAM other other} {
    lassign [dict get $flavours $flavour] count sum
    check::line [format "%-8s %8d %7.2f%% %12.3f %7.2f%%" $label $count \
                   [expr {100.0 * $count / $cells}] $sum [expr {100.0 * $sum / $cell_area}]]
  }
  check::line [format "%-8s %8d %7.2f%% %12.3f %7.2f%%" total $cells 100.0 $cell_area 100.0]
  if {[llength $others]} {
    check::line "masters of no ASAP7 VT flavour: [lrange $others 0 9]"
  }

  lassign [dict get $flavours SL] slvt_count slvt_area
  set share [expr {100.0 * $slvt_count / $cells}]
  check::line ""
  check::line [format "SLVT share by count %.2f%% (<= %g%%), by area %.2f%%" \
                 $share $limit [expr {100.0 * $slvt_area / $cell_area}]]
  check::finish [expr {$share <= $limit}] [format "slvt=%.2f%%" $share]
}
