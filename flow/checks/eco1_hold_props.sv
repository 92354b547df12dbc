// Register file hold proof

// Replace the gate by a wire, so every flop loads at every clk edge. In a cycle
// that the real gate skips, the asserts below (and for irq_level the enable's own
// term) make that load equal a hold, so the model reaches only the gated states.
module hcu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

module eco1_hold_props (
  input logic        clk,
  input logic        rst_n,
  input logic        register_write,
  input logic        rebuild_done,
  input logic        timeout,
  input logic        irq_level,
  input logic        irq_enable,
  input logic        full_irq_enable,
  input logic        done,
  input logic        start_ignored,
  input logic        timeout_flag,
  input logic [31:0] staged_word,
  input logic [33:0] window0,
  input logic [33:0] window1,
  input logic [44:0] thresholds0,
  input logic [44:0] thresholds1,
  input logic [21:0] min_count
`ifdef HIST_FREEZE
  ,
  input logic        hist_freeze
`endif
);

  logic        started = 1'b0;
  logic        quiet;
  logic        was_quiet;
  logic        previous_irq_level;
  logic        previous_irq_enable;
  logic        previous_full_irq_enable;
  logic        previous_done;
  logic        previous_start_ignored;
  logic        previous_timeout_flag;
  logic [31:0] previous_staged_word;
  logic [33:0] previous_window0;
  logic [33:0] previous_window1;
  logic [44:0] previous_thresholds0;
  logic [44:0] previous_thresholds1;
  logic [21:0] previous_min_count;
`ifdef HIST_FREEZE
  logic        previous_hist_freeze;
`endif

  // Start from reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Cycles in which only a level change can open the gate
  assign quiet = !(register_write || rebuild_done || timeout || !rst_n);

  // Keep last cycle's values
  always_ff @(posedge clk) begin
    started <= 1'b1;
    was_quiet <= quiet;
    previous_irq_level <= irq_level;
    previous_irq_enable <= irq_enable;
    previous_full_irq_enable <= full_irq_enable;
    previous_done <= done;
    previous_start_ignored <= start_ignored;
    previous_timeout_flag <= timeout_flag;
    previous_staged_word <= staged_word;
    previous_window0 <= window0;
    previous_window1 <= window1;
    previous_thresholds0 <= thresholds0;
    previous_thresholds1 <= thresholds1;
    previous_min_count <= min_count;
`ifdef HIST_FREEZE
    previous_hist_freeze <= hist_freeze;
`endif
  end

  // Check that a quiet cycle loaded every flop with its own value
  // Skip a cycle in which rst_n has fallen since, because the reset clears the
  // flops without a clock edge.
  always_comb begin
    if (started && was_quiet && rst_n) begin
      irq_enable_held: assert (irq_enable == previous_irq_enable);
      full_irq_enable_held: assert (full_irq_enable == previous_full_irq_enable);
      done_held: assert (done == previous_done);
      start_ignored_held: assert (start_ignored == previous_start_ignored);
      timeout_flag_held: assert (timeout_flag == previous_timeout_flag);
      staged_word_held: assert (staged_word == previous_staged_word);
      window0_held: assert (window0 == previous_window0);
      window1_held: assert (window1 == previous_window1);
      thresholds0_held: assert (thresholds0 == previous_thresholds0);
      thresholds1_held: assert (thresholds1 == previous_thresholds1);
      min_count_held: assert (min_count == previous_min_count);
`ifdef HIST_FREEZE
      hist_freeze_held: assert (hist_freeze == previous_hist_freeze);
`endif
    end
  end

  // Reach a quiet cycle that changes the interrupt level
  always_comb begin
    level_changed_quietly: cover (started && was_quiet && rst_n && irq_level != previous_irq_level);
  end

endmodule

bind hcu_regs eco1_hold_props hold (.*);
