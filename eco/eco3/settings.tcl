# Release 1.3 ECO settings

# Register file whose nearest spare flip-flop becomes HIST_FREEZE
# Its clock comes from a leaf of the register file's gated clock and its reset
# from a core reset net of the register file, each with room for one more load.
set eco_register(name) freeze
set eco_register(registers) u_regs.*
set eco_register(clock_gate) u_regs.u_clock_gate.u_cell
set eco_register(max_fanout) 8
set eco_register(data) =freeze_next

# Spare gates, as function, spare kind, anchor and connections
# The nearest free spare of the kind to the anchor cells is used. A connection
# names a net by a pin that is on it in release 1.2's netlist (INSTANCE/PIN) or
# by a net of the change itself (=NAME). An output that names a release 1.2 pin
# takes over that pin's net from its old driver, which is left unloaded.
# The mux takes register_write_data[2] at the input of wire8156, 75 um away,
# because a wire from the bridge's register broke the Metal4 antenna ratio at
# the mux, and a new load on the buffer's output net had that net rerouted into
# another violation. The finish strobe comes from the input of fanout377, whose
# output net already has 8 loads.
set eco_gates {
  freeze_next   mux2  {=freeze}                      {S eco1_17/Y A0 wire8156/A A1 =freeze X =freeze_next}
  freeze_north  buf   {=freeze}                      {A =freeze X =freeze_north}
  freeze_south  buf   {=freeze}                      {A =freeze X =freeze_south}
  ctrl_select   nand2 {u_bridge.response_data[2]}    {A eco1_16/Y B =freeze_north Y =ctrl_select_n}
  ctrl_read     nor2  {u_bridge.response_data[2]}    {A =ctrl_select_n B eco1_133/Y Y =ctrl_read}
  ctrl_bit2     o21ai {_37510_}                      {A1 _37510_/B A2 =ctrl_read B1 fanout377/A Y _37510_/Y}
  id_select     nor2  {u_bridge.response_data[6]}    {A eco1_134/Y B eco1_133/Y Y =id_select}
  id_bit6       o21ai {_37436_}                      {A1 _37436_/B A2 =id_select B1 fanout377/A Y _37436_/Y}
  lane1_valid_n inv   {u_datapath.u_lane1.fetch_valid} {A u_datapath.u_lane1.fetch_valid/Q Y =lane1_valid_n}
  lane1_count   nor2  {_34769_}                      {A =lane1_valid_n B =freeze_north Y =lane1_count}
  lane0_valid_n inv   {u_datapath.u_lane0.fetch_valid} {A u_datapath.u_lane0.fetch_valid/Q Y =lane0_valid_n}
  lane0_count   nor2  {_33355_}                      {A =lane0_valid_n B =freeze_south Y =lane0_count}
}

# Release 1.2 input pins moved to another net
# eco1_150/B1 drops the ID term of bit 5 (revision 1) and keeps the table-path
# select, and each lane's count enable takes the frozen hit valid.
set eco_rewire {
  eco1_150/B1 eco1_133/Y
  _34769_/B   =lane1_count
  _33355_/B   =lane0_count
}
