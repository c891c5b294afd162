# ---------------------------------------------------------------------------
# outline.tcl    The 1.0 outline for release 3.0, with its utilization
# ---------------------------------------------------------------------------

# The slot of releases 1.0 to 1.2 fixes the outline, as the RTL freeze of 1.0
# fixed it: die 327.024 x 204.390 um and core 320.112 x 200.070 um, with the
# 1.0 margins of 2.16 um (one M4 track pitch, a whole number of rows) south
# and north and 3.456 um east and west. The pipeline registers and sizing of
# 3.0 raise the cell area, so utilization at synthesis rises above the 52%
# of 1.0 instead of the core growing. It is reported with that reason, and
# the outline stops above 55% (about 13,060 um2 of cells), more than the
# cost table of release 3.0 can justify (architecture plan, section 13).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die_width   327.024
set die_height  204.390
set margin_x    3.456
set margin_y    2.16
set core_width  320.112
set core_height 200.070
set ceiling     $::env(RPE_UTILIZATION_MAX)

# ---------------------------------------------------------------------------
# Measured area
# ---------------------------------------------------------------------------

set cell_area   0.0
set macro_area  0.0
set cell_count  0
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
if {$cell_count == 0 || $macro_count == 0} {
  utl::error FLW 1400 "netlist holds $cell_count cells and $macro_count macros"
}

set core_area   [expr {$core_width * $core_height}]
set achieved    [expr {($cell_area + $macro_area) / $core_area}]
set cell_limit  [expr {$ceiling / 100.0 * $core_area - $macro_area}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $report "# Outline of release 3.0: the 1.0 die and core, fixed by the slot"
puts $report [format "%-28s %10d" "standard cells" $cell_count]
puts $report [format "%-28s %10.1f um2" "standard-cell area" $cell_area]
puts $report [format "%-28s %10d" "macros" $macro_count]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.2f %%" "utilization" [expr {100 * $achieved}]]
puts $report [format "%-28s %10.1f %%" "utilization ceiling" $ceiling]
puts $report [format "%-28s %10.1f um2" "cell area at the ceiling" $cell_limit]
puts $report "reason: the slot fixes the outline; the 3.0 pipeline registers and sizing\
  raise utilization above the 52% of 1.0"
close $report
utl::info FLW 1401 [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%\
  (ceiling %.1f%%, %.1f um2 of cells)" $core_width $core_height $die_width $die_height \
  [expr {100 * $achieved}] $ceiling $cell_limit]

if {100 * $achieved > $ceiling} {
  utl::error FLW 1402 [format "utilization %.2f%% at synthesis is above the ceiling of %.1f%%:\
    %.1f um2 of cells against %.1f um2" [expr {100 * $achieved}] $ceiling $cell_area $cell_limit]
}
