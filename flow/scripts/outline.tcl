# ---------------------------------------------------------------------------
# outline.tcl    Die and core size from the synthesized netlist
# ---------------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ---------------------------------------------------------------------------
# Measured area
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# ---------------------------------------------------------------------------
# Core at the target utilization and aspect
# ---------------------------------------------------------------------------

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]

# The margin is a whole number of rows and of M4 tracks (2.16 um) so that
# macros standing on the south core edge have their pins on track. The side
# margins keep the die at the same aspect as the core.
set margin_y 2.16
set margin_x [expr {$aspect * $margin_y}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ---------------------------------------------------------------------------
# Height needed by the macro columns
# ---------------------------------------------------------------------------

# Four capture SRAMs, 42 um each with three gaps of 0.54 um, stand 169.62 um
# tall on the south edge, and the north strip above them must hold tapped rows.
set column_height 169.62
set north_strip   16.0
set needed_height [expr {$column_height + $north_strip}]

set achieved [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $report [format "%-28s %10d" "standard cells" $cell_count]
puts $report [format "%-28s %10.1f um2" "standard-cell area" $cell_area]
puts $report [format "%-28s %10d" "macros" $macro_count]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.1f %%" "target utilization" [expr {100 * $utilization}]]
puts $report [format "%-28s %10.2f %%" "utilization" [expr {100 * $achieved}]]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.4f" "core aspect" [expr {$core_width / $core_height}]]
puts $report [format "%-28s %10.4f" "die aspect" [expr {$die_width / $die_height}]]
puts $report [format "%-28s %10.1f um" "height for macro columns" $needed_height]
close $report
utl::info FLW 901 [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
                     $core_width $core_height $die_width $die_height [expr {100 * $achieved}]]

if {$core_height < $needed_height} {
  utl::error FLW 902 [format "core is %.2f um tall, the macro columns need %.1f um:\
    rearrange the columns, the utilization stays at %s%%" \
    $core_height $needed_height $::env(FLOORPLAN_UTILIZATION)]
}
