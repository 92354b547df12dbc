# Coypu-HCU antenna diodes at the SRAM inputs
#
# check_antennas sees of an SRAM only what its LEF states, and leaves out the
# metal and gates inside the macro that the layout's own rule counts: the LEF
# gives an input pin a cumulative ratio of its own wire of up to 41 % of the
# limit of 200 (ANTENNAMAXAREACAR 72.8 on Metal2 of an address pin of the
# two-port macro). So every SRAM input that logic drives gets an sg13g2_antennanp
# of its own, legalized from a start one row outside the macro's halo on the
# pin's line, whatever the route of its net. Inputs held by a tie cell are left
# out: each has a tie cell of its own, placed within 31 um of the pin in release
# 1.0's placement, and the tie cell's drain joins the net as a diode does.
#
# Global route (global_route.tcl) puts the diodes in with macro_diode_global_route
# after its repair rounds. The timing ECO (eco.tcl) runs macro_diode_insert,
# which adds a diode only where a pin lacks one, and routes its net
# incrementally. A pin whose net carries a diode of this step, or another diode
# within the reach, gets none, so an ECO on a layout that has them adds none.
# Every pin's nearest diode is reported, and the step fails if one lies beyond
# the limit: rows near some pins are full, and the farthest diode on release
# 1.0's routed layout came to rest 92 um from its pin.

set macro_diode(prefix) macro_diode_
set macro_diode(reach) 30.0
set macro_diode(limit) 150.0

# Distance in um between two points in database units
proc macro_diode_distance { x0 y0 x1 y1 dbu } {
  return [expr { (abs($x0 - $x1) + abs($y0 - $y1)) / double($dbu) }]
}

# Tell whether an SRAM input pin has its diode
# It has one when its net carries a diode of this step, or another diode within
# the reach, such as one that repair_antennas put there.
proc macro_diode_present { iterm } {
  global macro_diode
  foreach other [[$iterm getNet] getITerms] {
    if { [string match $macro_diode(prefix)* [[$other getInst] getName]] } {
      return 1
    }
  }
  lassign [macro_diode_nearest $iterm] diode distance
  return [expr { $diode != "NULL" && $distance <= $macro_diode(reach) }]
}

# The diode nearest to an SRAM input pin on its net, and its distance in um
# Returns NULL and -1 for a net without a diode.
proc macro_diode_nearest { iterm } {
  global block platform
  set dbu [$block getDbUnitsPerMicron]
  set master [lindex $platform(antenna_cell) 0]
  lassign [$iterm getAvgXY] found x y
  set nearest [list NULL -1]
  foreach other [[$iterm getNet] getITerms] {
    if { [[[$other getInst] getMaster] getName] ne $master } {
      continue
    }
    lassign [$other getAvgXY] found dx dy
    set distance [macro_diode_distance $x $y $dx $dy $dbu]
    if { [lindex $nearest 1] < 0 || $distance < [lindex $nearest 1] } {
      set nearest [list [$other getInst] $distance]
    }
  }
  return $nearest
}

# SRAM input pins that logic drives, in the order of instance and pin name
proc macro_diode_pins { } {
  global block platform
  set ties [list [lindex $platform(tie_high) 0] [lindex $platform(tie_low) 0]]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [list [$inst getName] $inst]
    }
  }
  set pins {}
  foreach entry [lsort -index 0 $macros] {
    set inst [lindex $entry 1]
    set iterms {}
    foreach iterm [$inst getITerms] {
      lappend iterms [list [[$iterm getMTerm] getName] $iterm]
    }
    foreach item [lsort -index 0 $iterms] {
      set iterm [lindex $item 1]
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" } {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $ties } {
          set tied 1
        }
      }
      if { !$tied } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# SRAM input pins that logic drives and that lack a diode
proc macro_diode_needed { pins } {
  set needed {}
  foreach iterm $pins {
    if { ![macro_diode_present $iterm] } {
      lappend needed $iterm
    }
  }
  puts "macro diodes: [llength $pins] SRAM inputs driven by logic, [llength $needed] without a diode beside them"
  return $needed
}

