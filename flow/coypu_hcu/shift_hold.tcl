# Coypu-HCU scan shift hold repair

source flow/lib/flow.tcl
source flow/coypu_hcu/setup.tcl

# Read the repaired tree at the slow and fast corners
flow_read_platform {slow fast}
read_db $flow_dir/4_2_cts_repair.odb
flow_set_layers
set_routing_layers -signal $platform(signal_layers) -clock $cts(layers)
set_dont_use $platform(dont_use)
estimate_parasitics -placement

# Time the shift mode against the built tree
# The scan enable is free in shift, so the chains, the scan ports and the enable
# itself are timed; the functional paths were repaired in the stage before.
set ::env(SDC) constraints/shift.sdc
set ::clock_tree_built 1
flow_read_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow_report_hold 4_cts_shift_before_repair

# Repair hold at both corners with the hold cells alone
flow_repair_hold $repair(hold_margin)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the new cells
global_connect

flow_report_timing 4_cts_shift
flow_report_hold 4_cts_shift
flow_save 4_cts
