# Coypu-HCU timing ECO

source flow/lib/flow.tcl
source flow/coypu_hcu/setup.tcl

set eco_script [info script]

# Measure setup, hold and the electrical limits over the loaded corners
# Returns a dict. Each limit is counted from its own violator report, which
# stays in the report folder under the given name.
proc eco_measure { name } {
  global report_dir
  set result [dict create setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach {key delay} {setup_endpoints max hold_endpoints min} {
    set count 0
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      if { [get_property $path slack] < 0 } {
        incr count
      }
    }
    dict set result $key $count
  }
  foreach {key check} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    set file $report_dir/$name.$key.rpt
    report_check_types $check -violators -max_count 100000 > $file
    set handle [open $file r]
    dict set result $key [regexp -all -line {\(VIOLATED\)$} [read $handle]]
    close $handle
  }
  report_checks -path_delay max -group_path_count 20 -format end > $report_dir/$name.endpoints.rpt
  report_checks -path_delay min -group_path_count 20 -format end >> $report_dir/$name.endpoints.rpt
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report_dir/$name.endpoints.rpt
  return $result
}

# Format one mode's figures for the round line
proc eco_format { mode figures } {
  dict with figures {
    return [format "%s setup %.3f ns (%d), hold %.3f ns (%d), slew %d, capacitance %d, fanout %d" \
      $mode $setup $setup_endpoints $hold $hold_endpoints $slew $capacitance $fanout]
  }
}

# Tell whether a mode's figures are clean
proc eco_clean { figures } {
  dict with figures {
    return [expr { $setup >= 0 && $hold >= $::eco(hold_floor) && $slew == 0 && $capacitance == 0 && $fanout == 0 }]
  }
}

# Check the shift mode on a saved round in a session of its own
if { [info exists ::env(ECO_CHECK)] } {
  flow_read_platform {slow typical fast}
  read_db $flow_dir/$::env(ECO_CHECK).odb
  flow_read_parasitics $::env(ECO_CHECK)
  set ::clock_tree_built 1
  flow_read_sdc
  set_propagated_clock [all_clocks]
  puts "eco check: [eco_measure $::env(ECO_CHECK)_shift]"
  exit
}

# Read the finished design at every corner
# The typical corner is loaded too, because the SRAM input slew limit of its
# Liberty is tighter than the slow one's.
flow_read_platform {slow typical fast}
read_db $flow_dir/6_1_finish.odb
flow_set_layers
set_routing_layers -signal $route(layers) -clock $route(clock_layers)
flow_open_over_inner_macros $route(crossing_layer) $floorplan(halo) $route(crossing_adjustment)
set_dont_use $platform(dont_use)
set block [ord::get_db_block]
set test_controls [get_ports {scan_en test_mode}]

# Find the signal nets of the router's last markers
set marked {}
set markers {}
if { [file exists $report_dir/5_2_route_drc.rpt] } {
  set handle [open $report_dir/5_2_route_drc.rpt r]
  set markers [read $handle]
  close $handle
}
foreach name [regexp -all -inline {net:(\S+)} $markers] {
  if { [string match net:* $name] } {
    continue
  }
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
    dict set marked $name $net
  }
}
puts "eco: [dict size $marked] nets at the router's last markers"

# Extract a saved round, time it in both modes and keep the estimator ready
# The extraction runs in a session of its own, because it drops the router's
# patches from the database in memory. Fillers are removed and the incremental
# route opened before the parasitics are read: either edit leaves the estimator
# with stale nets, and repair then stops with EST-0104. The placement estimate
# under the read parasitics gives repair a source for the nets it changes.
proc eco_time_round { round } {
  global flow_dir report_dir eco_script test_controls
  flow_save eco_round
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  flow_read_parasitics eco_round
  if { $round == 0 } {
    set ::clock_tree_built 1
    flow_read_sdc
    set_propagated_clock [all_clocks]
  }
  set func [eco_measure eco_round$round]

  set log $report_dir/eco_round${round}_shift.log
  if { [catch { exec env SDC=constraints/shift.sdc ECO_CHECK=eco_round openroad -no_init -threads $::env(THREADS) \
    -exit $eco_script > $log 2>@1 } message] } {
    utl::error FLW 60 "shift check of round $round failed, see $log: $message"
  }
  set handle [open $log r]
  set text [read $handle]
  close $handle
  if { ![regexp -line {^eco check: (.*)$} $text -> shift] } {
    utl::error FLW 61 "shift check of round $round gave no figures, see $log"
  }
  return [list $func $shift]
}

