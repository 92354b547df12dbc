# Coypu-HCU block settings

# Design
set design(top) coypu_hcu
set design(lanes) {0 1}
set design(lane_path) u_datapath.u_lane
set design(row) {u_hist_ram u_ctab_ram0 u_ctab_ram1}
set design(coefficients) u_coef_ram
set design(macro_leaf) u_macro
set design(macro_masters) RM_IHPSG13_*

# Outline
set floorplan(utilization) 0.52
set floorplan(aspect) 1.3
set floorplan(margin) 20.0

# Macro rows and keep-outs
set floorplan(channel) 25.0
set floorplan(halo) 13.0
set floorplan(back_gap) 3.78
set floorplan(min_free_edge) 100.0
set floorplan(crossing_channel) 250.0

# Pin plan
set pins(west_south) {hit0_valid hit0_data[*]}
set pins(west_north) {hit1_valid hit1_data[*]}
set pins(east_south) {out0_valid out0_data[*]}
set pins(east_north) {out1_valid out1_data[*]}
set pins(north) {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hrdata[*] hreadyout hresp irq}
set pins(south) {rst_n test_mode scan_en scan_in[*] scan_out[*]}
set pins(corner) clk
set pins(min_distance) 2

# Power grid
set grid(rail_width) 0.44
set grid(metal5_width) 2.2
set grid(metal5_pitch) 37.8
set grid(metal5_offset) 9.45
set grid(macro_metal5_width) 2.2
set grid(macro_metal5_pitch) 15.12
set grid(macro_metal5_offset) 3.78
set grid(top_width) 3.28
set grid(top_pitch) 75.44
set grid(top_offset) 18.04

# Wire parasitics
# Sign-off's slow and fast extractions scale the nominal capacitance by 1.12 and 0.88
# and keep the resistance.
set extraction(wire_rc) flow/coypu_hcu/wire_rc.tcl
set extraction(layers) {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set extraction(vias) {Via1 Via2 Via3 Via4 TopVia1}
set extraction(scale) {slow 1.12 typical 1.0 fast 0.88}

# Placement
# Each stage's setup margin covers the largest optimism of its near-critical
# endpoints on run R24's routed layout before the ECO (runs/setup_margin.rst).
set place(density) 0.55
set place(pad) 1
set place(port_register_gap) 4.0
set place(setup_margin) 0.1

# Global route adjustments, read by the routability-driven placer too
array set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock tree
set cts(layers) Metal3-Metal5
set cts(cluster_size) 8
set cts(cluster_diameter) 60
set cts(buffer_distance) 100
set cts(balancing_buffers) delaybuf_*
set cts(macro_lead) 0.1
set cts(macro_tolerance) 0.05

# Repair after the tree
set repair(setup_margin) 0.45
set repair(hold_margin) 0.1

# Global route
set route(setup_margin) 0.3
set route(antenna_margin) 10
set route(end_iteration) 40
set route(antenna_rounds) 3

# Timing ECO on the routed design
set eco(rounds) 4
set eco(setup_margin) 0.05
set eco(hold_margin) 0.05
# A round is clean only with this much hold left. In run R26 a round repaired
# hold to 0.05 ns on its estimate, and the next extraction read 0.003 ns.
set eco(hold_floor) 0.02
set eco(hold_cell_setup) 0.5
set eco(route_iterations) 20
set eco(route_attempts) 3
set route(layers) Metal2-TopMetal1
set route(clock_layers) Metal2-Metal5
set route(crossing_layer) TopMetal1
set route(crossing_adjustment) 1.0
set route(macro_obstruction_inset) 1.0
set cts(tap_offset) 30.0
set cts(gate_master) sg13g2_slgcp_*
set cts(gate_spacing) 20.0
set cts(balance_buffer) sg13g2_buf_4
set cts(balance_tolerance) 0.06
set cts(flop_masters) sg13g2_sdf*
set route(repair_rounds) 2
set route(slew_margin) 20
set route(cap_margin) 20
