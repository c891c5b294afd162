# ---------------------------------------------------------------------------
# eco_scan.tcl    New scan flops stitched into the existing chains
# ---------------------------------------------------------------------------

if {[info commands eco_clock_trace] eq ""} {
  source [file join [file dirname [info script]] eco_spares.tcl]
}

set ::eco_scan_chains 8

# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

# Driver of a scan net through buffers and lockup latches: kind (port, flop
# or other), the port name or instance, and the latches passed
proc eco_scan_source {net} {
  set latches {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $latches]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      return [list other "undriven [$net getName]" $latches]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match DLL* $master]} {
      lappend latches $inst
      set net [[$inst findITerm D] getNet]
    } elseif {[string match SDFH* $master]} {
      return [list flop $inst $latches]
    } else {
      return [list other $master $latches]
    }
    if {$net eq "NULL"} {
      return [list other "open input of [$inst getName]" $latches]
    }
  }
  return [list other "path too deep" $latches]
}

proc eco_scan_root {flop} {
  return [lindex [eco_clock_trace [[$flop findITerm CLK] getNet]] 0]
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Walks each chain back from scan_out to scan_in. Gives per chain the
# length, the first and last flop, and the links into which a clk flop may
# be put: {flop x y}, where the flop's SI is cut and x y is the driver of
# its SI net. Only links between two clk flops with no latch between them
# qualify, so the ring_clk part, the lockup latch and the chain ends stay.
proc eco_scan_trace {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $::eco_scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error FLW 1010 "scan_out\[$chain\] is missing or open"
    }
    lassign [eco_scan_source [$port getNet]] kind source latches
    set last $source
    set length 0
    set links {}
    while {$kind eq "flop"} {
      incr length
      set first  $source
      set si_net [[$source findITerm SI] getNet]
      if {$si_net eq "NULL"} {
        utl::error FLW 1011 "SI of [$source getName] is open"
      }
      lassign [eco_scan_source $si_net] kind previous latches
      if {$kind eq "flop" && ![llength $latches]
          && [eco_scan_root $source] eq "clk" && [eco_scan_root $previous] eq "clk"} {
        lappend links [list $source {*}[eco_centre [eco_net_driver $si_net]]]
      }
      set source $previous
    }
    if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
      utl::error FLW 1012 "chain $chain starts at $kind $source"
    }
    lappend chains [dict create length $length first $first last $last links $links]
  }
  return $chains
}

# Extra scan wire of a flop at x y put into a link, in database units
proc eco_scan_detour {link x y} {
  lassign $link flop driver_x driver_y
  lassign [eco_centre $flop] flop_x flop_y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y) + abs($flop_x - $x) + abs($flop_y - $y)
                - abs($driver_x - $flop_x) - abs($driver_y - $flop_y)}]
}

proc eco_scan_nearest_link {links x y} {
  set best -1
  set best_detour inf
  set index 0
  foreach link $links {
    set detour [eco_scan_detour $link $x $y]
    if {$detour < $best_detour} {
      set best $index
      set best_detour $detour
    }
    incr index
  }
  return [list $best $best_detour]
}

