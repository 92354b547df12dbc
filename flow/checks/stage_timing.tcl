# Endpoint slack and parasitics of one stage

source flow/lib/flow.tcl

set database $::env(STAGE_DB)
set parasitics $::env(STAGE_PARASITICS)
set clocks $::env(STAGE_CLOCKS)
set slack_file $::env(STAGE_SLACK)
set spef_file [expr { [info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : "" }]
set rules [expr { [info exists ::env(STAGE_RULES)] ? $::env(STAGE_RULES) : "" }]

proc stop { text } {
  puts "stage: FAIL $text"
  exit 1
}

# Read the stage at one corner, the slow one unless named
set corner [expr { [info exists ::env(STAGE_CORNER)] ? $::env(STAGE_CORNER) : "slow" }]
if { ![file exists $database] } {
  stop "$database does not exist"
}
puts "stage: reading $database at the $corner corner, $parasitics parasitics, $clocks clocks"
source flow/coypu_hcu/setup.tcl
flow_read_platform $corner
read_db $database
flow_set_layers

# Time a built tree as the flow does
# The port budgets move to the registers' mean clock arrival once the tree is built, so the flag goes ahead of the constraints.
if { $clocks == "propagated" } {
  set ::clock_tree_built 1
}
flow_read_sdc
if { $clocks == "propagated" } {
  set_propagated_clock [all_clocks]
}

# Apply the stage's parasitics
# Extraction needs the routed wires, so a database without them stops here.
switch -glob -- $parasitics {
  placement {
    estimate_parasitics -placement {*}[expr { $spef_file != "" ? [list -spef_file $spef_file] : {} }]
  }
  global_route {
    set guides 0
    foreach net [[ord::get_db_block] getNets] {
      incr guides [llength [$net getGuides]]
    }
    if { $guides == 0 } {
      stop "$database holds no global route guides"
    }
    puts "stage: estimating from the $guides global route guides in the database"
    estimate_parasitics -global_routing {*}[expr { $spef_file != "" ? [list -spef_file $spef_file] : {} }]
  }
  extract {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getWire] != "NULL" } {
        incr routed
      }
    }
    if { $routed == 0 } {
      stop "$database has no routed signal wires to extract"
    }
    if { ![file exists $rules] } {
      stop "extraction rules $rules not found"
    }
    if { $spef_file == "" } {
      stop "extraction needs STAGE_SPEF to write to"
    }
    extract_parasitics -ext_model_file $rules
    write_spef $spef_file

    # Scale the capacitance to the corner as sign-off's extraction does
    # The kit's rules are nominal; the written SPEF stays nominal for the correlation check.
    set scale [dict get $extraction(scale) $corner]
    if { $scale != 1.0 } {
      set handle [open $spef_file r]
      set text [read $handle]
      close $handle
      if { [string first "*C_UNIT 1 PF" $text] < 0 } {
        stop "$spef_file has no '*C_UNIT 1 PF' line to scale"
      }
      set corner_spef [file rootname $spef_file].$corner.spef
      set handle [open $corner_spef w]
      puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
      close $handle
      puts "stage: capacitance scaled by $scale for the $corner corner in $corner_spef"
      read_spef $corner_spef
    } else {
      read_spef $spef_file
    }
  }
  *.spef {
    if { ![file exists $parasitics] } {
      stop "$parasitics does not exist"
    }
    read_spef $parasitics
  }
  default {
    stop "unknown parasitics $parasitics"
  }
}

# Write each endpoint's worst setup slack
set count 0
set handle [open $slack_file w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts $handle [format "%s\t%.4f" $pin $slack]
  if { $count == 0 || $slack < $worst } {
    set worst $slack
  }
  incr count
}
close $handle
if { $count == 0 } {
  stop "no timed endpoints"
}

# Write the pins of the paths near the worst one
# Each line gives the endpoint, its slack, then one pin of its worst path from
# the startpoint on, with the arrival there and the net on the pin.
if { [info exists ::env(STAGE_DETAIL)] } {
  set window $::env(STAGE_DETAIL_WINDOW)
  set limit [expr { $worst + $window }]
  set detailed 0
  set handle [open $::env(STAGE_DETAIL) w]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $limit] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set started 0
    foreach point [get_property $path points] {
      if { $point == "NULL" } {
        continue
      }
      set pin [get_property $point pin]
      if { $pin == "NULL" } {
        continue
      }
      if { !$started && [get_full_name $pin] != $start } {
        continue
      }
      set started 1
      set net [get_nets -quiet -of_objects $pin]
      puts $handle [format "%s\t%.4f\t%s\t%.4f\t%s" $endpoint $slack [get_full_name $pin] \
        [get_property $point arrival] [expr { $net in {{} NULL} ? "-" : [get_full_name $net] }]]
    }
    if { !$started } {
      stop "the path to $endpoint does not pass its startpoint $start"
    }
    incr detailed
  }
  close $handle
  puts [format "stage: wrote the paths of %d endpoints within %.2f ns of the worst (%.3f ns) to %s" \
    $detailed $window $worst $::env(STAGE_DETAIL)]
}
report_wns
report_tns
puts "stage: wrote $count endpoint slacks to $slack_file"
