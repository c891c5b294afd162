# ---------------------------------------------------------------------------
# scan_stitch.tcl    Compact scan chains stitched by location
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 8

# Clock root of a clock pin's net, through clock gates and buffers
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 1250 "clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      utl::error FLW 1251 "clock net [$net getName] is driven by $master"
    }
    set net [$input getNet]
  }
  utl::error FLW 1252 "clock path deeper than 32 cells"
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over a number of columns of equal count, starting and
# ending at the south edge when the number of columns is even
proc scan_serpentine {flops columns} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $total / $columns}]
    set last  [expr {($column + 1) * $total / $columns - 1}]
    set group [lrange $flops $first $last]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -index 2 $group]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 $group]
    }
  }
  return $order
}

# A driver cell left without loads, and the cells behind it that fed only it
proc scan_remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { scan_remove_dead $input }
  }
  odb::dbNet_destroy $net
}

# A port buffer stands in the core, next to its pin
proc scan_port_buffer {block master name port} {
  set pin  [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 1253 "[$inst getName] has no clock"
  }
  dict lappend flops_by_clock [scan_clock_root $clock_net] [list $inst {*}[scan_centre $inst]]
}

set clocks [dict keys $flops_by_clock]
if {[lsort $clocks] ne {clk ring_clk}} {
  utl::error FLW 1254 "scan flops on clocks {$clocks}, expected clk and ring_clk"
}
set core_flops [dict get $flops_by_clock clk]
set ring_flops [dict get $flops_by_clock ring_clk]
set total [expr {[llength $core_flops] + [llength $ring_flops]}]

# ---------------------------------------------------------------------------
# Chain lengths and strips
# ---------------------------------------------------------------------------

# Chains differ in length by one flop at most. Core flops are cut into eight
# strips from west to east. The ring flops open a chain, ahead of a lockup
# latch, so that every scan output is timed on clk in function mode.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

set core_flops [lsort -integer -index 1 $core_flops]

# The ring flops open chain 3, whose scan input the 1.2 shift constraints time
# against ring_clk. In the compact floorplan their centre falls in the strip
# of chain 4, next to it, which would leave scan_in[4] timed against clk and
# scan_in[3] against the wrong clock.
set ring_chain 3

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == $ring_chain} {
    set count [expr {$count - [llength $ring_flops]}]
  }
  set strip [lrange $core_flops $start [expr {$start + $count - 1}]]
  set order [scan_serpentine $strip 6]
  if {$chain == $ring_chain} {
    set order [concat [scan_serpentine $ring_flops 2] $order]
  }
  lappend chains $order
  incr start $count
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_L]
set scan_enable   [[$block findBTerm scan_en] getNet]

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain length first_flop last_flop"

set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # Input port and its buffer
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL"} {
    utl::error FLW 1255 "no port scan_in\[$chain\]"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  } elseif {[llength [$in_net getITerms]] > 0} {
    utl::error FLW 1256 "scan_in\[$chain\] already has loads"
  }
  set in_buffer [scan_port_buffer $block $buffer_master scan_in_buffer_$chain $in_port]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_chain${chain}_in]
  [$in_buffer findITerm Y] connect $previous
  set previous_clock ""

  foreach flop $order {
    set inst  [lindex $flop 0]
    set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect

    if {$clock ne $previous_clock && $previous_clock ne ""} {
      set lockup [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      $lockup setLocation {*}[lrange $flop 1 2]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $previous_clock_net
      set previous [odb::dbNet_create $block scan_chain${chain}_lockup]
      [$lockup findITerm Q] connect $previous
      incr lockups
    }

    $scan_input connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous           [[$inst findITerm QN] getNet]
    set previous_clock     $clock
    set previous_clock_net [[$inst findITerm CLK] getNet]
  }

  # Output port: the tie that held it low goes, a buffer drives it
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 1257 "no port scan_out\[$chain\]"
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    scan_remove_dead $old_net
  }
  set out_buffer [scan_port_buffer $block $buffer_master scan_out_buffer_$chain $out_port]
  [$out_buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block scan_chain${chain}_out]
  [$out_buffer findITerm Y] connect $out_net
  $out_port connect $out_net

  set first [[lindex $order 0 0] getName]
  set last  [[lindex $order end 0] getName]
  puts $chain_file "chain $chain [llength $order] $first $last"
}
close $chain_file

utl::info FLW 1258 "scan: $total flops in $chain_count chains of [lsort -unique -integer $lengths],\
  [llength $ring_flops] ring_clk flops on chain $ring_chain, $lockups lockup latch"
