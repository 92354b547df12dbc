// Clock gate activity probe

module hcu_gating_probe (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint cycles  = 0;
  longint enabled = 0;
  longint forced  = 0;
  longint unknown = 0;
  longint pulses  = 0;

  // Sample the enables as the latch holds them at the rising edge
  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1)
      enabled++;
    else if (enable !== 1'b0)
      unknown++;
    if (test_enable !== 1'b0)
      forced++;
  end

  // Count the edges that reach the registers
  always @(posedge gated_clk)
    pulses++;

  final
    $display("gating probe %m cycles %0d enabled %0d pulses %0d test %0d unknown %0d",
             cycles, enabled, pulses, forced, unknown);

endmodule

// Domain cycle counter on the block's clock ports
module hcu_gating_domains (
  input logic clk,
  input logic hclk
);

  longint core_cycles   = 0;
  longint fabric_cycles = 0;

  always @(posedge clk)
    core_cycles++;

  always @(posedge hclk)
    fabric_cycles++;

  final
    $display("gating domains clk %0d hclk %0d", core_cycles, fabric_cycles);

endmodule

bind hcu_clock_gate hcu_gating_probe u_gating_probe (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

bind coypu_hcu hcu_gating_domains u_gating_domains (
  .clk  (clk),
  .hclk (hclk)
);
