# Coypu-HCU 125 MHz speed grade spare cells

set db [ord::get_db]
set spare_report [open $report_dir/spares.rpt w]
proc spare_line { text } {
  puts $::spare_report $text
  puts "spares: $text"
}

# Find the row points that spares may use
# Points inside a macro or its halo are left out.
set core [$block getCoreArea]
set halo [expr { round($floorplan(halo) * $dbu) }]
set spare_blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend spare_blocked [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
set step [expr { round($spare(sample_step) * $dbu) }]
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  for { set x [$box xMin] } { $x <= [$box xMax] } { incr x $step } {
    set free 1
    foreach blocked $spare_blocked {
      lassign $blocked x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend samples [list $x $y]
    }
  }
}
spare_line "[llength $samples] row points outside the macro halos, every $spare(sample_step) um"

# Find the row point nearest to a place
proc nearest_sample { x y } {
  set best {}
  foreach point $::samples {
    set gap [expr { hypot([lindex $point 0] - $x, [lindex $point 1] - $y) }]
    if { $best == {} || $gap < [lindex $best 1] } {
      set best [list $point $gap]
    }
  }
  return [lindex $best 0]
}

# Start the groups on a square grid, each moved to the nearest row point
set pitch [expr { round($spare(pitch) * $dbu) }]
set reach [expr { $spare(reach) * $dbu }]
set width [expr { [$core xMax] - [$core xMin] }]
set height [expr { [$core yMax] - [$core yMin] }]
set columns [expr { int(ceil(double($width) / $pitch)) }]
set grid_rows [expr { int(ceil(double($height) / $pitch)) }]
set centres {}
for { set row 0 } { $row < $grid_rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { [$core xMin] + $width * (2 * $column + 1) / (2 * $columns) }]
    set y [expr { [$core yMin] + $height * (2 * $row + 1) / (2 * $grid_rows) }]
    set point [nearest_sample $x $y]
    set duplicate 0
    foreach other $centres {
      if { hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1]) < $pitch / 2.0 } {
        set duplicate 1
      }
    }
    if { !$duplicate } {
      lappend centres $point
    }
  }
}
spare_line "[llength $centres] groups on a ${columns} by ${grid_rows} grid of $spare(pitch) um"

# Add a group at the farthest row point until every point is within reach
while { 1 } {
  set worst {}
  foreach point $samples {
    set gap {}
    foreach other $centres {
      set here [expr { hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1]) }]
      if { $gap == {} || $here < $gap } {
        set gap $here
      }
    }
    if { $worst == {} || $gap > [lindex $worst 1] } {
      set worst [list $point $gap]
    }
  }
  if { [lindex $worst 1] <= $reach } {
    break
  }
  lappend centres [lindex $worst 0]
}
spare_line [format "%d groups, every row point within %.1f um of one" [llength $centres] [expr { [lindex $worst 1] / $dbu }]]

# Create the groups
# Every spare input is tied low through the group's own tie cells, the flop's
# clock, reset and scan pins too, so the flop sits in reset. Outputs stay open.
lassign $platform(tie_low) tie_master tie_pin
set spare_cells {}
set spare_nets {}
set group 0
foreach point [lsort -index 0 -integer [lsort -index 1 -integer $centres]] {
  set group_name [format g%02d $group]
  set inputs {}
  foreach {kind master count} $spare(mix) {
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group_name}_${kind}_$index]
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
      lappend spare_cells $inst
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs $iterm
        }
      }
    }
  }
  set ties [expr { int(ceil(double([llength $inputs]) / $spare(tie_loads))) }]
  for { set index 0 } { $index < $ties } { incr index } {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${group_name}_tie_$index]
    $tie setLocation {*}$point
    $tie setPlacementStatus PLACED
    lappend spare_cells $tie
    set net [odb::dbNet_create $block spare_${group_name}_tie_${index}_net]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs [expr { $index * $spare(tie_loads) }] [expr { ($index + 1) * $spare(tie_loads) - 1 }]] {
      $iterm connect $net
    }
    lappend spare_nets $net
  }
  incr group
}
spare_line "[llength $spare_cells] spare cells in $group groups, [llength $spare_nets] tie nets"

# Keep repair off the spares
# The supplies are connected first, since global_connect skips do-not-touch
# cells. The flops stay free, because the clock tree builder stops on a
# do-not-touch flop (ODB-0370).
global_connect
foreach inst $spare_cells {
  if { ![string match *_flop_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
close $spare_report
