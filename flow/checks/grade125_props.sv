// Speed grade pipeline proofs

// Stand in for the memory wrappers with free read data
module hcu_ram_2p512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  (* anyseq *) logic [31:0] free_data;
  assign read_data = free_data;

endmodule

module hcu_ram_1p512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  (* anyseq *) logic [31:0] free_data;
  assign read_data = free_data;

endmodule

module hcu_ram_1p64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  (* anyseq *) logic [63:0] free_data;
  assign read_data = free_data;

endmodule

// The hit's segment and offset equal release 1.3's compare-then-subtract form
module grade125_offset_props (
  input logic [14:0] in_tot,
  input logic [14:0] threshold1,
  input logic [14:0] threshold2,
  input logic [14:0] threshold3,
  input logic [1:0]  segment,
  input logic [14:0] offset
);

  logic [1:0]  released_segment;
  logic [14:0] lower_threshold;

  always_comb begin
    if (in_tot >= threshold3) begin
      released_segment = 2'd3;
      lower_threshold = threshold3;
    end else if (in_tot >= threshold2) begin
      released_segment = 2'd2;
      lower_threshold = threshold2;
    end else if (in_tot >= threshold1) begin
      released_segment = 2'd1;
      lower_threshold = threshold1;
    end else begin
      released_segment = 2'd0;
      lower_threshold = 15'd0;
    end
    segment_as_released: assert (segment == released_segment);
    offset_as_released: assert (offset == 15'(in_tot - lower_threshold));
  end

endmodule

// The divider starts only for a channel that is not uniform
module grade125_divider_props (
  input logic divider_start,
  input logic uniform
);

  always_comb begin
    reciprocal_only: assert (!(divider_start && uniform));
  end

endmodule

// Every valid of the center pipeline is low while the core reset is asserted
module grade125_center_props (
  input logic rst_n,
  input logic partial_valid,
  input logic center_valid
);

  always_comb begin
    if (!rst_n) begin
      partial_cleared: assert (!partial_valid);
      center_cleared: assert (!center_valid);
    end
  end

endmodule

// The registered decode equals the decode of the copied fields after each start
module grade125_decode_props (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [15:0] access_address,
  input logic        access_write,
  input logic        access_table
);

  logic started = 1'b0;
  logic loaded = 1'b0;

  // Start from reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (start) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    if (loaded) begin
      decode_registered: assert (access_table == ((access_address[13:10] != 4'd0) && !(access_write && !access_address[2])));
    end
  end

endmodule

// Bind only the module of the task
`ifdef OFFSET
bind hcu_lane grade125_offset_props offset_check (.*);
`endif
`ifdef DIVIDER
bind hcu_rebuild grade125_divider_props divider_check (.*);
`endif
`ifdef CENTER
bind hcu_center grade125_center_props center_check (.*);
`endif
`ifdef DECODE
bind hcu_bridge grade125_decode_props decode_check (.*);
`endif
