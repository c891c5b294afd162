# ---------------------------------------------------------------------------
# eco_spares.tcl    Spare-cell clusters for later metal-only changes
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Scan enable and clock of existing flops
# ---------------------------------------------------------------------------

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Root port of a clock net and whether a clock gate lies on the way to it
proc eco_clock_trace {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      return [list none $gated]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list none $gated]
    }
    if {$net eq "NULL"} {
      return [list none $gated]
    }
  }
  return [list none $gated]
}

# Scan flops of the database that are wired to scan enable, as {inst x y},
# leaving out the given instances
proc eco_scan_flop_sites {{exclude {}}} {
  set skip [dict create]
  foreach inst $exclude { dict set skip [$inst getName] 1 }
  set sites {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $skip [$inst getName]] || [string match spare_* [$inst getName]]} continue
    if {[[$inst findITerm SE] getNet] eq "NULL"} continue
    lappend sites [list $inst {*}[eco_centre $inst]]
  }
  return $sites
}

proc eco_nearest {sites x y} {
  set best ""
  set best_distance inf
  foreach site $sites {
    set distance [expr {abs([lindex $site 1] - $x) + abs([lindex $site 2] - $y)}]
    if {$distance < $best_distance} {
      set best $site
      set best_distance $distance
    }
  }
  return [lindex $best 0]
}

# Scan enable as buffered for the nearest scan flop
proc eco_scan_enable_net {sites x y} {
  set flop [eco_nearest $sites $x $y]
  if {$flop eq ""} {
    utl::error FLW 1001 "no scan flop with scan enable in the database"
  }
  return [[$flop findITerm SE] getNet]
}

# Leaf nets of clk with no clock gate above them, as {net x y} of each sink
# flop, so that the nearest sink picks the nearest free-running leaf
proc eco_free_clock_sites {{root clk}} {
  set traced [dict create]
  set sites {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $traced $name]} {
      dict set traced $name [eco_clock_trace $net]
    }
    if {[dict get $traced $name] ne [list $root 0]} continue
    lappend sites [list $net {*}[eco_centre $inst]]
  }
  return $sites
}

# ---------------------------------------------------------------------------
# Spare clusters
# ---------------------------------------------------------------------------

# The kit has no MUX2, so AO22x1 serves as the spare multiplexer.
set ::eco_spare_cells {
  flop  SDFHx1_ASAP7_75t_L  2
  nand  NAND2x1_ASAP7_75t_L 4
  nor   NOR2x1_ASAP7_75t_L  4
  inv   INVx1_ASAP7_75t_L   4
  aoi   AOI22x1_ASAP7_75t_L 2
  mux   AO22x1_ASAP7_75t_L  2
  buf   BUFx2_ASAP7_75t_L   2
}
set ::eco_spare_tie TIELOx1_ASAP7_75t_L

