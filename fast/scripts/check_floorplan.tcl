# ---------------------------------------------------------------------------
# check_floorplan.tcl    Release 3.0 floorplan, region and scan targets
# ---------------------------------------------------------------------------

# CHECK_ODB is the placed design and SYNTH_ODB its synthesized netlist. Any
# missed target gives exit status 1.

set failures 0

proc verdict {name passed detail} {
  upvar #0 failures failures
  if {$passed} {
    puts [format "PASS  %-16s %s" $name $detail]
  } else {
    puts [format "FAIL  %-16s %s" $name $detail]
    incr failures
  }
}

foreach variable {CHECK_ODB SYNTH_ODB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL  setup            $variable is not set or names no file"
    exit 1
  }
}
if {![info exists ::env(MAX_ROUTING_LAYER)]} {
  puts "FAIL  setup            MAX_ROUTING_LAYER is not set"
  exit 1
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set synth_area 0.0
set macro_area 0.0
set cell_area  0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set synth_area [expr {$synth_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]

# The slot fixes the outline of releases 1.0 to 1.2, so utilization is a
# result here, not a target. It rises above the 52% of 1.0 with the 3.0
# pipeline registers and sizing, and stops at the ceiling.
set outline_die  {0.0 0.0 327.024 204.390}
set outline_core {3.456 2.16 323.568 202.23}
set die_box  [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set same_outline 1
foreach have [concat $die_box $core_box] want [concat $outline_die $outline_core] {
  if {abs($have - $want) > 0.0005} {
    set same_outline 0
  }
}
verdict outline $same_outline [format "die %s, core %s um (1.0: die %s, core %s)" \
  [join $die_box " "] [join $core_box " "] [join $outline_die " "] [join $outline_core " "]]

set ceiling 55.0
set utilization [expr {100.0 * $synth_area / $core_area}]
set cell_ceiling [expr {($ceiling / 100.0 * $core_area - $macro_area) / $dbu / $dbu}]
verdict utilization [expr {$utilization <= $ceiling}] \
  [format "%.2f%% of the core at the synthesized netlist, %.1f um2 of cells (at most %.1f%%,\
  %.1f um2; the slot fixes the outline)" $utilization [expr {$cell_area / $dbu / $dbu}] $ceiling $cell_ceiling]

set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect  [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($core_aspect - 1.6) <= 0.02 && abs($die_aspect - 1.6) <= 0.02}] \
  [format "core %.4f, die %.4f (1.6 +- 0.02)" $core_aspect $die_aspect]

verdict core_height [expr {[microns [$core dy]] >= 185.62}] \
  [format "%.2f um (169.62 um macro columns and a 16 um strip)" [microns [$core dy]]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set macros 0
set misplaced {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {[$inst getOrient] ni {R0 MY} || !$inside || ![$inst isFixed]} {
    lappend misplaced "[$inst getName] ([$inst getOrient], [$inst getPlacementStatus])"
  }
}
verdict macros [expr {$macros == 22 && ![llength $misplaced]}] \
  "$macros macros, R0 or MY, fixed, inside the core; off: [join $misplaced {, }]"

# The columns stand on the south core edge. Each SRAM's pin edge, west in R0
# and east in MY, must face at least 2 um of core that no other macro covers.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list $inst [$inst getBBox]]
  }
}
set floating {}
set facing_wall {}
set reach [expr {2 * $dbu}]
foreach entry $macro_boxes {
  lassign $entry inst box
  set name [$inst getName]
  if {[regexp {^u_(capture|steer)_sram_[0-9]+} $name] && [$box getDY] > 40 * $dbu} {
    set below_free 1
    foreach other $macro_boxes {
      set other_box [lindex $other 1]
      if {[lindex $other 0] ne $inst && [$other_box yMax] <= [$box yMin] &&
          [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        set below_free 0
      }
    }
    if {$below_free && [$box yMin] != [$core yMin]} {
      lappend floating $name
    }
  }
  if {[$inst getOrient] eq "R0"} {
    set probe [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set probe [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  lassign $probe probe_lx probe_ly probe_ux probe_uy
  set blocked [expr {$probe_lx < [$core xMin] || $probe_ux > [$core xMax]}]
  foreach other $macro_boxes {
    set other_box [lindex $other 1]
    if {[lindex $other 0] ne $inst && [$other_box xMin] < $probe_ux && [$other_box xMax] > $probe_lx &&
        [$other_box yMin] < $probe_uy && [$other_box yMax] > $probe_ly} {
      set blocked 1
    }
  }
  if {$blocked} {
    lappend facing_wall $name
  }
}
verdict macro_columns [expr {![llength $floating]}] \
  "lowest capture and steering SRAMs on the south core edge; off: [join $floating {, }]"
verdict macro_facing [expr {![llength $facing_wall]}] \
  "pin edges facing free core; off: [join $facing_wall {, }]"

# ---------------------------------------------------------------------------
# Region fill
# ---------------------------------------------------------------------------

# The capture and steering columns split the core into regions from west to
# east. A region's fill is the standard-cell area placed in it over the part
# of its rows that no macro or hard blockage covers.
set spans {}
foreach entry $macro_boxes {
  lassign $entry inst box
  if {[regexp {^u_(capture|steer)_sram_[0-9]+} [$inst getName]]} {
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set columns {}
foreach span [lsort -integer -index 0 $spans] {
  if {[llength $columns] && [lindex $span 0] <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], [lindex $span 1])}]
  } else {
    lappend columns $span
  }
}
set regions {}
set edge [$core xMin]
foreach column $columns {
  lappend regions [list $edge [lindex $column 0]]
  set edge [lindex $column 1]
}
lappend regions [list $edge [$core xMax]]

proc overlap {box_a box_b} {
  lassign $box_a a_lx a_ly a_ux a_uy
  lassign $box_b b_lx b_ly b_ux b_uy
  set dx [expr {min($a_ux, $b_ux) - max($a_lx, $b_lx)}]
  set dy [expr {min($a_uy, $b_uy) - max($a_ly, $b_ly)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set obstacles {}
foreach entry $macro_boxes {
  set box [lindex $entry 1]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set region_names {west_strip capture_channel centre lane_channel_west lane_channel_east east_strip}
set region_limit 70.0
if {[llength $regions] != [llength $region_names]} {
  verdict region_fill 0 "[llength $regions] regions between the macro columns, expected [llength $region_names]"
} else {
  set used [lrepeat [llength $region_names] 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set index 0
    while {$index < [llength $regions] - 1 && $x >= [lindex $regions $index 1]} {
      incr index
    }
    lset used $index [expr {[lindex $used $index] + double([$master getWidth]) * [$master getHeight]}]
  }
  set worst 0.0
  set details {}
  foreach name $region_names channel $regions cells $used {
    lassign $channel low high
    set span [list $low [$core yMin] $high [$core yMax]]
    set free 0.0
    foreach row $rows {
      lassign $row row_lx row_ly row_ux row_uy
      lassign $span span_lx span_ly span_ux span_uy
      set part [list [expr {max($row_lx, $span_lx)}] $row_ly [expr {min($row_ux, $span_ux)}] $row_uy]
      if {[lindex $part 2] <= [lindex $part 0]} continue
      set free [expr {$free + [overlap $part $part]}]
      foreach obstacle $obstacles { set free [expr {$free - [overlap $part $obstacle]}] }
    }
    set fill [expr {$free > 0 ? 100.0 * $cells / $free : 100.0}]
    set worst [expr {max($worst, $fill)}]
    lappend details [format "%s %.1f um wide %.1f%%" $name [microns [expr {$high - $low}]] $fill]
  }
  verdict region_fill [expr {$worst <= $region_limit}] \
    "[join $details {, }] (each at most $region_limit%)"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc expected_edge {name} {
  switch -glob $name {
    orx*       { return west }
    dpd_*      { return north }
    wt_*       -
    res_*      -
    over_limit -
    slot_start { return east }
    default    { return south }
  }
}

set pins 0
set wrong {}
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  set edge [expected_edge $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend wrong "$name ([llength $bpins] pins)"
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  switch $edge {
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
    east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
    south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
  }
  set wanted [expr {$edge in {west east} ? "M4" : "M5"}]
  if {!$on_edge || $layer ne $wanted} {
    lappend wrong "$name (wanted $edge on $wanted, $layer)"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $along]
  }
}
verdict pin_edges [expr {![llength $wrong]}] "$pins pins; off: [join $wrong {, }]"

set unordered {}
dict for {base bits} $buses {
  set previous ""
  foreach bit [lsort -integer -index 0 $bits] {
    if {$previous ne "" && [lindex $bit 1] <= $previous} {
      lappend unordered $base
      break
    }
    set previous [lindex $bit 1]
  }
}
verdict pin_order [expr {![llength $unordered]}] \
  "[dict size $buses] buses in bit order along their edge; off: [join $unordered {, }]"

# ---------------------------------------------------------------------------
# Routing layers and the M7 keep-out
# ---------------------------------------------------------------------------

verdict routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER) (M7)"

set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set wanted [dict create]
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  dict set wanted [list [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]] 1
}
set found [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  dict set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set missing 0
dict for {key value} $wanted {
  if {![dict exists $found $key]} {
    incr missing
  }
}
set extra [expr {[dict size $found] - ([dict size $wanted] - $missing)}]
verdict m7_keepout [expr {$missing == 0 && $extra == 0}] \
  "[dict size $found] M7 obstructions on [llength $tracks] tracks, [dict size $wanted] reserved;\
   $missing reserved tracks open, $extra obstructions elsewhere"

# No supply shape of the block may sit on a reserved track or closer to it
# than the M7 spacing
set spacing [$m7 getSpacing]
set clashes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set boxes {}
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        lassign [$wire getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $m7} {
            lappend boxes [list [expr {[$via_box xMin] + $via_x}] [expr {[$via_box xMax] + $via_x}]]
          }
        }
      } elseif {[$wire getTechLayer] eq $m7} {
        lappend boxes [list [$wire xMin] [$wire xMax]]
      }
      foreach box $boxes {
        lassign $box low high
        set first [lsearch -integer -sorted -bisect $tracks [expr {$low - $half_width - $spacing}]]
        for {set index [expr {max($first, 0)}]} {$index < [llength $tracks]} {incr index} {
          set x [lindex $tracks $index]
          if {$x - $half_width - $spacing >= $high} break
          if {$index % 3 == 0 && $x + $half_width + $spacing > $low} {
            incr clashes
          }
        }
      }
    }
  }
}
verdict m7_supply [expr {$clashes == 0}] "$clashes supply shapes on reserved M7 tracks"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Driver of a net, seen through buffers and lockup latches: {port NAME},
# {flop INSTANCE} or {other DESCRIPTION}, and the latches passed
proc source_of {net} {
  set latches {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $latches]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list other "undriven [$net getName]" $latches]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match DLL* $master]} {
      lappend latches $inst
      set net [[$inst findITerm D] getNet]
    } elseif {[string match SDFH* $master]} {
      return [list flop $inst $latches]
    } else {
      return [list other $master $latches]
    }
  }
  return [list other "path too deep" $latches]
}

