# ---------------------------------------------------------------------------
# spares.tcl    Spare clusters, then the scan chains
# ---------------------------------------------------------------------------

set rpe_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $rpe_root/eco/scripts/eco_spares.tcl

set spare_flops [eco_add_spares]

# Until the chains are stitched, each spare flop's SI is looped to its QN
# as the swapped flops are
set spare_block [ord::get_db_block]
foreach flop $spare_flops {
  set net [odb::dbNet_create $spare_block [$flop getName]_qn]
  [$flop findITerm QN] connect $net
  [$flop findITerm SI] connect $net
}

# Repair must not buffer the tie nets
foreach net [$spare_block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# global_connect passes over cells marked do-not-touch, as the spares are,
# so they are released while their supply pins are tied
set held {}
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

source $rpe_root/compact/scripts/scan_stitch.tcl
