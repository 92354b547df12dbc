# Coypu-HCU functional ECO on a released layout

package require json
source flow/lib/flow.tcl
source flow/coypu_hcu/setup.tcl
source $::env(ECO_SETTINGS)
source flow/coypu_hcu/eco_sites.tcl

# Repair antennas on the rerouted nets, fill and save for the timing ECO
# This runs in a session of its own, because repair_antennas crashed (signal 11
# in setDiodeLoc) in the session that had removed cells under the incremental
# route.
if { [info exists ::env(ECO_ANTENNAS)] } {
  flow_read_platform {slow}
  read_db $flow_dir/function_eco_routed.odb
  flow_set_layers
  set_routing_layers -signal $route(layers) -clock $route(clock_layers)
  flow_open_over_inner_macros $route(crossing_layer) $floorplan(halo) $route(crossing_adjustment)
  set antenna_round 0
  while { [check_antennas -report_file $report_dir/function_eco_antennas.rpt] && $antenna_round < $route(antenna_rounds) } {
    repair_antennas [lindex $platform(antenna_cell) 0] -ratio_margin $route(antenna_margin)
    detailed_route -output_drc $report_dir/function_eco_drc.rpt -droute_end_iter $eco(route_iterations) -verbose 1
    incr antenna_round
  }
  if { [check_antennas -report_file $report_dir/function_eco_antennas.rpt] } {
    utl::warn FLW 79 "antenna violations remain after the functional ECO, see $report_dir/function_eco_antennas.rpt"
  }
  filler_placement $platform(fill_cells)
  check_placement -verbose
  global_connect
  flow_save 6_1_finish
  exit
}

# Read the released layout and the patch at every corner
flow_read_platform {slow typical fast}
read_db $::env(ECO_START)
flow_set_layers
set_dont_use $platform(dont_use)
set_routing_layers -signal $route(layers) -clock $route(clock_layers)
flow_open_over_inner_macros $route(crossing_layer) $floorplan(halo) $route(crossing_adjustment)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(ECO_PATCH) r]
set patch [json::json2dict [read $handle]]
close $handle
set sequential [dict get $patch sequential]
set antenna_master [lindex $platform(antenna_cell) 0]
set max_fanout $eco_patch(max_fanout)
set report [open $report_dir/function_eco.rpt w]

# Find a layout object by its netlist name
# The database keeps bus bits of instance names escaped.
proc layout_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set inst [$::block findInst [layout_name $name]]
  if { $inst == "NULL" } {
    utl::error FLW 70 "instance $name is not in the layout"
  }
  return $inst
}

proc find_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 71 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc pin_position { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Count a net's loads, leaving out antenna diodes
proc net_loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$::db findMaster $::antenna_master] } {
      incr count
    }
  }
  return $count
}

proc report_line { text } {
  puts "function eco: $text"
  puts $::report $text
}

# Note every placed cell as released, and each net's pin count
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}
report_line "[dict size $before] cells in $::env(ECO_START)"
if { [info exists eco_patch(site_window_x)] } {
  eco_sites_index
}

# Open the incremental route
remove_fillers
global_route -start_incremental

# Create the new nets
set nets {}
foreach name [dict get $patch nets] {
  if { [$block findNet $name] != "NULL" } {
    utl::error FLW 72 "net $name already exists"
  }
  dict set nets $name [odb::dbNet_create $block $name]
}

# Note each released net that feeds the new logic, with its driver's place
set sources {}
set tap_cells {}
proc source_net { net x y } {
  dict set ::sources [$net getName] [list $x $y]
  return $net
}

