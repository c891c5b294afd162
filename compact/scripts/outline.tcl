# ---------------------------------------------------------------------------
# outline.tcl    Compact die and core from the synthesized netlist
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
# Core at the target utilization and aspect, snapped down
# ---------------------------------------------------------------------------

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {floor(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {floor(sqrt($core_area / $aspect) / $row_height) * $row_height}]

# The margin is eight rows and fifteen M4 tracks (2.16 um) on every side. It
# holds the pins and the grid's outer straps, and keeps the SRAMs that stand
# on the south core edge with their pins on track.
set margin 2.16
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set die_area   [expr {$die_width * $die_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# ---------------------------------------------------------------------------
# Cell-area ceiling of the die limit
# ---------------------------------------------------------------------------

# The die is (w + 2m)(h + 2m) with w = s sqrt(aspect) and h = s / sqrt(aspect)
# for a core of s^2; the largest s within the limit gives the largest cell
# area at the target utilization, before snapping.
set die_limit [expr {double($::env(RPE_DIE_MAX_UM2))}]
set sum_sides [expr {2 * $margin * (sqrt($aspect) + 1.0 / sqrt($aspect))}]
set side_max  [expr {(-$sum_sides + sqrt($sum_sides ** 2 - 4 * (4 * $margin ** 2 - $die_limit))) / 2}]
set cell_ceiling [expr {$utilization * $side_max ** 2 - $macro_area}]

# ---------------------------------------------------------------------------
# Strip above the macro columns
# ---------------------------------------------------------------------------

# Four capture SRAMs, 42 um each with three gaps of 0.54 um, stand 169.62 um
# tall on the south edge. The strip above them must hold tapped rows.
set column_height 169.62
set strip_min     8.0
set strip [expr {$core_height - $column_height}]

set achieved [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $report [format "%-28s %10d" "standard cells" $cell_count]
puts $report [format "%-28s %10.1f um2" "standard-cell area" $cell_area]
puts $report [format "%-28s %10.1f um2" "cell-area ceiling" $cell_ceiling]
puts $report [format "%-28s %10d" "macros" $macro_count]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.1f %%" "target utilization" [expr {100 * $utilization}]]
puts $report [format "%-28s %10.2f %%" "utilization" [expr {100 * $achieved}]]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.1f um2" "die area" $die_area]
puts $report [format "%-28s %10.1f um2" "die limit" $die_limit]
puts $report [format "%-28s %10.4f" "core aspect" [expr {$core_width / $core_height}]]
puts $report [format "%-28s %10.4f" "die aspect" [expr {$die_width / $die_height}]]
puts $report [format "%-28s %10.2f um" "strip above macro columns" $strip]
close $report
utl::info FLW 1201 [format "core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), utilization %.2f%%" \
                      $core_width $core_height $die_width $die_height $die_area [expr {100 * $achieved}]]

if {$cell_area > $cell_ceiling} {
  utl::error FLW 1202 [format "standard-cell area %.1f um2 is above the ceiling of %.1f um2 that\
    the die limit of %.0f um2 gives at %s%%" $cell_area $cell_ceiling $die_limit $::env(FLOORPLAN_UTILIZATION)]
}
if {$die_area > $die_limit} {
  utl::error FLW 1203 [format "die of %.1f um2 is above the limit of %.0f um2" $die_area $die_limit]
}
if {$strip < $strip_min} {
  utl::error FLW 1204 [format "strip above the macro columns is %.2f um, under %.1f um" $strip $strip_min]
}
