# ---------------------------------------------------------------------------
# pdn.tcl    Compact power grid, M1 rails to M9 supply pins
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# M7 straps between the reserved tracks
# ---------------------------------------------------------------------------

# Every third M7 track from the first is kept for the top level. A VDD and
# VSS strap of minimum width take the two tracks after a reserved one, every
# 90 tracks (5.76 um). The stripe offset counts to the strap's centre.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_lx [[$block getCoreArea] xMin]
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_step   [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_width  32
set m7_first  [lsearch -integer -sorted -bisect $m7_tracks [expr {$core_lx + 1000}]]
while {$m7_first % 3 != 1} {
  incr m7_first
}
set m7_offset [expr {double([lindex $m7_tracks $m7_first] - $core_lx) / $dbu}]
set m7_pitch  [expr {90.0 * $m7_step / $dbu}]

# ---------------------------------------------------------------------------
# M5 and M9 offsets
# ---------------------------------------------------------------------------

# The straps of a pitch are centred on the core, so that the east edge is no
# farther from a strap than the west. With the 1.0 offsets the east port strip
# lay 19 um from the nearest M9 pair and 4.5 um from the nearest M5 pair,
# and the first grid run put the worst drop there.
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
proc centred_offset {core_width width spacing pitch} {
  set pair  [expr {2 * $width + $spacing}]
  set count [expr {int(floor(($core_width - $pair) / $pitch)) + 1}]
  return [format %.3f [expr {($core_width - ($count - 1) * $pitch - $pair) / 2 + $width / 2}]]
}
set m5_offset [centred_offset $core_width 0.12 0.072 5.4]
set m9_offset [centred_offset $core_width 1.6 1.0 21.6]

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset $m5_offset

# M6 and M8 share pitch and offset, and VDD and VSS sit half a pitch apart,
# so every M6 strap lies under an M8 strap of its own net. The M7 straps
# then carry current only through stacked V6 and V7 cuts, never along their
# length, where a 32 nm strap has about 12.5 ohm per micron.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 1.000
add_pdn_stripe -grid core -layer M7 -width [expr {$m7_width / double($dbu)}] \
  -spacing [expr {($m7_step - $m7_width) / double($dbu)}] -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 21.6 -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via pitch breaks the spacing rules of V6 and of the M8 to M9
# cuts in the kit's deck, so both get a wider cut pitch. The M7 straps end
# on the last M8 strap, where 21 V7 cuts at the default pitch leave 4 nm of
# M7 beyond the outer cut (V7.M7.EN.1 needs 11 nm). At 0.080 the 20 cuts
# leave 24 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.080
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAM supply pins are M4 stripes under the M5 straps of the core grid
set sram_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master] && $master ni $sram_masters} {
    lappend sram_masters $master
  }
}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