proc eco_overlap {box_a box_b} {
  lassign $box_a a_lx a_ly a_ux a_uy
  lassign $box_b b_lx b_ly b_ux b_uy
  set dx [expr {min($a_ux, $b_ux) - max($a_lx, $b_lx)}]
  set dy [expr {min($a_uy, $b_uy) - max($a_ly, $b_ly)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc eco_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Adds one spare cluster per window of pitch x pitch um of the core where
# at most half the window is macro and the free row area holds the cluster
# several times. Returns the spare flops, which have SI and QN open.
proc eco_add_spares {{pitch 40.0} {room 4.0}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [eco_box [$block getCoreArea]]
  lassign $core core_lx core_ly core_ux core_uy

  # Masters and cluster size
  set masters [dict create]
  set cluster_area 0.0
  set cluster_cells 1
  foreach {kind name count} $::eco_spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 1002 "no master $name"
    }
    dict set masters $kind $master
    set cluster_area [expr {$cluster_area + $count * double([$master getWidth]) * [$master getHeight]}]
    incr cluster_cells $count
  }
  set tie_master [$db findMaster $::eco_spare_tie]
  if {$tie_master eq "NULL"} {
    utl::error FLW 1002 "no master $::eco_spare_tie"
  }
  set cluster_area [expr {$cluster_area + double([$tie_master getWidth]) * [$tie_master getHeight]}]
  set row_height [$tie_master getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # Obstacles, rows and standard cells
  set macros {}
  set blockages {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros [eco_box [$inst getBBox]]
    } elseif {[$inst isPlaced]} {
      lappend cells [list {*}[eco_centre $inst] [expr {double([$master getWidth]) * [$master getHeight]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [eco_box [$blockage getBBox]]
    }
  }
  set row_orient [dict create]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [eco_box [$row getBBox]]
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }

  # Windows
  set columns    [expr {max(1, round(($core_ux - $core_lx) / ($pitch * $dbu)))}]
  set rows_count [expr {max(1, round(($core_uy - $core_ly) / ($pitch * $dbu)))}]
  set width  [expr {($core_ux - $core_lx) / $columns}]
  set height [expr {($core_uy - $core_ly) / $rows_count}]
  set window_area [expr {double($width) * $height}]

  set cell_area [dict create]
  foreach cell $cells {
    lassign $cell x y area
    set key [list [expr {min($columns - 1, ($x - $core_lx) / $width)}] \
                  [expr {min($rows_count - 1, ($y - $core_ly) / $height)}]]
    dict set cell_area $key [expr {([dict exists $cell_area $key] ? [dict get $cell_area $key] : 0.0) + $area}]
  }

  set margin [expr {round(3.0 * $dbu)}]
  set step   [expr {round(1.0 * $dbu)}]
  set flops {}
  set clusters 0
  set created 0
  set skipped_macro {}
  set skipped_room {}
  set clock_sites [eco_free_clock_sites]
  set enable_sites [eco_scan_flop_sites]
  if {![llength $clock_sites]} {
    utl::error FLW 1003 "no free-running leaf of clk"
  }

  for {set row 0} {$row < $rows_count} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set window [list [expr {$core_lx + $column * $width}] [expr {$core_ly + $row * $height}] \
                       [expr {$core_lx + ($column + 1) * $width}] [expr {$core_ly + ($row + 1) * $height}]]
      set tag x${column}y${row}

      # Macro share and free row area
      set macro_area 0.0
      foreach box $macros { set macro_area [expr {$macro_area + [eco_overlap $window $box]}] }
      set share [expr {100.0 * $macro_area / $window_area}]
      if {$macro_area > 0.5 * $window_area} {
        utl::report [format "spare window %-6s macro %5.1f%%  skipped" $tag $share]
        lappend skipped_macro $tag
        continue
      }
      set free 0.0
      foreach box $rows     { set free [expr {$free + [eco_overlap $window $box]}] }
      foreach box $blockages { set free [expr {$free - [eco_overlap $window $box]}] }
      if {[dict exists $cell_area [list $column $row]]} {
        set free [expr {$free - [dict get $cell_area [list $column $row]]}]
      }
      set free_um2 [expr {$free / $dbu / $dbu}]
      if {$free < $room * $cluster_area} {
        utl::report [format "spare window %-6s macro %5.1f%%  free %7.1f um2  skipped" $tag $share $free_um2]
        lappend skipped_room $tag
        continue
      }

      # Centre: the point nearest the window's middle that keeps clear of
      # macros and blockages
      lassign $window lx ly ux uy
      set middle_x [expr {($lx + $ux) / 2}]
      set middle_y [expr {($ly + $uy) / 2}]
      set best ""
      set best_distance inf
      for {set x [expr {$lx + $margin}]} {$x <= $ux - $margin} {incr x $step} {
        for {set y [expr {$ly + $margin}]} {$y <= $uy - $margin} {incr y $step} {
          set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
          if {$distance >= $best_distance} continue
          set probe [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
          set clear 1
          foreach box [concat $macros $blockages] {
            if {[eco_overlap $probe $box] > 0} { set clear 0; break }
          }
          if {$clear} {
            set best [list $x $y]
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        lappend skipped_room $tag
        continue
      }
      lassign $best centre_x centre_y
      utl::report [format "spare window %-6s macro %5.1f%%  free %7.1f um2  centre %.2f %.2f" \
                     $tag $share $free_um2 [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

      # Cells, in three rows about the centre
      set insts {}
      set tie [odb::dbInst_create $block $tie_master spare_${tag}_tie]
      lappend insts $tie
      foreach {kind name count} $::eco_spare_cells {
        for {set index 0} {$index < $count} {incr index} {
          lappend insts [odb::dbInst_create $block [dict get $masters $kind] spare_${tag}_${kind}_$index]
        }
      }
      set line_width [expr {$cluster_area / $row_height / 3}]
      set base_y [expr {$core_ly + round(double($centre_y - $core_ly) / $row_height) * $row_height}]
      set used 0
      set previous_line ""
      foreach inst $insts {
        set line [expr {min(2, int($used / $line_width)) - 1}]
        if {$line ne $previous_line} {
          set x [expr {$centre_x - $line_width / 2}]
          set previous_line $line
        }
        set y [expr {min($core_uy - $row_height, max($core_ly, $base_y + $line * $row_height))}]
        set site_x [expr {$core_lx + round(double($x - $core_lx) / $site_width) * $site_width}]
        $inst setOrient [expr {[dict exists $row_orient $y] ? [dict get $row_orient $y] : "R0"}]
        $inst setLocation $site_x $y
        $inst setPlacementStatus PLACED
        set cell_width [[$inst getMaster] getWidth]
        set x [expr {$x + $cell_width}]
        set used [expr {$used + $cell_width}]
      }

      # Inputs on the tie, flops on scan enable and a free-running leaf
      set tie_net [odb::dbNet_create $block spare_${tag}_low]
      [$tie findITerm L] connect $tie_net
      foreach inst [lrange $insts 1 end] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          [$inst findITerm D]   connect $tie_net
          [$inst findITerm SE]  connect [eco_scan_enable_net $enable_sites $centre_x $centre_y]
          [$inst findITerm CLK] connect [eco_nearest $clock_sites $centre_x $centre_y]
          lappend flops $inst
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        # Repair in the ECO session must neither size nor remove them
        $inst setDoNotTouch 1
      }
      # The flops are left without dont_touch, which stops the tree builder
      # (ODB-0370) in any later clock step
      $tie setDoNotTouch 1

      incr clusters
      incr created [llength $insts]
    }
  }

  set area [expr {$clusters * $cluster_area / $dbu / $dbu}]
  utl::info FLW 1004 [format "spares: %d clusters of %d cells, %d cells, %.2f um2, %d spare flops" \
                        $clusters $cluster_cells $created $area [llength $flops]]
  utl::info FLW 1005 "spares: [expr {$columns * $rows_count}] windows of\
    [format %.2f [expr {double($width) / $dbu}]] x [format %.2f [expr {double($height) / $dbu}]] um,\
    [llength $skipped_macro] mostly macro {$skipped_macro}, [llength $skipped_room] without room {$skipped_room}"
  return $flops
}

# ---------------------------------------------------------------------------
# Legalization of new cells alone
# ---------------------------------------------------------------------------

# Every other placed cell is locked, so only the given cells move
proc eco_legalize_new {insts} {
  set new [dict create]
  foreach inst $insts { dict set new [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
