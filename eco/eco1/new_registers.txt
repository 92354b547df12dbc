# Registers that the change adds
u_regs.full_irq_enable
