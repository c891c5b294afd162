# ---------------------------------------------------------------------------
# floorplan.tcl    Compact SRAM placement by region, west to east
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc on_site {x origin site_width} {
  return [expr {$origin + round(($x - $origin) / $site_width) * $site_width}]
}

# Orientation R0 puts the pin edge on the west, MY on the east
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# SRAM instances by wrapper name
# ---------------------------------------------------------------------------

set srams [dict create]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  if {![regexp {^u_([a-z]+)_sram(?:_([0-9]+))?[./]u_macro$} [$inst getName] -> use index]} {
    utl::error FLW 1210 "SRAM [$inst getName] has no wrapper name that the floorplan knows"
  }
  dict set srams $use [expr {$index eq "" ? 0 : $index}] $inst
}

dict for {use count} {capture 8 weight 2 accum 1 gain 1 excite 2 steer 8} {
  set found [expr {[dict exists $srams $use] ? [dict size [dict get $srams $use]] : 0}]
  if {$found != $count} {
    utl::error FLW 1211 "found $found $use SRAMs, expected $count"
  }
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Strips of port registers along the west and east edges, and the channels
# that the SRAM pin edges face, sized in the specification's derivative
# section
set port_strip      $::env(RPE_PORT_STRIP)
set capture_channel $::env(RPE_CAPTURE_CHANNEL)
set steer_channel   $::env(RPE_STEER_CHANNEL)

# Stacked SRAMs stand two rows apart. Abutted, the upper one's read_data[0]
# pin on M4 broke spacing to the lower one's obstruction (run base, 12
# markers left by the router).
set stack_gap       0.54

lassign [box_of [dict get $srams capture 0]] lx ly ux uy
set capture_width  [expr {$ux - $lx}]
set capture_height [expr {$uy - $ly}]
lassign [box_of [dict get $srams steer 0]] lx ly ux uy
set steer_width    [expr {$ux - $lx}]
set steer_height   [expr {$uy - $ly}]
set column_top     [expr {$core_ly + 4 * $capture_height + 3 * $stack_gap}]

# ---------------------------------------------------------------------------
# West: capture SRAMs, stream s in row s, pins facing the channel
# ---------------------------------------------------------------------------

set capture_west_x [on_site [expr {$core_lx + $port_strip}] $core_lx $site_width]
set capture_east_x [on_site [expr {$capture_west_x + $capture_width + $capture_channel}] \
                      $core_lx $site_width]
for {set index 0} {$index < 8} {incr index} {
  set y [expr {$core_ly + ($index / 2) * ($capture_height + $stack_gap)}]
  if {$index % 2 == 0} {
    place_sram [dict get $srams capture $index] $capture_west_x $y MY
  } else {
    place_sram [dict get $srams capture $index] $capture_east_x $y R0
  }
}
set centre_lx [expr {$capture_east_x + $capture_width}]

# ---------------------------------------------------------------------------
# East: steering banks in four columns, each pair facing one channel
# ---------------------------------------------------------------------------

set steer_x(3) [on_site [expr {$core_ux - $port_strip - $steer_width}] $core_lx $site_width]
set steer_x(2) [on_site [expr {$steer_x(3) - $steer_channel - $steer_width}] $core_lx $site_width]
set steer_x(1) [expr {$steer_x(2) - $steer_width}]
set steer_x(0) [on_site [expr {$steer_x(1) - $steer_channel - $steer_width}] $core_lx $site_width]
for {set bank 0} {$bank < 8} {incr bank} {
  set column [expr {$bank / 2}]
  set y [expr {$core_ly + ($bank % 2) * ($steer_height + $stack_gap)}]
  set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_sram [dict get $srams steer $bank] $steer_x($column) $y $orientation
}
set centre_ux $steer_x(0)

# ---------------------------------------------------------------------------
# Centre: weights north-west, gains in the middle, excitations and
# accumulation against the steering banks
# ---------------------------------------------------------------------------

# The weights hang from the column top, back to back with the east capture
# column, with their pins east towards the corrector
for {set index 0} {$index < 2} {incr index} {
  set weight [dict get $srams weight $index]
  lassign [box_of $weight] lx ly ux uy
  place_sram $weight $centre_lx \
    [expr {$column_top - (2 - $index) * ($uy - $ly) - (1 - $index) * $stack_gap}] MY
}
set weight_ux [expr {$centre_lx + $ux - $lx}]

# The excitations hang from the column top and the accumulation hangs below
# them, all against the steering banks with their pins west. In the narrower
# centre the die middle lies at the accumulation's place on the south edge,
# so hanging it keeps the south edge free for the clock pin and its
# neighbours.
lassign [box_of [dict get $srams excite 0]] lx ly ux uy
set excite_width  [expr {$ux - $lx}]
set excite_height [expr {$uy - $ly}]
for {set index 0} {$index < 2} {incr index} {
  place_sram [dict get $srams excite $index] [expr {$centre_ux - $excite_width}] \
    [expr {$column_top - (2 - $index) * $excite_height - (1 - $index) * $stack_gap}] R0
}
set accum [dict get $srams accum 0]
lassign [box_of $accum] lx ly ux uy
place_sram $accum [expr {$centre_ux - ($ux - $lx)}] \
  [expr {$column_top - 2 * $excite_height - 2 * $stack_gap - ($uy - $ly)}] R0

# The gain SRAM sits in the middle of the corrector channel
set gain [dict get $srams gain 0]
lassign [box_of $gain] lx ly ux uy
set gain_x [on_site [expr {($weight_ux + $centre_ux - $excite_width - ($ux - $lx)) / 2}] \
              $core_lx $site_width]
set gain_y [expr {($core_ly + $core_uy - ($uy - $ly)) / 2}]
place_sram $gain $gain_x $gain_y R0

# ---------------------------------------------------------------------------
# Placement blockages in narrow gaps
# ---------------------------------------------------------------------------

# A gap under 6 um between two SRAMs, or between an SRAM and the core edge,
# gets no cells: its rows would be short, hard to tap and without pin access
set narrow_gap 6.0

set boxes {}
dict for {use members} $srams {
  dict for {index inst} $members {
    lappend boxes [box_of $inst]
  }
}
lappend boxes [list [expr {$core_lx - $narrow_gap}] $core_ly $core_lx $core_uy]
lappend boxes [list $core_ux $core_ly [expr {$core_ux + $narrow_gap}] $core_uy]
lappend boxes [list $core_lx [expr {$core_ly - $narrow_gap}] $core_ux $core_ly]
lappend boxes [list $core_lx $core_uy $core_ux [expr {$core_uy + $narrow_gap}]]

set gaps {}
foreach first $boxes {
  lassign $first a_lx a_ly a_ux a_uy
  foreach second $boxes {
    lassign $second b_lx b_ly b_ux b_uy
    set low  [expr {max($a_ly, $b_ly)}]
    set high [expr {min($a_uy, $b_uy)}]
    if {$b_lx > $a_ux && $b_lx - $a_ux < $narrow_gap && $high > $low} {
      lappend gaps [list $a_ux $low $b_lx $high]
    }
    set low  [expr {max($a_lx, $b_lx)}]
    set high [expr {min($a_ux, $b_ux)}]
    if {$b_ly > $a_uy && $b_ly - $a_uy < $narrow_gap && $high > $low} {
      lappend gaps [list $low $a_uy $high $b_ly]
    }
  }
}

foreach gap $gaps {
  lassign $gap lx ly ux uy
  odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  utl::info FLW 1212 [format "placement blockage %.3f %.3f %.3f %.3f" $lx $ly $ux $uy]
}
utl::info FLW 1213 "[llength $boxes] SRAMs and core edges checked, [llength $gaps] narrow gaps blocked"
