# Coypu-HCU hand-off views

source flow/lib/flow.tcl
source flow/coypu_hcu/setup.tcl

# Read the final design at one corner
# Each corner's Liberty comes from a session of its own: with several corners
# loaded, the fast view would take the slow corner's delays. The constraint
# warnings are kept beside the views, so that a trial folder leaves the flow's
# reports alone.
set corner $::env(VIEW_CORNER)
set view_dir [expr { [info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views" }]
set report_dir $view_dir/reports
file mkdir $view_dir
flow_read_platform $corner
read_db $flow_dir/6_final.odb

# Write the abstract and the netlist, then stop
if { [info exists ::env(VIEW_ABSTRACT)] } {
  write_abstract_lef -bloat_occupied_layers $view_dir/coypu_hcu.lef
  write_verilog -remove_cells $platform(fill_cells) $view_dir/coypu_hcu.v
  puts "views: wrote $view_dir/coypu_hcu.lef and $view_dir/coypu_hcu.v"
  exit
}

# Write one mode's constraints as applied, then stop
# The mode is named after its SDC file, so constraints/shift.sdc gives coypu_hcu.shift.sdc.
if { [info exists ::env(VIEW_CONSTRAINTS)] } {
  set mode [file rootname [file tail $::env(SDC)]]
  flow_read_parasitics 6_final
  set ::clock_tree_built 1
  flow_read_sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $view_dir/coypu_hcu.$mode.sdc
  puts "views: wrote $view_dir/coypu_hcu.$mode.sdc from $::env(SDC)"
  exit
}

# Leave the ports' driving cells out of the timing model
# write_timing_model adds a port's driving cell to every arc from it, which would
# make the block's hold look better at the level above than flat timing reads it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } {}

# Time the functional mode on the extracted parasitics
set parasitics [flow_read_parasitics 6_final]
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]

# Read the parasitics again after the constraints
# The timer keeps the nets reduced as they were when the SPEF was read, so the
# output loads that the constraints set would otherwise be counted twice.
read_spef -corner $corner [dict get $parasitics $corner]

# Write the corner's timing model and parasitics
write_timing_model -library_name coypu_hcu_$corner $view_dir/coypu_hcu_$corner.lib
file copy -force [dict get $parasitics $corner] $view_dir/coypu_hcu_$corner.spef
puts "views: wrote $view_dir/coypu_hcu_$corner.lib and $view_dir/coypu_hcu_$corner.spef"