# Resolve a connection of the patch to a layout net
set tie_count 0
proc patch_net { reference inst_name } {
  global block nets platform tie_count db
  lassign [split $reference :] kind value
  switch $kind {
    net {
      return [dict get $nets $value]
    }
    pin {
      set position [string last / $value]
      set iterm [find_iterm [find_inst [string range $value 0 [expr { $position - 1 }]]] \
        [string range $value [expr { $position + 1 }] end]]
      set net [$iterm getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block eco1_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
        $iterm connect $net
      }
      return [source_net $net {*}[pin_position $iterm]]
    }
    port {
      set bterm [$block findBTerm $value]
      if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
        utl::error FLW 73 "port $value has no net"
      }
      set box [$bterm getBBox]
      return [source_net [$bterm getNet] [expr { ([$box xMin] + [$box xMax]) / 2 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
    const {
      lassign [expr { $value ? $platform(tie_high) : $platform(tie_low) }] master pin
      set name eco1_tie_$tie_count
      incr tie_count
      set tie [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend ::added $tie
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $pin] connect $net
      return $net
    }
  }
  utl::error FLW 74 "cannot read the patch connection $reference of $inst_name"
}

# Copy the cone cells
set added {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if { $master == "NULL" } {
    utl::error FLW 75 "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    [find_iterm $inst $pin] connect [patch_net $reference [dict get $cell name]]
  }
  lappend added $inst
}

# Add the new registers
# Find where a cell's nets pull it
# An input counts at its driver, an output at the mean of its loads, so a source
# with many loads (a port or a reset) counts once, at the source.
proc connections_centre { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set points {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { [$other_inst getName] eq [$inst getName] || [$other_inst getPlacementStatus] ni {PLACED LOCKED FIRM} } {
        continue
      }
      if { ([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal]) } {
        lappend points [pin_position $other]
      }
    }
    if { [$iterm isInputSignal] } {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
    if { [llength $points] > 0 } {
      lappend xs [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
      lappend ys [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]]
}

set new_registers {}
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set inst [odb::dbInst_create $block [$db findMaster [dict get $register master]] [layout_name $name]]
  dict for {pin reference} [dict get $register pins] {
    if { $reference ne "sibling" } {
      [find_iterm $inst $pin] connect [patch_net $reference $name]
    }
  }
  lappend added $inst
  lappend new_registers $inst
}
# Move the changed endpoints to their new cones
set old_nets {}
foreach endpoint [dict get $patch endpoints] {
  set text [dict get $endpoint pin]
  set position [string last / $text]
  set iterm [find_iterm [find_inst [string range $text 0 [expr { $position - 1 }]]] [string range $text [expr { $position + 1 }] end]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net [dict get $endpoint from] $text]
  if { $old != "NULL" } {
    lappend old_nets $old
  }
  report_line "$text moved from [expr { $old == "NULL" ? "no net" : [$old getName] }] to [[$iterm getNet] getName]"
}

# Remove the gates that drive nothing now
# Only the cones behind the moved endpoints are searched. A register that ends
# up driving nothing is reported and kept. Antenna diodes on a dead net are kept
# in place and joined to a new net later, because repair_antennas names its
# diodes by their count and would reuse the name of the last one.
set removed {}
set freed_diodes {}
set dead_nets 0
set touched {}
set work {}
foreach net $old_nets {
  lappend work [$net getName]
  dict set touched [$net getName] 1
}
while { [llength $work] > 0 } {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if { $net == "NULL" || [net_loads $net] > 0 } {
    continue
  }
  set drivers {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } elseif { [[$iterm getInst] getMaster] eq [$db findMaster $antenna_master] } {
      lappend diodes [$iterm getInst]
    }
  }
  foreach diode $diodes {
    [$diode findITerm [lindex $platform(antenna_cell) 1]] disconnect
    lappend freed_diodes $diode
  }
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    set live 0
    foreach iterm [$driver getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [net_loads [$iterm getNet]] > 0 } {
        set live 1
      }
    }
    if { $live } {
      continue
    }
    if { $master in $sequential || [[$driver getMaster] isBlock] } {
      report_line "kept [$driver getName] ($master), which drives nothing now"
      continue
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if { $other == "NULL" } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lappend work [$other getName]
        dict set touched [$other getName] 1
      } else {
        lappend outputs $other
      }
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if { $output ne $net } {
        lappend work [$output getName]
      }
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
foreach entry [lsort -index 0 $removed] {
  puts $report "removed [lindex $entry 0] [lindex $entry 1]"
}
report_line "[llength $added] cells added, [llength $removed] removed, $dead_nets nets removed"


# Start each new cell at the mean of the pins it connects to
# The new cells are moved a few times to the mean of their neighbours, old and
# new, which spreads a chain of new gates along the line between its ends.
set unplaced {}
foreach inst $added {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    lappend unplaced $inst
  }
}
while { [llength $unplaced] > 0 } {
  set waiting {}
  foreach inst $unplaced {
    set centre [connections_centre $inst]
    if { $centre == {} } {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if { [llength $waiting] == [llength $unplaced] } {
    utl::error FLW 77 "[llength $waiting] new cells connect to no placed cell, [[lindex $waiting 0] getName] first"
  }
  set unplaced $waiting
}
for { set pass 0 } { $pass < $eco_patch(spread_passes) } { incr pass } {
  foreach inst $added {
    if { $inst ni $tap_cells } {
      $inst setLocation {*}[connections_centre $inst]
    }
  }
}

# Tap the released nets whose new loads lie far off or would overload them
# Such a net gains one load, a buffer beside its driver, and its new loads move to
# the buffer's net, which repair may change while the released net stays as it
# was. A new load near the driver joins the released net directly.
set tap_distance [expr { round($eco_patch(tap_distance) * $dbu) }]
lassign $platform(buffer) buffer_master buffer_input buffer_output
dict for {name position} $sources {
  set net [$block findNet $name]
  lassign $position x y
  set new_loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![dict exists $before [[$iterm getInst] getName]] } {
      lappend new_loads $iterm
      lassign [[$iterm getInst] getLocation] load_x load_y
      if { abs($load_x - $x) + abs($load_y - $y) > $tap_distance } {
        set far 1
      }
    }
  }
  if { !$far && [net_loads $net] <= $max_fanout } {
    continue
  }
  set tap_name eco1_tap_[llength $tap_cells]
  set tap [odb::dbInst_create $block [$db findMaster $buffer_master] $tap_name]
  set tap_net [odb::dbNet_create $block ${tap_name}_net]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm $buffer_input] connect $net
  [$tap findITerm $buffer_output] connect $tap_net
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  lappend added $tap
  lappend tap_cells $tap
}

# Check that each released source net stays within the fanout limit
set fullest 0
dict for {name position} $sources {
  set loads [net_loads [$block findNet $name]]
  set fullest [expr { max($fullest, $loads) }]
  if { $loads > $max_fanout } {
    utl::error FLW 81 "released net $name has $loads loads, over the limit of $max_fanout"
  }
}
report_line "[dict size $sources] released nets feed the new logic, [llength $tap_cells] of them through a tap, at most $fullest loads each"

# Hang the new registers on their clock and reset leaves
# A new register takes its clock and reset from the leaf net of a register that
# shares them in the new netlist. The net with room under the fanout limit whose
# pins lie nearest the register's starting place is taken.
foreach register [dict get $patch registers] inst $new_registers {
  set centre [$inst getLocation]
  dict for {pin siblings} [dict get $register siblings] {
    set best {}
    foreach sibling $siblings {
      set sibling_inst [$block findInst [layout_name $sibling]]
      if { $sibling_inst == "NULL" || [$sibling_inst findITerm $pin] == "NULL" || [[$sibling_inst findITerm $pin] getNet] == "NULL" } {
        continue
      }
      set net [[$sibling_inst findITerm $pin] getNet]
      set loads [net_loads $net]
      if { $loads >= $max_fanout } {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set distance [expr { abs([tcl::mathop::+ {*}$xs] / [llength $xs] - [lindex $centre 0]) \
        + abs([tcl::mathop::+ {*}$ys] / [llength $ys] - [lindex $centre 1]) }]
      if { $best == {} || $distance < [lindex $best 1] } {
        set best [list $net $distance $sibling $loads]
      }
    }
    if { $best == {} } {
      utl::error FLW 76 "no net of the registers that share [dict get $register name]/$pin has room for another load"
    }
    lassign $best net distance sibling loads
    [find_iterm $inst $pin] connect $net
    report_line [format "%s/%s on %s with %s, %d loads before, %.1f um from its start" \
      [dict get $register name] $pin [$net getName] $sibling $loads [expr { double($distance) / $dbu }]]
  }
}

# Nets whose pins were added or removed, and the nets of the new cells
proc changed_nets { } {
  global block before pin_counts
  set changed {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net getSigType] in {SIGNAL CLOCK} && (![dict exists $pin_counts $name] \
      || [dict get $pin_counts $name] != [llength [$net getITerms]]) } {
      dict set changed $name 1
    }
  }
  return $changed
}

