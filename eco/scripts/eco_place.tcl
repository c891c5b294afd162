# ---------------------------------------------------------------------------
# eco_place.tcl    Placement and clocking of the release 1.1 cells
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Start locations
# ---------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it shares a net with,
# found again a few times so that chains of new cells settle between their
# ends. Nets with many pins (reset, clock, scan enable) are left out, since
# their loads lie all over the block.
proc eco_start_locations {insts homes} {
  set new [dict create]
  foreach inst $insts {
    dict set new [$inst getName] $inst
  }

  foreach inst $insts {
    lassign [dict get $homes [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
  }

  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          lassign [$neighbour getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      }
    }
  }

  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Mean location of a list of instances
proc eco_mean_location {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ---------------------------------------------------------------------------
# Clock and scan enable
# ---------------------------------------------------------------------------

# True when the clock net reaches the root through buffers and inverters
# alone, with no clock gate on the way
proc eco_free_running {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {INV*} $master]
        && ![string match {CKINV*} $master] && ![string match {HB*} $master]} {
      return 0
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return 0
    }
  }
  return 0
}

# A new flop takes the clock and scan enable of the nearest reference flop:
# a 1.0 register of its own group on a free-running leaf, so that it joins
# that leaf buffer's sinks and its scan-enable buffer's loads
proc eco_hook_flops {flops references} {
  set candidates {}
  foreach reference $references {
    set clock [[$reference findITerm CLK] getNet]
    if {![eco_free_running $clock]} {
      utl::warn FLW 964 "ECO: [$reference getName] is behind a clock gate and is not used as a reference"
      continue
    }
    lappend candidates $reference
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 965 "ECO: no free-running reference flop"
  }

  foreach flop $flops {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 0
    foreach reference $candidates {
      lassign [$reference getLocation] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $reference
        set best_distance $distance
      }
    }
    foreach pin {CLK SE} {
      set net [[$best findITerm $pin] getNet]
      [$flop findITerm $pin] connect $net
    }
    utl::info FLW 966 [format "ECO: %s clocked by %s (%.1f um from %s)" [$flop getName] \
                         [[[$flop findITerm CLK] getNet] getName] [expr {$best_distance / 1000.0}] [$best getName]]
  }
}
