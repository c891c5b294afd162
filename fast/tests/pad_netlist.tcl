# ---------------------------------------------------------------------------
# pad_netlist.tcl    Synthesized netlist padded above the 3.0 ceiling
# ---------------------------------------------------------------------------

# Unconnected BUFx2 cells are added to PAD_INPUT until the standard-cell area
# reaches PAD_AREA um2, and the result is written to PAD_OUTPUT.

read_db $::env(PAD_INPUT)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "no master BUFx2_ASAP7_75t_R"
}

set area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
set step  [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set added 0
while {$area < $::env(PAD_AREA)} {
  odb::dbInst_create $block $master pad_buffer_$added
  set area [expr {$area + $step}]
  incr added
}
puts [format "added %d cells, %.1f um2 of standard cells" $added $area]
write_db $::env(PAD_OUTPUT)
