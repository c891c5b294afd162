# ---------------------------------------------------------------------------
# spare_leaf.tcl    Spare flops onto their nearest clock leaf
# ---------------------------------------------------------------------------

# The tree builder hangs a spare flop on whichever leaf its clustering gave,
# and in run pass14 the two flops of window x6y4 sat on the latest leaf, 0.4
# ps after every other flop at TT. Each spare flop moves to the ungated leaf
# buffer of clk within 40 um whose output arrival at SS is nearest the mean
# of all such leaves, or to the nearest one if none is that close. Sourced
# inside an incremental global route, ahead of the first ECO round, which
# routes every signal net again.

proc spare_leaf_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|CKINV|INV)} [$master getName]]} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Latest arrival at a buffer's output over the loaded corners, in seconds
proc spare_leaf_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/Y"]
  if {$pin eq ""} {
    return ""
  }
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  $paths finish
  return $worst
}

proc spare_leaf_is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

set spare_block [ord::get_db_block]

# Arrivals are searched on demand, so a slack query comes first
sta::worst_slack_cmd max

# Leaf buffers of clk that drive ordinary flops, each with its place
set leaves {}
foreach net [$spare_block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[spare_leaf_is_flop $inst] && ![string match spare_* [$inst getName]]} {
      incr flops
    }
  }
  if {$flops == 0 || [spare_leaf_root $net] ne "clk"} continue
  set arrival [spare_leaf_arrival [$driver getInst]]
  if {$arrival eq ""} {
    utl::error FLW 1413 "no clock arrival at leaf buffer [[$driver getInst] getName]"
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y $arrival]
}
if {[llength $leaves] == 0} {
  utl::error FLW 1410 "no ungated leaf of clk drives a flop"
}
set total 0.0
foreach leaf $leaves {
  set total [expr {$total + [lindex $leaf 3]}]
}
set mean  [expr {$total / [llength $leaves]}]
set reach [expr {40 * [$spare_block getDbUnitsPerMicron]}]

# Each spare flop to its leaf
set moved 0
set spares 0
foreach inst [$spare_block getInsts] {
  if {![string match spare_* [$inst getName]] || ![spare_leaf_is_flop $inst]} continue
  incr spares
  set clock_pin [$inst findITerm CLK]
  set current [$clock_pin getNet]
  if {$current eq "NULL" || [spare_leaf_root $current] ne "clk"} {
    utl::error FLW 1411 "spare flop [$inst getName] is not on an ungated leaf of clk"
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  set near ""
  set near_offset 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y arrival
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
    set offset [expr {abs($arrival - $mean)}]
    if {$distance <= $reach && ($near eq "" || $offset < $near_offset)} {
      set near $net
      set near_offset $offset
    }
  }
  if {$near ne ""} {
    set best $near
  }
  if {$best ne $current} {
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
  }
}
utl::info FLW 1412 [format "spare leaves: %d of %d spare flops moved, leaf mean %.1f ps at SS" \
                      $moved $spares [expr {1e12 * $mean}]]
