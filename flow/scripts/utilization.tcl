# ---------------------------------------------------------------------------
# utilization.tcl    Core utilization with and without the macros
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] own_load.tcl]
check::begin utilization

check::run {
  set block [check::read_odb]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]

  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0.0} {
    error "the core area is empty"
  }

  # Cell areas by class
  set cell_area     0.0
  set physical_area 0.0
  set macro_area    0.0
  set macro_core    0.0
  set cells  0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [check::master_area $master]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      if {$dx > 0 && $dy > 0} {
        set macro_core [expr {$macro_core + double($dx) * $dy / $dbu / $dbu}]
      }
    } elseif {[check::physical_only $master]} {
      set physical_area [expr {$physical_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$cells == 0} {
    error "no standard cells in the design"
  }
  set free_area [expr {$core_area - $macro_core}]
  if {$free_area <= 0.0} {
    error "the macros cover the whole core"
  }

  set overall  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set standard [expr {100.0 * $cell_area / $free_area}]
  set limit    [check::env_number UTIL_MAX_PCT ""]
  set std_limit [check::env_number UTIL_STD_MAX_PCT ""]

  check::line "standard cells exclude taps, fillers and decaps, which are listed apart"
  check::line ""
  check::line [format "%-30s %10s x %-10s" "outline (um)" width height]
  check::line [format "%-30s %10.3f x %-10.3f" die [check::microns [$die dx]] [check::microns [$die dy]]]
  check::line [format "%-30s %10.3f x %-10.3f" core [check::microns [$core dx]] [check::microns [$core dy]]]
  check::line ""
  check::line [format "%-30s %8s %14s" "area" count "um2"]
  check::line [format "%-30s %8s %14.3f" "die" "" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
  check::line [format "%-30s %8s %14.3f" "core" "" $core_area]
  check::line [format "%-30s %8d %14.3f" "macros" $macros $macro_area]
  check::line [format "%-30s %8s %14.3f" "core less macros" "" $free_area]
  check::line [format "%-30s %8d %14.3f" "standard cells" $cells $cell_area]
  check::line [format "%-30s %8s %14.3f" "taps, fillers, decaps" "" $physical_area]
  check::line ""
  check::line [format "%-30s %13.2f%%%s" "(cells + macros) / core" $overall \
                 [expr {$limit eq "" ? "" : "  (<= $limit%)"}]]
  check::line [format "%-30s %13.2f%%%s" "cells / (core - macros)" $standard \
                 [expr {$std_limit eq "" ? "" : "  (<= $std_limit%)"}]]
  if {$limit eq "" && $std_limit eq ""} {
    check::line "no limit given (UTIL_MAX_PCT, UTIL_STD_MAX_PCT), figures only"
  }

  set passed [expr {($limit eq "" || $overall <= $limit) && ($std_limit eq "" || $standard <= $std_limit)}]
  check::finish $passed [format "util=%.2f%%,std=%.2f%%" $overall $standard]
}
