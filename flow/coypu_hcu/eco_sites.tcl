# Sites for a functional ECO's new cells clear of the released wires
# A new cell that lands under a released net's Metal1 or Metal2 wire or its
# Via1 or Via2 leaves the detailed router no way into the cell's pins but to rip
# up and reroute that net, and Metal3 or a Via3 over the cell blocks the way up
# from them. The released wires are read once, from the start database. After
# each legalization every new cell under released wires moves to the free site,
# within a window around the legal one, that weighs least: each released net
# over the cell counts 3 on Metal1 or Via1, 2 on Metal2 or Via2 and 1 on Metal3
# or Via3 (its heaviest shape), and each weight unit counts as the distance
# eco_patch(site_weight_um) moved. A released cell never moves; rows, placed
# cells and placement blockages bound the sites.

# Released wires by layer weight, in bins of 10 um
proc eco_sites_index { } {
  global block eco_sites
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr { 10 * $dbu }]
  set bins [dict create]
  set weights {Metal1 3 Metal2 2 Metal3 1}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] == "NULL" } {
      continue
    }
    set name [$net getName]
    $paths begin [$net getWire]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if { ![dict exists $weights $layer] } {
          continue
        }
        set entry [list $name [dict get $weights $layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for { set bx [expr { [$shape xMin] / $bin }] } { $bx <= [$shape xMax] / $bin } { incr bx } {
          for { set by [expr { [$shape yMin] / $bin }] } { $by <= [$shape yMax] / $bin } { incr by } {
            dict lappend bins $bx,$by $entry
          }
        }
        incr count
      }
    }
  }
  set eco_sites [dict create bin $bin bins $bins]
  report_line "eco sites: $count released wire shapes on Metal1 to Metal3 and Via1 to Via3 indexed"
}

# Weight of the released wires over a box, leaving out the nets in skip
proc eco_sites_weight { x1 y1 x2 y2 skip } {
  global eco_sites
  set bin [dict get $eco_sites bin]
  set bins [dict get $eco_sites bins]
  set found [dict create]
  for { set bx [expr { $x1 / $bin }] } { $bx <= $x2 / $bin } { incr bx } {
    for { set by [expr { $y1 / $bin }] } { $by <= $y2 / $bin } { incr by } {
      if { ![dict exists $bins $bx,$by] } {
        continue
      }
      foreach entry [dict get $bins $bx,$by] {
        lassign $entry name weight sx1 sy1 sx2 sy2
        if { $sx2 <= $x1 || $sx1 >= $x2 || $sy2 <= $y1 || $sy1 >= $y2 || [dict exists $skip $name] } {
          continue
        }
        if { ![dict exists $found $name] || [dict get $found $name] < $weight } {
          dict set found $name $weight
        }
      }
    }
  }
  return [tcl::mathop::+ 0 {*}[dict values $found]]
}

# Move the new cells off the released wires
# new_cells: the ECO's cells; rerouted: a dict of the nets that the ECO routes
# again anyway, whose wires weigh nothing.
proc eco_sites_refine { new_cells rerouted } {
  global block eco_patch
  set dbu [$block getDbUnitsPerMicron]
  set window_x [expr { round($eco_patch(site_window_x) * $dbu) }]
  set window_rows $eco_patch(site_window_rows)
  set per_weight [expr { $eco_patch(site_weight_um) * $dbu }]

  # Rows by their bottom edge: {x start, x end, site width, orientation}
  set rows [dict create]
  set height 0
  foreach row [$block getRows] {
    set site [$row getSite]
    set height [$site getHeight]
    lassign [$row getOrigin] x y
    set step [$row getSpacing]
    dict lappend rows $y [list $x [expr { $x + [$row getSiteCount] * $step }] $step [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $rows]]

  # Taken spans in each row: every placed cell and every placement blockage
  set taken [dict create]
  set spans {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER} } {
      continue
    }
    set box [$inst getBBox]
    lappend spans [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spans [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach span $spans {
    lassign $span name x1 y1 x2 y2
    foreach y $row_ys {
      if { $y < $y2 && $y + $height > $y1 } {
        dict lappend taken $y [list $x1 $x2 $name]
      }
    }
  }

  set moved 0
  set weight_before 0
  set weight_after 0
  foreach inst $new_cells {
    set name [$inst getName]
    set box [$inst getBBox]
    set width [expr { [$box xMax] - [$box xMin] }]
    if { [$box yMax] - [$box yMin] != $height } {
      continue
    }
    set own $rerouted
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        dict set own [[$iterm getNet] getName] 1
      }
    }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set weight [eco_sites_weight $x0 $y0 [$box xMax] [$box yMax] $own]
    incr weight_before $weight
    if { $weight == 0 } {
      continue
    }
    set best [list [expr { $weight * $per_weight }] $x0 $y0 {} $weight]
    set row_index [lsearch -exact -integer $row_ys $y0]
    for { set index [expr { max(0, $row_index - $window_rows) }] } \
      { $index <= min([llength $row_ys] - 1, $row_index + $window_rows) } { incr index } {
      set y [lindex $row_ys $index]
      set others [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]
      foreach row [dict get $rows $y] {
        lassign $row row_x1 row_x2 step orient
        set from [expr { max($row_x1, $x0 - $window_x) }]
        set from [expr { $row_x1 + (($from - $row_x1 + $step - 1) / $step) * $step }]
        set to [expr { min($row_x2 - $width, $x0 + $window_x) }]
        for { set x $from } { $x <= $to } { incr x $step } {
          set distance [expr { abs($x - $x0) + abs($y - $y0) }]
          if { $distance >= [lindex $best 0] } {
            continue
          }
          set free 1
          foreach other $others {
            lassign $other ox1 ox2 other_name
            if { $other_name ne $name && $ox1 < $x + $width && $ox2 > $x } {
              set free 0
              break
            }
          }
          if { !$free } {
            continue
          }
          set here [eco_sites_weight $x $y [expr { $x + $width }] [expr { $y + $height }] $own]
          set score [expr { $distance + $here * $per_weight }]
          if { $score < [lindex $best 0] } {
            set best [list $score $x $y $orient $here]
          }
        }
      }
    }
    lassign $best score x y orient here
    incr weight_after $here
    if { $x == $x0 && $y == $y0 } {
      continue
    }
    # Take the new span and free the old one
    set old_spans {}
    foreach other [dict get $taken $y0] {
      if { [lindex $other 2] ne $name } {
        lappend old_spans $other
      }
    }
    dict set taken $y0 $old_spans
    dict lappend taken $y [list $x [expr { $x + $width }] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    incr moved
  }
  report_line [format "eco sites: %d new cells moved off released wires, weight %d before and %d after" \
    $moved $weight_before $weight_after]
}
