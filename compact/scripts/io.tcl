# ---------------------------------------------------------------------------
# io.tcl    Compact port pins by edge, in bus order
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]

# Ports by name: a scalar, or the bits of a bus from bit 0 up
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend ports $base [list $bit $name]
  } else {
    dict set ports $name [list [list 0 $name]]
  }
}

proc bus_order {ports names} {
  set ordered {}
  foreach name $names {
    if {![dict exists $ports $name]} {
      utl::error FLW 1230 "no port $name"
    }
    foreach bit [lsort -integer -index 0 [dict get $ports $name]] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

proc sram_box {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name.u_macro]
  if {$inst eq "NULL"} {
    utl::error FLW 1231 "no SRAM $name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# One pin on its edge: M4 on the west and east edges, M5 on the north and
# south edges, 24 nm wide and 192 nm long
proc edge_pin {name edge along} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  switch $edge {
    west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
    east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
    north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
  }
  if {$edge in {west east}} {
    place_pin -pin_name $name -layer M4 -location $location -pin_size {0.192 0.024} \
      -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M5 -location $location -pin_size {0.024 0.192} \
      -force_to_die_boundary
  }
}

# Pins of one group, evenly spread from low to high along the edge
proc spread_pins {names edge low high} {
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    edge_pin $name $edge [expr {$low + ($index + 0.5) * $pitch}]
    incr index
  }
}

# ---------------------------------------------------------------------------
# West: each receiver beside the capture rows of its two streams
# ---------------------------------------------------------------------------

foreach receiver {0 1} {
  set low  [lindex [sram_box u_capture_sram_[expr {4 * $receiver}]] 1]
  set high [lindex [sram_box u_capture_sram_[expr {4 * $receiver + 2}]] 3]
  set names [bus_order $ports [list orx${receiver}_valid orx${receiver}_chain orx${receiver}_fb orx${receiver}_ref]]
  spread_pins $names west $low $high
}

# ---------------------------------------------------------------------------
# North: DPD port over the centre region
# ---------------------------------------------------------------------------

set low  [lindex [sram_box u_weight_sram_0] 0]
set high [lindex [sram_box u_excite_sram_0] 2]
set names [bus_order $ports {dpd_req dpd_gnt dpd_valid dpd_we dpd_addr dpd_wdata dpd_rvalid dpd_rdata}]
spread_pins $names north $low $high

# ---------------------------------------------------------------------------
# East: weight port south, result port north, beside the steering banks
# ---------------------------------------------------------------------------

set low  [lindex [sram_box u_steer_sram_6] 1]
set high [lindex [sram_box u_steer_sram_7] 3]
set names [bus_order $ports {slot_start wt_valid wt_ready wt_addr wt_data res_valid res_ready res_last res_data over_limit}]
spread_pins $names east $low $high

# ---------------------------------------------------------------------------
# South: clock mid-edge, ring and test ports between the SRAMs
# ---------------------------------------------------------------------------

# The free stretch of the south edge is the gap between the SRAMs that stand
# on it around the middle of the die. The core clock takes the middle, ring
# ports lie west of it near the ring node, the core reset and scan controls
# east.
set clock_x   [expr {($die_lx + $die_ux) / 2}]
set core_ly   [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set free_low  [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set free_high [expr {double([[$block getCoreArea] xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {abs(double([$box yMin]) / $dbu - $core_ly) > 0.01} continue
  set lx [expr {double([$box xMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  if {$ux <= $clock_x} {
    set free_low [expr {max($free_low, $ux)}]
  } elseif {$lx >= $clock_x} {
    set free_high [expr {min($free_high, $lx)}]
  } else {
    utl::error FLW 1232 [format "die middle %.2f lies under [$inst getName]" $clock_x]
  }
}
set west_of_clock [bus_order $ports {scan_in ring_in_valid ring_in_data ring_out_valid ring_out_data ring_rst_n ring_clk}]
set east_of_clock [bus_order $ports {rst_n scan_mode scan_en scan_out}]

set pitch [expr {min(1.0, ($clock_x - $free_low) / ([llength $west_of_clock] + 2), \
                             ($free_high - $clock_x) / ([llength $east_of_clock] + 2))}]
spread_pins $west_of_clock south [expr {$clock_x - ([llength $west_of_clock] + 1) * $pitch}] \
  [expr {$clock_x - $pitch}]
edge_pin clk south $clock_x
spread_pins $east_of_clock south [expr {$clock_x + $pitch}] \
  [expr {$clock_x + ([llength $east_of_clock] + 1) * $pitch}]

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    utl::error FLW 1233 "port [$bterm getName] has no pin"
  }
}
