# Coypu-HCU 125 MHz speed grade settings

# Release 1.0's settings, then what the speed grade changes
source flow/coypu_hcu/setup.tcl

# Sources
set design(netlist) build/grade125/synth/coypu_hcu.v

# Outline and pins
# The die, core and every signal and clock pin are copied from release 1.0's
# floorplan, so that the speed grade takes the same place in the chip.
set floorplan(reference) build/flow/2_floorplan.odb
set floorplan(reference_pins) build/grade125/flow/reference_pins.tcl

# Power grid
# No macro edge may lie under a TopMetal1 strap or within this distance of one,
# because the core grid's Metal5 straps stop at the macro and a via there has no
# room (PDN-0110 in release 1.0, on the coefficient tables' west edges).
set grid(top_clearance) 2.0

# Placement
# Only the output registers are pulled to their pins. The hit input registers
# stay where the placer puts them, because their port paths have over 2 ns to
# spare and the first logic stage after them has none at 125 MHz.
set place(pulled_ports) {out0_* out1_*}
set place(pulled_buffers) {hit0_* hit1_*}

# Spare cells, release 1.2's groups and mix, placed before detailed placement
set spare(mix) {
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  mux2 sg13g2_mux2_1 1
  buf sg13g2_buf_2 2
  flop sg13g2_sdfrbpq_1 1
}
set spare(pitch) 200.0
set spare(reach) 150.0
set spare(sample_step) 10.0
set spare(tie_loads) 7

# Repair
# A chain of more repair buffers than this in a row, each driving only the
# next, is removed after each setup repair. In run R52 the repair after the
# tree strung 50 and 34 of them on the bridge's decode and left them there.
set repair(chain_limit) 4

# Setup margins
# Each covers the largest optimism of the stage's near-critical endpoints on run
# R55's routed layout before the ECO, with 0.05 ns more, rounded up to 0.05 ns:
# placement 0.233, after the tree 0.525 and at global route 0.360 ns (design
# plan, Speed grade, 125 MHz). The extra 0.05 ns is there because a larger
# margin makes repair move the near-critical endpoints whose optimism set it.
set place(setup_margin) 0.3
set repair(setup_margin) 0.6
set route(setup_margin) 0.45
