# ---------------------------------------------------------------------------
# scan_swap.tcl    Plain flops replaced by scan flops
# ---------------------------------------------------------------------------

# scan_replace fails on asap7, so each DFFHQN is rebuilt in odb as the SDFH
# of the same drive and flavour. Both have QN only, so D, CLK and QN carry
# over unchanged. The synchronizer flops stay plain: those named sync_stage,
# and every flop directly inside a synchronizer instance (u_*_sync), because
# synthesis names the last stage after the wrapper's output q.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 920 "scan_en has no port or net"
}
set scan_enable [$scan_enable_port getNet]

set plain_flops {}
set synchronizers 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx[1-3]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} continue
  if {[string match *sync_stage* [$inst getName]] || [regexp {_sync\.[^.]+$} [$inst getName]]} {
    incr synchronizers
    continue
  }
  lappend plain_flops $inst
}

# Until the chains are stitched, SI is looped to the flop's own QN. The QN
# net then carries the load of one scan input, as it will in a chain, and no
# tie cells are added.
foreach inst $plain_flops {
  set name   [$inst getName]
  set master [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]
  set scan_master [$db findMaster $master]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no $master for $name"
  }

  set nets [dict create]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 923 "$name has no net on $pin"
    }
    dict set nets $pin $net
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  $scan_flop setDoNotTouch $dont_touch
}

utl::info FLW 922 "scan flops: [llength $plain_flops] swapped, $synchronizers synchronizer flops kept"