# Route the touched nets again
# A pin without an access point (DRT-1231) can stop the router on a net that
# was not touched. That net's wires are removed too and the route is run again.
proc eco_detailed_route { } {
  global report_dir block eco
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $report_dir/6_final_drc.rpt \
      -droute_end_iter $eco(route_iterations) -verbose 1 } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if { [llength $pins] == 0 || $attempt >= $eco(route_attempts) } {
      utl::error FLW 62 "detailed_route failed: $message"
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        utl::error FLW 63 "no net found at the unreachable pin $pin"
      }
      set wire [[$iterm getNet] getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      puts "eco: rerouting [[$iterm getNet] getName], whose pin $pin had no access point"
    }
  }
}

# Note each cell's master and place, and each net's pin count
# eco_reroute compares the design with this note.
proc eco_note { } {
  global block
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pin_counts {}
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }
  return [list $before $pin_counts]
}

# Repair, legalize and route one round
proc eco_repair { round } {
  global block platform route eco report_dir test_controls

  lassign [eco_note] before pin_counts

  # Delay each pin that hold leaves under the floor on this round's extraction
  # repair_timing judges a pin again on the estimate of the nets it has changed,
  # and in run R26 it took a macro data input at +0.003 ns for +0.061 ns and left
  # it. A hold cell goes in front of each such pin whose setup can take it.
  set hold_cell [lindex $platform(hold_cells) 0]
  set dbu [$block getDbUnitsPerMicron]
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max $eco(hold_floor) -group_path_count 10000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend short [get_property $path endpoint] [get_property $path slack]
  }
  set delayed 0
  foreach {pin slack} $short {
    set pin_name [get_full_name $pin]
    set iterm [$block findITerm $pin_name]
    if { $iterm == "NULL" } {
      continue
    }
    set setup_path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    if { $setup_path == "" || [get_property $setup_path slack] < $eco(hold_cell_setup) } {
      puts "eco: hold [format %.3f $slack] ns at $pin_name left to repair_timing, too little setup"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set name eco${round}_hold_$delayed
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] -buffer_name $name -net_name ${name}_net
    puts "eco: hold [format %.3f $slack] ns at $pin_name, $hold_cell $name put in front"
    incr delayed
  }
  puts "eco: round $round put $delayed hold cells in front of pins under the hold floor"

  # Repair slew, capacitance and fanout with the test controls free
  flow_repair_design $route(slew_margin) $route(cap_margin)

  # Repair setup
  # Buffers are kept, so that setup repair does not take out the hold cells
  # in front of the SRAM inputs. Pins are not swapped, because a swap changes
  # no cell and its nets would keep their old wires.
  repair_timing -setup -setup_margin $eco(setup_margin) -skip_buffer_removal -skip_pin_swap

  # Repair hold at the slow and fast corners
  flow_repair_hold $eco(hold_margin)

  # Repair hold in shift
  # Shift is timed here on the functional clocks with test_mode at 1 and
  # scan_en free. Against the 8.695 ns period the scan-enable tree misses
  # setup, which shift's 40 ns period does not, so setup violations are
  # allowed for this call. Functional hold was repaired just before, so only
  # the scan paths remain to be repaired.
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set others {}
  foreach cell [get_lib_cells {*/sg13g2_buf_* */sg13g2_dlygate*}] {
    if { [lsearch -exact $platform(hold_cells) [get_name $cell]] < 0 } {
      lappend others $cell
    }
  }
  set_dont_use $others
  repair_timing -hold -hold_margin $eco(hold_margin) -allow_setup_violations
  unset_dont_use $others
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 $test_controls

  eco_reroute "round $round" $before $pin_counts [expr { $round == 0 }]
}

