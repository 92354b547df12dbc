# Supply currents of the placed design for the current density test

source flow/lib/flow.tcl
source flow/coypu_hcu/setup.tcl

set out $::env(GRID_OUT)
file mkdir $out

# Read the placed design at the typical corner
flow_read_platform typical
read_db $::env(GRID_DB)
flow_read_sdc
flow_set_layers
estimate_parasitics -placement

# Solve both supplies at a flat activity of 0.1
set_power_activity -global -activity 0.1 -duty 0.5
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner typical -voltage_file $out/$net.voltage.csv -enable_em -em_outfile $out/$net.current.csv
}
puts "grid case: wrote $out/VDD.current.csv and $out/VSS.current.csv"
