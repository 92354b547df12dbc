# Register and clock-gate pins whose fan-in the change alters
u_regs.irq_level/D
u_regs.u_clock_gate.u_cell/GATE
u_bridge.response_data[1]/D
u_bridge.response_data[5]/D
