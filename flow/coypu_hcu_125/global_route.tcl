# Coypu-HCU 125 MHz speed grade global route

source flow/lib/flow.tcl
source flow/coypu_hcu_125/setup.tcl
source flow/coypu_hcu_125/repair.tcl

# Read the tree at every corner
# The typical corner is loaded for the SRAM input pins, whose slew limit is
# tightest there.
flow_read_platform {slow typical fast}
read_db $flow_dir/4_cts.odb
flow_set_layers
set_dont_use $platform(dont_use)
estimate_parasitics -placement
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]

# Keep signals off TopMetal1
# Nets between the lane bands cross the center line in the crossing channel and
# west of the center tables on Metal2 and Metal4. TopMetal1 is adjusted to no
# capacity over the inner macros and elsewhere, so that only what the router
# finds at the regions' edges and the antenna jumpers use it. The clock taps keep
# every tree branch inside its band.
set_routing_layers -signal $route(layers) -clock $route(clock_layers)
flow_open_over_inner_macros $route(crossing_layer) $floorplan(halo) $route(crossing_adjustment)

# Keep Metal4 off the center-line tables
# Their supply pins run on Metal4 between obstructions that leave gaps, and wires
# dropped from TopMetal1 into those gaps shorted to the pins in detailed routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr { round($route(macro_obstruction_inset) * $dbu) }]
foreach inst [$block getInsts] {
  set outline [$inst getBBox]
  set core [$block getCoreArea]
  if { [[$inst getMaster] isBlock] && [$outline yMin] > [$core yMin] && [$outline yMax] < [$core yMax] } {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal4] [expr { [$outline xMin] + $inset }] \
      [expr { [$outline yMin] + $inset }] [expr { [$outline xMax] - $inset }] [expr { [$outline yMax] - $inset }]
    puts "route: Metal4 obstruction over [$inst getName]"
  }
}

# Route and report congestion
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report_timing 5_1_grt_before_repair
flow_report_hold 5_1_grt_before_repair

# Repair slew, capacitance and setup on the routed estimate
# A second round repairs the nets that the first round's buffers rerouted.
# Margins on slew and capacitance leave room for the extracted wires.
for { set round 1 } { $round <= $route(repair_rounds) } { incr round } {
  flow_repair_design $route(slew_margin) $route(cap_margin)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_design_$round.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $route(setup_margin) -skip_pin_swap
  grade_remove_buffer_chains $repair(chain_limit)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_setup_$round.rpt
  estimate_parasitics -global_routing
  flow_report_timing 5_1_grt_round_$round
}

# Repair hold at both corners
flow_repair_hold $repair(hold_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_hold.rpt

# Put an antenna diode beside each SRAM input, route and repair once more
# check_antennas judges an SRAM by its LEF alone (flow/coypu_hcu/macro_diodes.tcl).
source flow/coypu_hcu/macro_diodes.tcl
macro_diode_global_route $report_dir/5_1_grt_macro_diodes.rpt

# Repair antennas with a ratio margin
repair_antennas [lindex $platform(antenna_cell) 0] -iterations 5 -ratio_margin $route(antenna_margin)
check_placement -verbose
check_antennas -report_file $report_dir/5_1_grt_antennas.rpt
global_connect

estimate_parasitics -global_routing
flow_report_clocks 5_1_grt
flow_report_timing 5_1_grt
flow_report_hold 5_1_grt
flow_save 5_1_grt