proc eco_scan_write {chains path} {
  set f [open $path w]
  puts $f "# chain length first_flop last_flop"
  set chain 0
  foreach entry $chains {
    puts $f "chain $chain [dict get $entry length] [[dict get $entry first] getName] [[dict get $entry last] getName]"
    incr chain
  }
  close $f
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

# Puts each new scan flop into the clk part of a chain, at the link nearest
# to it, so that the chain lengths end within one of each other, and writes
# the chain file. Returns the chain lengths.
proc eco_stitch_scan {flops chain_file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # New flops
  foreach flop $flops {
    set name [$flop getName]
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      utl::error FLW 1013 "$name is a [[$flop getMaster] getName], not a scan flop"
    }
    if {[[$flop findITerm CLK] getNet] eq "NULL" || [eco_scan_root $flop] ne "clk"} {
      utl::error FLW 1014 "$name is not clocked from clk"
    }
    if {![$flop isPlaced]} {
      utl::error FLW 1015 "$name has no location"
    }
  }

  # Chains before
  set chains [eco_scan_trace]
  set before {}
  set total [llength $flops]
  foreach entry $chains {
    lappend before [dict get $entry length]
    incr total [dict get $entry length]
  }

  # Quota: every chain ends at the floor of the mean or one above it
  set count  [llength $chains]
  set base   [expr {$total / $count}]
  set extra  [expr {$total % $count}]
  set quota  {}
  foreach length $before {
    if {$length > $base + ($extra > 0)} {
      utl::error FLW 1016 "chain lengths {$before} too far apart to balance with [llength $flops] flops"
    }
    lappend quota [expr {$base - $length}]
    if {$length > $base} {
      incr extra -1
    }
  }

  # Cost of each flop on each chain
  set costs [dict create]
  foreach flop $flops {
    lassign [eco_centre $flop] x y
    set row {}
    foreach entry $chains {
      lappend row [lindex [eco_scan_nearest_link [dict get $entry links] $x $y] 1]
    }
    dict set costs $flop $row
  }

  # Assignment: the flop that would lose most by missing its best chain
  # goes first. A chain may take one flop over its quota while chains at
  # the upper length remain to be had.
  set added [lrepeat $count 0]
  set assigned {}
  set open $flops
  while {[llength $open]} {
    set pick ""
    set pick_regret -1
    foreach flop $open {
      set best -1
      set best_cost inf
      set second_cost inf
      set chain 0
      foreach cost [dict get $costs $flop] {
        set room [expr {[lindex $quota $chain] - [lindex $added $chain] + ($extra > 0)}]
        if {$room > 0} {
          if {$cost < $best_cost} {
            set second_cost $best_cost
            set best_cost $cost
            set best $chain
          } elseif {$cost < $second_cost} {
            set second_cost $cost
          }
        }
        incr chain
      }
      set regret [expr {$second_cost == inf ? inf : $second_cost - $best_cost}]
      if {$best >= 0 && ($pick eq "" || $regret > $pick_regret)} {
        set pick [list $flop $best]
        set pick_regret $regret
      }
    }
    if {$pick eq ""} {
      utl::error FLW 1017 "no chain left for [llength $open] flops"
    }
    lassign $pick flop chain
    if {[lindex $added $chain] == [lindex $quota $chain]} {
      incr extra -1
    }
    lset added $chain [expr {[lindex $added $chain] + 1}]
    lappend assigned $pick
    set open [lsearch -all -inline -not -exact $open $flop]
  }

  # Stitching: SI of the link's flop moves to the new flop's QN, and the
  # new flop takes the old SI net with any hold buffers on it
  set enable_sites [eco_scan_flop_sites $flops]
  set detours [lrepeat $count 0]
  foreach pick $assigned {
    lassign $pick flop chain
    set name [$flop getName]
    lassign [eco_centre $flop] x y
    set links [dict get [lindex $chains $chain] links]
    lassign [eco_scan_nearest_link $links $x $y] index detour
    lassign [lindex $links $index] next driver_x driver_y
    lset detours $chain [expr {[lindex $detours $chain] + $detour}]

    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    set qn_net [[$flop findITerm QN] getNet]
    if {$qn_net eq "NULL"} {
      set qn_net [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $qn_net
    }
    set next_input [$next findITerm SI]
    set si_net [$next_input getNet]
    $next_input disconnect
    $scan_input connect $si_net
    $next_input connect $qn_net

    if {[[$flop findITerm SE] getNet] eq "NULL"} {
      [$flop findITerm SE] connect [eco_scan_enable_net $enable_sites $x $y]
    }

    set links [lreplace $links $index $index [list $flop $driver_x $driver_y] [list $next $x $y]]
    set entry [lindex $chains $chain]
    dict set entry links $links
    lset chains $chain $entry
  }

  # Chains after, traced again. A chain inverts once per flop, so an odd
  # number of added flops flips its polarity. The chain file's length
  # carries that to the shift check.
  set chains [eco_scan_trace]
  set after {}
  foreach entry $chains {
    lappend after [dict get $entry length]
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  set spread [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]
  if {$spread > 1 || [tcl::mathop::+ {*}$after] != $scan_flops} {
    utl::error FLW 1018 "chains of {$after} after stitching, $scan_flops scan flops in the design"
  }
  eco_scan_write $chains $chain_file

  for {set chain 0} {$chain < $count} {incr chain} {
    utl::info FLW 1019 [format "chain %d: %d to %d flops, %d added, %.1f um of added scan wire" \
                          $chain [lindex $before $chain] [lindex $after $chain] [lindex $added $chain] \
                          [expr {double([lindex $detours $chain]) / $dbu}]]
  }
  utl::info FLW 1020 "scan: [llength $flops] flops stitched, chains of\
    [lsort -unique -integer $after], chain file [file tail $chain_file]"
  return $after
}