# Legalize the new cells beside their loads, with every released cell locked
proc legalize_new_cells { } {
  global block before touched pin_counts eco_patch
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  if { [info exists eco_patch(site_window_x)] } {
    set new_cells {}
    foreach inst [$block getInsts] {
      if { ![dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
        lappend new_cells $inst
      }
    }
    set rerouted [dict merge $touched [changed_nets]]
    dict for {name count} $pin_counts {
      if { [$block findNet $name] == "NULL" } {
        dict set rerouted $name 1
      }
    }
    eco_sites_refine $new_cells $rerouted
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      report_line "moved $name"
      incr moved
    }
  }
  if { $moved > 0 } {
    utl::error FLW 78 "$moved released cells moved or resized"
  }
}

legalize_new_cells

# Join each freed diode to the nearest input pin of the changed logic
set inputs {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
      lappend inputs $iterm
    }
  }
}
foreach endpoint [dict get $patch endpoints] {
  set text [dict get $endpoint pin]
  set position [string last / $text]
  lappend inputs [find_iterm [find_inst [string range $text 0 [expr { $position - 1 }]]] [string range $text [expr { $position + 1 }] end]]
}
foreach diode $freed_diodes {
  lassign [pin_position [$diode findITerm [lindex $platform(antenna_cell) 1]]] x y
  set best {}
  foreach iterm $inputs {
    lassign [pin_position $iterm] pin_x pin_y
    set distance [expr { abs($pin_x - $x) + abs($pin_y - $y) }]
    if { $best == {} || $distance < [lindex $best 1] } {
      set best [list $iterm $distance]
    }
  }
  lassign $best iterm distance
  set net [$iterm getNet]
  [$diode findITerm [lindex $platform(antenna_cell) 1]] connect $net
  dict set touched [$net getName] 1
  report_line [format "diode %s joined to %s at %s/%s, %.1f um away" [$diode getName] [$net getName] \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr { double($distance) / $dbu }]]
}

