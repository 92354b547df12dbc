# Worst paths with cell locations

source flow/lib/flow.tcl
source flow/coypu_hcu/setup.tcl

set database $::env(PATHS_DB)
set spef(slow) $::env(PATHS_SPEF_SLOW)
set spef(fast) $::env(PATHS_SPEF_FAST)
set report_file $::env(PATHS_REPORT)
set report_dir [file dirname $report_file]
set path_count 10

proc stop { text } {
  puts "paths: FAIL $text"
  exit 1
}

# Read both corners with the given parasitics
foreach file [list $database $spef(slow) $spef(fast) $::env(SDC)] {
  if { ![file exists $file] } {
    stop "$file does not exist"
  }
}
puts "paths: reading $database with $spef(slow) and $spef(fast)"
flow_read_platform {slow fast}
read_db $database
foreach corner {slow fast} {
  if { ![regexp -line {^\*DIVIDER\s+(\S)} [exec head -c 4096 $spef($corner)] -> divider] } {
    stop "$spef($corner) has no divider line"
  }
  sta::set_path_divider $divider
  read_spef -corner $corner $spef($corner)
  sta::set_path_divider /
}
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the center of a pin's cell in um, or of the pin itself on a port or a macro
proc pin_location { pin } {
  global block dbu
  if { [$pin is_top_level_port] } {
    set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  } elseif { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc pin_cell { pin } {
  if { [$pin is_top_level_port] } {
    return [list [get_full_name $pin] port]
  }
  set instance [$pin instance]
  return [list [get_full_name $instance] [get_property $instance ref_name]]
}

proc distance { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

# Describe one path: its cells in order with their locations, box and length, and
# where its delay goes
# A step from a driver pin to a load pin is a net, every other step is a cell. The wire
# capacitance is summed over the nets that the path's drivers see at the given corner.
proc describe_path { path corner min_max } {
  set points [get_property $path points]
  set cells {}
  set nets 0.0
  set buffers 0.0
  set delay_cells 0.0
  set wire_cap 0.0
  set pin_cap 0.0
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    lassign [pin_cell $pin] name master
    if { $previous != {} } {
      lassign $previous previous_pin previous_arrival previous_name
      set step [expr { $arrival - $previous_arrival }]
      if { [$previous_pin is_driver] && [$pin is_load] } {
        set nets [expr { $nets + $step }]
      } elseif { $previous_name == $name && [string match sg13g2_buf_* $master] } {
        set buffers [expr { $buffers + $step }]
      } elseif { $previous_name == $name && [string match sg13g2_dlygate* $master] } {
        set delay_cells [expr { $delay_cells + $step }]
      }
    }
    if { [$pin is_driver] } {
      set net [expr { [$pin is_top_level_port] ? [get_nets [get_full_name $pin]] : [get_nets -of_objects $pin] }]
      if { $net == "NULL" || $net == "" } {
        stop "no net on [get_full_name $pin]"
      }
      set wire_cap [expr { $wire_cap + [$net wire_capacitance $corner $min_max] }]
      set pin_cap [expr { $pin_cap + [$net pin_capacitance $corner $min_max] }]
    }
    set previous [list $pin $arrival $name]
    if { [llength $cells] == 0 || [lindex $cells end 0] != $name } {
      lappend cells [list $name $master {*}[pin_location $pin] $arrival]
    }
  }
  set xs [lmap cell $cells { lindex $cell 2 }]
  set ys [lmap cell $cells { lindex $cell 3 }]
  set length 0.0
  for { set index 1 } { $index < [llength $cells] } { incr index } {
    set length [expr { $length + [distance [lrange [lindex $cells [expr { $index - 1 }]] 2 3] [lrange [lindex $cells $index] 2 3]] }]
  }
  set data [expr { [get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] }]
  return [dict create cells $cells length $length data $data nets $nets buffers $buffers delay_cells $delay_cells \
    wire_cap [sta::capacitance_sta_ui $wire_cap] pin_cap [sta::capacitance_sta_ui $pin_cap] \
    box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]
}

# Write a path's summary lines and cells
proc write_path { report description } {
  dict with description {
    puts $report [format "    box %.1f %.1f to %.1f %.1f um, %.0f um from cell to cell, %d cells" {*}$box $length [llength $cells]]
    puts $report [format "    data %.3f ns: nets %.3f ns, buffers %.3f ns, delay cells %.3f ns; wire %.3f pF of %.3f pF driven (%.0f %%)" \
      $data $nets $buffers $delay_cells $wire_cap [expr { $wire_cap + $pin_cap }] \
      [expr { 100.0 * $wire_cap / max($wire_cap + $pin_cap, 1e-9) }]]
    foreach cell $cells {
      puts $report [format "      %-56s %-24s %8.2f %8.2f  %7.3f ns" {*}$cell]
    }
  }
}

# Give the clock latency at a launching register
# A pin's late arrival is the latest over the loaded corners, which is the slow one, and
# its early arrival the earliest, the fast one, so each matches its check's corner. The
# lookup updates arrivals and leaves earlier path ends unusable, so it comes last.
proc launch_latency { start_name check } {
  set start [get_pins -quiet $start_name]
  if { [llength $start] != 1 } {
    return "none (port)"
  }
  set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
  if { [llength $clock_pin] != 1 } {
    return "none (no clock pin)"
  }
  return [format "%.3f ns" [get_property $clock_pin [expr { $check == "setup" ? "arrival_max_rise" : "arrival_min_rise" }]]]
}

proc clock_name { clock } {
  expr { $clock == "NULL" ? "none" : [get_name $clock] }
}

# Write the worst endpoints of one check at one corner
proc report_worst { report check corner } {
  global path_count
  set path_delay [expr { $check == "setup" ? "max" : "min" }]
  set paths [lrange [lsort -real -command { apply { { a b } {
    expr { [get_property $a slack] < [get_property $b slack] ? -1 : 1 } } } } \
    [find_timing_paths -path_delay $path_delay -scenes $corner -sort_by_slack -group_path_count $path_count \
      -endpoint_path_count 1]] 0 [expr { $path_count - 1 }]]
  if { [llength $paths] == 0 } {
    stop "no $check paths at the $corner corner"
  }
  set entries {}
  foreach path $paths {
    lappend entries [dict create slack [get_property $path slack] start [get_full_name [get_property $path startpoint]] \
      end [get_full_name [get_property $path endpoint]] start_clock [clock_name [get_property $path startpoint_clock]] \
      end_clock [clock_name [get_property $path endpoint_clock]] capture [sta::time_sta_ui [$path target_clk_delay]] \
      start_arrival [get_property [lindex [get_property $path points] 0] arrival] \
      required [sta::time_sta_ui [$path data_required_time]] arrival [sta::time_sta_ui [$path data_arrival_time]] \
      description [describe_path $path $corner $path_delay]]
  }

  puts $report "Worst $check endpoints at the $corner corner"
  puts $report ""
  set rank 0
  foreach entry $entries {
    incr rank
    dict with entry {
      puts $report [format "%2d  slack %+.3f ns  %s -> %s  (%s to %s), required %.3f ns, arrival %.3f ns" $rank $slack \
        $start $end $start_clock $end_clock $required $arrival]
      puts $report [format "    clock latency %s at launch, %.3f ns at capture; arrival %.3f ns at the start point" \
        [launch_latency $start $check] $capture $start_arrival]
      write_path $report $description
      puts [format "paths: %s %s %d: %+.3f ns %s -> %s" $corner $check $rank $slack $start $end]
    }
  }
  puts $report ""
  return [lindex $entries 0]
}

set report [open $report_file.part w]
puts $report "Worst paths of $database"
puts $report "parasitics $spef(slow) (slow) and $spef(fast) (fast), constraints $::env(SDC), clocks propagated"
puts $report "locations are cell centers in um (pin centers on ports and macros), each with its arrival in ns"
puts $report "a path starts at its register's output pin"
puts $report ""
set worst_setup [report_worst $report setup slow]
set worst_hold [report_worst $report hold fast]

# Place the start register of each worst path among its loads and its own inputs
foreach {worst check} [list $worst_setup setup $worst_hold hold] {
  set output_pin [get_pins -quiet [dict get $worst start]]
  if { [llength $output_pin] != 1 } {
    puts $report "The worst $check path starts at a port."
    puts $report ""
    continue
  }
  set register [get_cells -of_objects $output_pin]
  set register_location [pin_location $output_pin]
  puts $report [format "Start register of the worst %s path: %s (%s) at %.2f %.2f um" $check [get_full_name $register] \
    [get_property $register ref_name] {*}$register_location]

  # Measure the distance to every load of the register's output
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $output_pin]] {
    if { [$pin is_load] } {
      lappend loads [list [get_full_name $pin] [distance $register_location [pin_location $pin]]]
    }
  }
  set loads [lsort -real -index 1 $loads]
  puts $report [format "  %s drives %d loads, %.0f to %.0f um away (Manhattan, between cell centers)" \
    [get_full_name $output_pin] [llength $loads] [lindex $loads 0 1] [lindex $loads end 1]]
  foreach load $loads {
    puts $report [format "    %-60s %6.0f um" {*}$load]
  }

  # Find the path's first cell that is not a buffer
  foreach cell [lrange [dict get $worst description cells] 1 end] {
    lassign $cell name master x y arrival
    if { ![string match sg13g2_buf_* $master] } {
      puts $report [format "  first cell on the path that is not a buffer: %s (%s) at %.2f %.2f um, %.0f um away, reached %.3f ns after the start" \
        $name $master $x $y [distance $register_location [list $x $y]] [expr { $arrival - [dict get $worst start_arrival] }]]
      break
    }
  }

  # Time the paths into the register at both corners
  foreach pin [get_pins -of_objects $register -filter "direction == input && is_register_clock == 0"] {
    foreach {corner path_delay} {slow max fast min} {
      set input_path [lindex [find_timing_paths -to $pin -path_delay $path_delay -scenes $corner -group_path_count 1] 0]
      if { $input_path == "" } {
        continue
      }
      set from [get_property [lindex [get_property $input_path points] 0] pin]
      puts $report [format "  into %s, %s at %s: slack %+.3f ns from %s, required %.3f ns, arrival %.3f ns" \
        [get_full_name $pin] [expr { $path_delay == "max" ? "setup" : "hold" }] $corner [get_property $input_path slack] \
        [get_full_name $from] [sta::time_sta_ui [$input_path data_required_time]] [sta::time_sta_ui [$input_path data_arrival_time]]]
      write_path $report [describe_path $input_path $corner $path_delay]
    }
  }
  puts $report ""
}
close $report
file rename -force $report_file.part $report_file
puts "paths: wrote $report_file"
