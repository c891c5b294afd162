# ---------------------------------------------------------------------------
# m7_reserve.tcl    Reserved M7 tracks free of block routing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] own_load.tcl]
check::begin m7_reserve

check::run {
  set block [check::read_odb]
  set tech  [ord::get_db_tech]
  set die   [$block getDieArea]
  set m7    [$tech findLayer M7]
  if {$m7 eq "NULL"} {
    error "the technology has no layer M7"
  }
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} {
    error "the block has no M7 track grid"
  }

  # Reserved tracks
  set half_width [expr {[$m7 getWidth] / 2}]
  set tracks [lsort -integer [$grid getGridX]]
  if {![llength $tracks]} {
    error "the M7 track grid has no vertical tracks"
  }
  set reserved {}
  for {set index 0} {$index < [llength $tracks]} {incr index 3} {
    lappend reserved [lindex $tracks $index]
  }

  # Obstructions
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set open_tracks {}
  foreach x $reserved {
    set covered 0
    foreach box $obstructions {
      lassign $box x_min y_min x_max y_max
      if {$x_min <= $x - $half_width && $x_max >= $x + $half_width &&
          $y_min <= [$die yMin] && $y_max >= [$die yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend open_tracks [format %.3f [check::microns $x]]
    }
  }

  # M7 shapes of every net other than the supplies: x range and owner
  set shapes {}
  set routed_nets 0
  set m7_nets [dict create]
  set path_iterator [odb::dbWirePathItr]
  set path          [odb::dbWirePath]
  set path_shape    [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed_nets
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] via_x via_y
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] eq $m7} {
                lappend shapes [list [expr {[$box xMin] + $via_x}] [expr {[$box xMax] + $via_x}] \
                                  [$net getName] via]
              }
            }
          } elseif {[$shape getTechLayer] eq $m7} {
            lappend shapes [list [$shape xMin] [$shape xMax] [$net getName] wire]
          }
        }
      }
    }

    # Special wiring of a signal net, if any
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] via_x via_y
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $m7} {
              lappend shapes [list [expr {[$via_box xMin] + $via_x}] [expr {[$via_box xMax] + $via_x}] \
                                [$net getName] "special via"]
            }
          }
        } elseif {[$box getTechLayer] eq $m7} {
          lappend shapes [list [$box xMin] [$box xMax] [$net getName] "special wire"]
        }
      }
    }
  }
  foreach shape $shapes {
    dict incr m7_nets [lindex $shape 2]
  }

  # Overlaps with a reserved track's x range. The tracks are sorted, so a
  # bisection finds the first candidate.
  set overlaps {}
  foreach shape $shapes {
    lassign $shape low high name kind
    set first [lsearch -integer -sorted -bisect $reserved [expr {$low - $half_width}]]
    for {set index [expr {max($first, 0)}]} {$index < [llength $reserved]} {incr index} {
      set x [lindex $reserved $index]
      if {$x - $half_width >= $high} break
      if {$x + $half_width > $low} {
        lappend overlaps [format "%s %s x %.3f-%.3f on the track at %.3f" $name $kind \
                            [check::microns $low] [check::microns $high] [check::microns $x]]
      }
    }
  }

  check::line ""
  check::line [format "%-36s %8d" "M7 tracks" [llength $tracks]]
  check::line [format "%-36s %8d" "reserved tracks (index 0, 3, 6 ...)" [llength $reserved]]
  check::line [format "%-36s %8d" "M7 obstructions" [llength $obstructions]]
  check::line [format "%-36s %8d" "reserved tracks without obstruction" [llength $open_tracks]]
  check::line [format "%-36s %8d" "routed signal and clock nets" $routed_nets]
  check::line [format "%-36s %8d" "nets with M7 shapes" [dict size $m7_nets]]
  check::line [format "%-36s %8d" "M7 wire and via shapes" [llength $shapes]]
  check::line [format "%-36s %8d" "shapes on reserved tracks" [llength $overlaps]]
  foreach overlap [lrange $overlaps 0 19] {
    check::line "  $overlap"
  }
  if {[llength $open_tracks]} {
    check::line "reserved tracks without obstruction at x (um): [lrange $open_tracks 0 19]"
  }
  if {![llength $shapes]} {
    check::line "no signal or clock shape found on M7"
  }

  set passed [expr {![llength $overlaps] && ![llength $open_tracks] && [llength $shapes]}]
  check::finish $passed [format "overlaps=%d,open=%d,m7_shapes=%d" \
                           [llength $overlaps] [llength $open_tracks] [llength $shapes]]
}
