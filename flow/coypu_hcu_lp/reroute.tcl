# Coypu-HCU low-power build reroute of open extracted nets

source flow/lib/flow.tcl
source flow/coypu_hcu_lp/setup.tcl

# Find the nets whose extraction leaves a pin unconnected
# The router's trace of R66's final layout found no open, but the extraction
# left one input of a spare gate off its tie net, where the route reached the
# pin only through a patch that the extractor drops. Such a net is routed again.
proc find_islands { round } {
  global flow_dir report_dir
  set spef $flow_dir/reroute_$round.spef
  exec env EXTRACT_DB=$flow_dir/6_final.odb EXTRACT_SPEF=$spef \
    EXTRACT_RULES=$::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
    openroad -no_init -threads $::env(THREADS) -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
  set list $report_dir/6_final_islands_$round.txt
  exec python3 flow/scripts/spef_islands.py --spef $spef --out $list >@ stdout 2>@ stderr
  file delete $spef
  set handle [open $list r]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $names {}]
}

flow_read_platform {slow typical fast}
set names [find_islands 0]
if { [llength $names] == 0 } {
  puts "reroute: no net with an unconnected pin, 6_final.odb kept as it is"
  exit
}

# Route the open nets again
read_db $flow_dir/6_final.odb
flow_set_layers
set_routing_layers -signal $route(layers) -clock $route(clock_layers)
flow_open_over_inner_macros $route(crossing_layer) $floorplan(halo) $route(crossing_adjustment)
set_dont_use $platform(dont_use)
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 70 "reroute: net $name not found"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "reroute: routing $name again"
}
global_route -end_incremental
detailed_route -output_drc $report_dir/6_final_reroute_drc.rpt -droute_end_iter $eco(route_iterations) -verbose 1
filler_placement $platform(fill_cells)
check_placement -verbose
global_connect

flow_save 6_final
write_def $flow_dir/6_final.def
puts "saved $flow_dir/6_final.def"

# Check the rerouted layout
set left [find_islands 1]
if { [llength $left] > 0 } {
  utl::error FLW 71 "reroute: [llength $left] nets still leave a pin unconnected: [join [lrange $left 0 4] {, }]"
}
puts "reroute: every net's extraction reaches all of its pins"
