# Coypu-HCU low-power build settings

# The speed grade's settings, then what this build changes
source flow/coypu_hcu_125/setup.tcl

# Sources
set design(netlist) build/lp/synth/coypu_hcu.v

# Outline and pins, copied from release 1.0's floorplan as in the speed grade
set floorplan(reference_pins) build/lp/flow/reference_pins.tcl

# Repair
# The speed grade's removal of repair-buffer chains is left off, so that the
# repair runs as in release 1.0 and any chain stays in the database.
set repair(chain_limit) 1000000

# Setup margins, release 1.0's
set place(setup_margin) 0.1
set repair(setup_margin) 0.45
set route(setup_margin) 0.3

# Clock tree
# The gates whose registers lie in both lane bands stay beside the taps. Every
# other gate is fed from a gate tap of its band, placed this far east of the
# trunk's taps.
set cts(central_gates) {u_datapath.u_clock_gate.* u_regs.u_clock_gate.*}
set cts(gate_tap_step) 15.0

# Gated registers are balanced on the mean arrival of the group at this
# quantile, so that the few deepest trees set the insertion delay and the rest
# are delayed ahead of their gates by short chains of small buffers.
set cts(balance_quantile) 0.9
set cts(balance_buffer) sg13g2_buf_2
set cts(buffer_distance) 200

# Global route and ECO
# The repair leaves 40 % of each slew limit free. With 20 %, run R62's routed
# layout read 0.60 to 0.70 ns at three SRAM inputs against their 0.6 ns limit,
# on long nets that the global-route estimate had under 0.48 ns, and the ECO's
# repair on the routed layout found nothing to mend.
set route(slew_margin) 40

# The SRAM clocks are placed 0.05 ns ahead of the register mean. With release
# 1.0's 0.1 ns, run R62's extracted layout read leads of 0.221 and 0.206 ns,
# over the 0.2 ns that the clock check allows.
set cts(macro_lead) 0.05