# Put a diode beside each SRAM input that lacks one on the global route
# Only the diodes are legalized, with every other cell locked.
proc macro_diode_place { report } {
  global block
  set pins [macro_diode_pins]
  set needed [macro_diode_needed $pins]
  if { [llength $needed] > 0 } {
    set locked {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    macro_diode_create $needed
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "macro diodes: [llength $needed] added"
  }
  macro_diode_report $pins $report
  return [llength $needed]
}

# Put the diodes in at global route, route their nets and repair once more
# This runs after the stage's repair rounds, so that every cell those rounds
# added keeps its name. The diodes' nets are routed incrementally, and one more
# round repairs slew, capacitance, setup and hold on the new routes, with no
# buffer removed: some of those nets go round the macros, and a full route of
# the whole design instead took nets across the center line up to 2.7 mm for
# 0.35 mm, which the estimate of the next step did not show.
proc macro_diode_global_route { report } {
  global route repair report_dir
  global_route -start_incremental
  macro_diode_place $report
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_diodes.rpt
  estimate_parasitics -global_routing
  flow_report_timing 5_1_grt_diodes
  flow_repair_design $route(slew_margin) $route(cap_margin)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_diodes_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $route(setup_margin) -skip_pin_swap -skip_buffer_removal
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_diodes_setup.rpt
  estimate_parasitics -global_routing
  flow_repair_hold $repair(hold_margin)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_diodes_hold.rpt
}

# Put a diode beside each SRAM input that lacks one on a routed layout
# The diodes are legalized and their nets routed again by the ECO's own
# procedures. On a layout whose global route already had the diodes, this adds
# none and only writes the report.
proc macro_diode_insert { report } {
  set pins [macro_diode_pins]
  set needed [macro_diode_needed $pins]
  if { [llength $needed] > 0 } {
    remove_fillers
    global_route -start_incremental
    lassign [eco_note] before pin_counts
    macro_diode_create $needed
    eco_reroute "macro diodes" $before $pin_counts 0
    puts "macro diodes: [llength $needed] added"
  }
  macro_diode_report $pins $report
}

# Create a diode for each of the pins, unlegalized
# The diode starts on the pin's line, one row outside the halo on the side of
# the macro edge that the pin lies nearest to.
proc macro_diode_create { needed } {
  global block platform floorplan macro_diode
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $platform(antenna_cell) 0]]
  set halo [expr { round($floorplan(halo) * $dbu) }]
  set width [$master getWidth]
  set height [$master getHeight]
  set index 0
  foreach iterm $needed {
    while { [$block findInst $macro_diode(prefix)$index] != "NULL" } {
      incr index
    }
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set px [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set py [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set edges [list \
      [list [expr { $py - [$box yMin] }] [expr { $px - $width / 2 }] [expr { [$box yMin] - $halo - $height }]] \
      [list [expr { [$box yMax] - $py }] [expr { $px - $width / 2 }] [expr { [$box yMax] + $halo }]] \
      [list [expr { $px - [$box xMin] }] [expr { [$box xMin] - $halo - $width }] [expr { $py - $height / 2 }]] \
      [list [expr { [$box xMax] - $px }] [expr { [$box xMax] + $halo }] [expr { $py - $height / 2 }]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] gap x y
    set diode [odb::dbInst_create $block $master $macro_diode(prefix)$index]
    [$diode findITerm [lindex $platform(antenna_cell) 1]] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
  }
}

# Report each pin's nearest diode and fail on a pin without one within the limit
proc macro_diode_report { pins report } {
  global macro_diode
  set handle [open $report w]
  puts $handle "# SRAM input pin, net, nearest diode on the net, its distance in um from the pin (written by flow/coypu_hcu/macro_diodes.tcl)"
  set worst 0.0
  set far 0
  foreach iterm $pins {
    lassign [macro_diode_nearest $iterm] diode distance
    if { $diode == "NULL" || $distance > $macro_diode(limit) } {
      incr far
    }
    set worst [expr { $distance < 0 || $worst < 0 ? -1 : max($worst, $distance) }]
    puts $handle [format "%s/%s %s %s %.2f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [[$iterm getNet] getName] [expr { $diode == "NULL" ? "none" : [$diode getName] }] $distance]
  }
  close $handle
  puts [format "macro diodes: %d SRAM inputs, nearest diode at most %.2f um away, %d without one within %.1f um, see %s" \
    [llength $pins] $worst $far $macro_diode(limit) $report]
  if { $far > 0 } {
    utl::error FLW 110 "$far SRAM inputs have no diode within $macro_diode(limit) um, see $report"
  }
}
