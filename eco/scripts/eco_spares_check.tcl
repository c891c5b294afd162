# ---------------------------------------------------------------------------
# eco_spares_check.tcl    Spares and stitching tried on a released database
# ---------------------------------------------------------------------------

# ECO_BASE_ODB is the routed, filled database and ECO_CHECK_DIR the folder
# for the database, netlist and chain file written here. ECO_CHECK_FAULT may
# name a released cell, which is then moved by one site to see the check fail.
foreach variable {ECO_BASE_ODB ECO_CHECK_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL eco_spares_check $variable is not set"
    exit 1
  }
}
set out $::env(ECO_CHECK_DIR)
file mkdir $out

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_spares.tcl]
source [file join [file dirname [info script]] eco_scan.tcl]

# ---------------------------------------------------------------------------
# Released cells
# ---------------------------------------------------------------------------

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [cell_state $inst]
}

# ---------------------------------------------------------------------------
# Spares, stitching and legalization
# ---------------------------------------------------------------------------

set flops [eco_add_spares]
eco_stitch_scan $flops $out/scan_chains.txt

set new {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend new $inst
  }
}
eco_legalize_new $new

if {[info exists ::env(ECO_CHECK_FAULT)] && $::env(ECO_CHECK_FAULT) ne ""} {
  set victim [$block findInst $::env(ECO_CHECK_FAULT)]
  lassign [$victim getLocation] x y
  $victim setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

set changed {}
dict for {name state} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [cell_state $inst] ne $state} {
    lappend changed $name
  }
}
set area 0.0
foreach inst $new {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "released cells %d, changed %d %s" [dict size $released] [llength $changed] [lrange $changed 0 4]]
puts [format "new cells      %d, %.2f um2" [llength $new] [expr {$area / $dbu / $dbu}]]

check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_db $out/6_eco_check.odb
write_verilog -remove_cells $physical $out/6_eco_check.v

puts "[expr {[llength $changed] ? "FAIL" : "PASS"}] eco_spares_check\
  [llength $changed] of [dict size $released] released cells changed"
exit [expr {[llength $changed] > 0}]
