// Idle state testbench

`timescale 1ns/1ps

module idle_tb;

  localparam real CLK_PERIOD  = 8.695;
  localparam real HCLK_PERIOD = 20.0;
  localparam real BUS_DRIVE   = 2.0;

  // Clocks and resets
  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  // Hit and bus inputs
  logic        hit0_valid = 1'b0;
  logic [39:0] hit0_data  = '0;
  logic        hit1_valid = 1'b0;
  logic [39:0] hit1_data  = '0;
  logic        hsel   = 1'b0;
  logic [15:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic [31:0] hwdata = '0;

  // Outputs
  logic        out0_valid;
  logic [47:0] out0_data;
  logic        out1_valid;
  logic [47:0] out1_data;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [7:0]  scan_out;

  int unsigned core_cycles = 0;
  int          idle_cycles  = 3000;
  int          check_cycles = 1000;
  string       dump_file    = "idle.vcd";

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    #3.0;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end
  always @(posedge clk)
    core_cycles <= core_cycles + 1;

  coypu_hcu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit0_valid (hit0_valid),
    .hit0_data  (hit0_data),
    .hit1_valid (hit1_valid),
    .hit1_data  (hit1_data),
    .out0_valid (out0_valid),
    .out0_data  (out0_data),
    .out1_valid (out1_valid),
    .out1_data  (out1_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hreadyout),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // One AHB transfer, answered OKAY (0) or ERROR (1)
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output bit error, output logic [31:0] read_data);
    int guard;
    @(posedge hclk);
    #(BUS_DRIVE);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    do @(posedge hclk); while (!hreadyout);
    #(BUS_DRIVE);
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = '0;
    hwrite = 1'b0;
    hwdata = write ? data : '0;
    guard  = 0;
    do begin
      @(posedge hclk);
      guard++;
      if (guard > 2000) begin
        $display("idle bench: ERROR transfer to %04h never completed", address);
        $finish;
      end
    end while (!hreadyout);
    error = hresp;
    read_data = hrdata;
    #(BUS_DRIVE);
    hwdata = '0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bit          error;
    logic [31:0] unused;
    transfer(1'b1, address, data, error, unused);
    if (error) begin
      $display("idle bench: ERROR write of %04h answered ERROR", address);
      $finish;
    end
  endtask

  // Mild coefficients as in the workload: c0, c1 and c2 small and positive
  function automatic logic [63:0] coefficient(int lane, int index);
    logic [17:0] c0;
    logic [17:0] c1;
    logic [17:0] c2;
    c0 = 18'(100 * index + 7 * lane + 1);
    c1 = 18'(40 * index + 3 * lane + 1);
    c2 = 18'(15 * index + lane + 1);
    return {10'(index + lane), c2, c1, c0};
  endfunction

  initial begin
    bit          error;
    logic [31:0] id;
    int          polls;
    logic [63:0] entry;
    int unsigned start;

    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("dump=%s", dump_file));

    // Dump the reset values on request, then stop
    if ($value$plusargs("reset_dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      repeat (4) @(posedge hclk);
      #1.0;
      $display("idle bench: reset dump written at clk cycle %0d", core_cycles);
      $finish;
    end

    // Release both resets
    repeat (2) @(posedge clk);
    #(CLK_PERIOD * 0.4);
    rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    #(BUS_DRIVE);
    hresetn = 1'b1;

    // Wait for the end of the initialization
    polls = 0;
    do begin
      transfer(1'b0, 16'h0000, '0, error, id);
      polls++;
      if (polls > 400) begin
        $display("idle bench: ERROR core not ready after %0d reads", polls);
        $finish;
      end
    end while (error);
    $display("idle bench: core ready at clk cycle %0d, ID %08h", core_cycles, id);

    // Load the settings as the workload does
    write_register(16'h0004, 32'h1);
    for (int lane = 0; lane < 2; lane++)
      for (int index = 0; index < 8; index++) begin
        entry = coefficient(lane, index);
        write_register(16'h0400 + 16'(lane * 'h200) + 16'(index * 8), entry[31:0]);
        write_register(16'h0404 + 16'(lane * 'h200) + 16'(index * 8), entry[63:32]);
      end
    write_register(16'h0030, {1'b0, 15'd9000, 1'b0, 15'd3000});
    write_register(16'h0034, 32'd20000);
    write_register(16'h0038, {1'b0, 15'd12000, 1'b0, 15'd5000});
    write_register(16'h003C, 32'd25000);
    for (int lane = 0; lane < 2; lane++) begin
      write_register(16'h0020 + 16'(lane * 8), 32'h1_0000);
      write_register(16'h0024 + 16'(lane * 8), 32'h0_FFFF);
    end
    $display("idle bench: settings loaded at clk cycle %0d", core_cycles);

    // Idle, then dump the last cycles
    @(posedge clk);
    start = core_cycles;
    fork
      forever begin
        @(negedge clk);
        hit0_valid = 1'b0;
      end
    join_none
    wait (core_cycles == start + idle_cycles - check_cycles);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    $display("idle bench: dump starts at clk cycle %0d", core_cycles);
    wait (core_cycles == start + idle_cycles);
    #(CLK_PERIOD / 4.0);
    $display("idle bench: idle run finished at clk cycle %0d after %0d idle cycles", core_cycles, idle_cycles);
    $finish;
  end

endmodule
