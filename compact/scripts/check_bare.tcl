# ---------------------------------------------------------------------------
# check_bare.tcl    Legality of the bare floorplan with its taps
# ---------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The logic is not placed yet (tie cells wait at the origin), so it leaves
# the session's copy of the block and only macros and taps are judged
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Taps in the strip above the macro columns
set column_top 0
foreach inst [$block getInsts] {
  if {[string match {u_capture_sram_*} [$inst getName]]} {
    set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
  }
}
set taps 0
set strip_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  incr taps
  if {[[$inst getBBox] yMin] >= $column_top} {
    incr strip_taps
  }
}
if {$strip_taps == 0} {
  utl::error FLW 1221 "no taps in the strip above the macro columns"
}

check_placement -verbose
utl::info FLW 1220 [format "bare floorplan legal: %d taps, %d of them above the columns at %.2f um; %d logic cells left out" \
                      $taps $strip_taps [expr {double($column_top) / $dbu}] $removed]
