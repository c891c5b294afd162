# ---------------------------------------------------------------------------
# keepout.tcl    M7 tracks reserved for the top level
# ---------------------------------------------------------------------------

# Every third M7 track, from the first one of the die, is left to the top
# level for the buses that cross the block. Each gets a routing obstruction
# of exactly one wire width over the whole die height.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die   [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]

set reserved 0
set tracks [[$block findTrackGrid $layer] getGridX]
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
utl::info FLW 940 "$reserved of [llength $tracks] M7 tracks reserved for the top level"