# Legalize, route and fill after an edit
# Only the cells that are new or changed since the note are legalized, and only
# the nets whose pins changed, and with markers those of the router's last
# markers, are routed again.
proc eco_reroute { step before pin_counts markers } {
  global block platform route report_dir marked

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $before $name] && [dict get $before $name] == $now && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Drop the wires of every net whose pins were added, removed, resized or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $before $name] && [dict get $before $name] == $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net getSigType] in {SIGNAL CLOCK} && (![dict exists $pin_counts $name] \
      || [dict get $pin_counts $name] != [llength [$net getITerms]]) } {
      dict set touched $name $net
    }
  }
  if { $markers } {
    set touched [dict merge $touched $marked]
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $step touched [dict size $touched] nets, $destroyed wires removed for rerouting"

  # Route the touched nets
  global_route -end_incremental -congestion_report_file $report_dir/6_final_congestion.rpt
  eco_detailed_route

  # Repair antennas
  # Rerouted long nets can break the antenna rule again, so each repair is
  # followed by another route and check.
  set antenna_round 0
  while { [check_antennas -report_file $report_dir/6_final_antennas.rpt] && $antenna_round < $route(antenna_rounds) } {
    repair_antennas [lindex $platform(antenna_cell) 0] -ratio_margin $route(antenna_margin)
    eco_detailed_route
    incr antenna_round
  }
  if { [check_antennas -report_file $report_dir/6_final_antennas.rpt] } {
    utl::warn FLW 64 "antenna violations remain after $step, see $report_dir/6_final_antennas.rpt"
  }

  # Fill again and connect the supplies
  filler_placement $platform(fill_cells)
  check_placement -verbose
  global_connect
}

# Check that each SRAM input has its antenna diode
# Global route put them in. A diode that a level's earlier edit left missing is
# added here, before the first extraction, so that the rounds time and repair
# its net.
source flow/coypu_hcu/macro_diodes.tcl
macro_diode_insert $report_dir/6_final_macro_diodes.rpt

# Repair in rounds until both modes are clean at every corner
# Each round is timed on its own extraction, so a net that repair judged on an
# estimate is seen as routed in the next round.
set round 0
set start [clock seconds]
while { 1 } {
  lassign [eco_time_round $round] func shift
  set clean [expr { [eco_clean $func] && [eco_clean $shift] }]
  puts [format "eco: round %d: %s; %s; %s after %d min" $round [eco_format func $func] [eco_format shift $shift] \
    [expr { $clean ? "clean" : "not clean" }] [expr { ([clock seconds] - $start) / 60 }]]
  if { $clean || $round >= $eco(rounds) } {
    break
  }
  eco_repair $round
  incr round
}
if { !$clean } {
  utl::warn FLW 65 "the ECO is not clean after $eco(rounds) rounds"
}

# Restore the fill and close the incremental route of the last timing
# The placer keeps the fill of its own last call as occupied after remove_fillers,
# and then fills nothing. A legalization with every cell locked moves no cell and
# renews its view of the rows.
global_route -end_incremental
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $platform(fill_cells)
check_placement -verbose
global_connect

# Check that the rows are filled
set fill_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $platform(fill_cells) } {
    incr fill_count
  }
}
if { $fill_count == 0 } {
  utl::error FLW 66 "no fill cell in the final rows"
}
puts "eco: $fill_count fill cells in the final rows"

# Report the final timing on its extraction
flow_report_timing 6_final_extracted
flow_report_hold 6_final_extracted

# Save the final design and drop the round files
flow_save 6_final
write_def $flow_dir/6_final.def
puts "saved $flow_dir/6_final.def"
foreach file [glob -nocomplain $flow_dir/eco_round.*] {
  file delete $file
}
