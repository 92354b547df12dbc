# Coypu-HCU functional mode, 125 MHz speed grade

# Clocks
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -hold 0.6 [get_clocks hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]

# Test controls
# Hold test mode low in functional operation, which keeps the core reset synchronizer and the memories in use.
set_case_analysis 0 [get_ports test_mode]
# Hold the scan enable low in functional operation, so the scan muxes select the functional data.
set_case_analysis 0 [get_ports scan_en]

# Ports and crossings
source [file join [file dirname [info script]] common.sdc]

# Hit outputs, clk
# Count the outputs from the clock pin, so the output registers carry their own insertion delay.
set hit_outputs [get_ports {out0_* out1_*}]
set_output_delay -clock clk -min 0.0 $hit_outputs
set_output_delay -clock clk -max 3.9 $hit_outputs
