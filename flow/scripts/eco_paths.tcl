# Worst paths through the ECO's new logic

source flow/lib/flow.tcl
source flow/coypu_hcu/setup.tcl

# Read the ECO's layout at one corner with the sign-off extraction
set corner $::env(PATHS_CORNER)
set mode [file rootname [file tail $::env(SDC)]]
flow_read_platform $corner
read_db $::env(PATHS_DB)
read_spef -corner $corner $::env(PATHS_SPEF)
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Collect the output pins of the new cells
set new_pins {}
foreach cell [get_cells -quiet $::env(PATHS_CELLS)] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    lappend new_pins $pin
  }
}
if { [llength $new_pins] == 0 } {
  utl::error FLW 90 "no output pin of a new cell matches $::env(PATHS_CELLS)"
}
puts "paths: [llength $new_pins] output pins of new cells, $mode mode, $corner corner"

# Report the worst setup and hold paths through them
set delay [expr { $corner eq "fast" ? "min" : "max" }]
set handle [open $::env(PATHS_REPORT) w]
puts $handle "# $mode mode, $corner corner, path delay $delay, through the new cells ($::env(PATHS_CELLS))"
set paths [find_timing_paths -through $new_pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if { [llength $paths] == 0 } {
  utl::error FLW 91 "no timed path through the new cells"
}
foreach path $paths {
  set line [format "%-8.3f %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  puts $handle $line
  puts "paths: $line"
}
close $handle
report_checks -through $new_pins -path_delay $delay -fields {slew cap fanout} -digits 3 >> $::env(PATHS_REPORT)
puts "paths: wrote $::env(PATHS_REPORT)"