# Clock port of a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return none
}

set plain {}
set scanned_synchronizers {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set synchronizer [expr {[string match *sync_stage* [$inst getName]] || [regexp {_sync\.[^.]+$} [$inst getName]]}]
  if {[string match DFFHQN* $master] && !$synchronizer} {
    lappend plain [$inst getName]
  }
  if {![string match SDFH* $master]} continue
  incr scan_flops
  if {$synchronizer} {
    lappend scanned_synchronizers [$inst getName]
  }
}
verdict scan_flops [expr {![llength $plain] && ![llength $scanned_synchronizers]}] \
  "$scan_flops scan flops, [llength $plain] plain flops outside the synchronizers [lrange $plain 0 4],\
   [llength $scanned_synchronizers] scanned synchronizer flops [lrange $scanned_synchronizers 0 4]"

# Each chain is walked back from scan_out to scan_in. A change of clock
# needs exactly one lockup latch, and a latch is allowed nowhere else.
set lengths {}
set faults {}
set covered 0
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_out\[$chain\] missing"
    continue
  }
  lassign [source_of [$port getNet]] kind source latches
  if {[llength $latches]} {
    lappend faults "latch before scan_out\[$chain\]"
  }
  set length 0
  while {$kind eq "flop" && $length <= $scan_flops} {
    incr length
    set flop_clock [clock_root [$source findITerm CLK]]
    lassign [source_of [[$source findITerm SI] getNet]] kind previous latches
    if {$kind eq "flop"} {
      set previous_clock [clock_root [$previous findITerm CLK]]
      set needed [expr {$previous_clock ne $flop_clock}]
      if {$needed != [llength $latches]} {
        lappend faults "[$previous getName] ($previous_clock) to [$source getName] ($flop_clock) through [llength $latches] latches"
      }
      foreach latch $latches {
        incr lockups
        if {[clock_root [$latch findITerm CLK]] ne $previous_clock} {
          lappend faults "[$latch getName] not on the launching clock"
        }
      }
    } elseif {[llength $latches]} {
      lappend faults "latch between scan_in and [$source getName]"
    }
    set source $previous
  }
  if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
    lappend faults "chain $chain starts at $kind $source"
  }
  lappend lengths $length
  incr covered $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict scan_chains [expr {[llength $lengths] == 8 && $covered == $scan_flops && $spread >= 0 && $spread <= 1 && ![llength $faults]}] \
  "lengths {$lengths}, $covered of $scan_flops flops, $lockups lockup latches; faults: [lrange $faults 0 4]"

puts "$failures failed"
exit [expr {$failures > 0}]