# Repair the new logic on the global route
# The placement estimate misses the detours around the macro wall, which left
# a nand4_1 with 3.4 ns of slew on its extracted net. Setup is judged again on
# the extraction by the timing ECO that follows. Released cells and nets
# are marked do-not-touch, so repair works on the new nets alone and never
# resizes or moves a released cell. Repair on every net stopped with RSZ-0074
# on a released net whose global route it could not rebuild.

foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
set held 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [dict exists $pin_counts [$net getName]] } {
    $net setDoNotTouch 1
    incr held
  }
}
report_line "[expr { [llength [$block getNets]] - $held }] new nets open to repair, $held released nets held"
global_route -end_incremental -congestion_report_file $report_dir/function_eco_congestion.rpt
estimate_parasitics -global_routing
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
flow_report_timing function_eco_before_repair
for { set round 1 } { $round <= $route(repair_rounds) } { incr round } {
  flow_repair_design $route(slew_margin) $route(cap_margin)
  global_route -start_incremental
  legalize_new_cells
  global_route -end_incremental -congestion_report_file $report_dir/function_eco_congestion_design_$round.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $route(setup_margin) -skip_pin_swap
  global_route -start_incremental
  legalize_new_cells
  global_route -end_incremental -congestion_report_file $report_dir/function_eco_congestion_setup_$round.rpt
  estimate_parasitics -global_routing
}
flow_report_timing function_eco
flow_report_hold function_eco
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Route every net whose pins were added, removed or moved
set touched [dict merge $touched [changed_nets]]
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
report_line "$rerouted nets to route"
detailed_route -output_drc $report_dir/function_eco_drc.rpt -droute_end_iter $eco(route_iterations) -verbose 1

# Count what the ECO added
set added_count 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    incr added_count
    lassign [$inst getLocation] x y
    puts $report [format "added %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
}
report_line "$added_count cells added, repair buffers included"
close $report
flow_save function_eco_routed
