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
    read_spef $spef_file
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
  puts $handle [format "%s\t%.4f" $pin [get_property $path slack]]
  incr count
}
close $handle
if { $count == 0 } {
  stop "no timed endpoints"
}
report_wns
report_tns
puts "stage: wrote $count endpoint slacks to $slack_file"
