# Coypu-HCU 125 MHz speed grade repair after the clock tree

source flow/lib/flow.tcl
source flow/coypu_hcu_125/setup.tcl
source flow/coypu_hcu_125/repair.tcl

# Read the tree at the slow and fast corners
flow_read_platform {slow fast}
read_db $flow_dir/4_1_cts.odb
flow_set_layers
set_routing_layers -signal $platform(signal_layers) -clock $cts(layers)
set_dont_use $platform(dont_use)
estimate_parasitics -placement

# Time the ports against the built tree
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow_report_timing 4_2_cts_before_repair

# Repair setup with margin for the routed wires
# Then remove the chains of buffers that the repair strings on side branches.
repair_timing -setup -setup_margin $repair(setup_margin) -skip_pin_swap
estimate_parasitics -placement
grade_remove_buffer_chains $repair(chain_limit)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Repair hold at both corners with the hold cells alone
flow_repair_hold $repair(hold_margin)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the new cells
global_connect

flow_report_clocks 4_2_cts_repair
flow_report_timing 4_2_cts_repair
flow_report_hold 4_2_cts_repair
flow_save 4_2_cts_repair
