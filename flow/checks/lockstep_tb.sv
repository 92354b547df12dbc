// Lockstep bench of two RTL copies

`timescale 1ns/1ps

module lockstep_tb;

  localparam real BUS_DRIVE  = 2.0;
  localparam real HIT_DRIVE  = 1.0;
  localparam real EDGE_CLEAR = 0.2;

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  localparam logic [15:0] REG_ID        = 16'h0000;
  localparam logic [15:0] REG_CTRL      = 16'h0004;
  localparam logic [15:0] REG_STATUS    = 16'h0008;
  localparam logic [15:0] REG_REBUILD   = 16'h000C;
  localparam logic [15:0] REG_MIN_COUNT = 16'h0010;
  localparam logic [15:0] REG_FULL      = 16'h0014;
  localparam logic [15:0] REG_DROP0     = 16'h0018;
  localparam logic [15:0] REG_WIN0_LOW  = 16'h0020;
  localparam logic [15:0] REG_THR0_LOW  = 16'h0030;

  localparam int PHASE_IDLE  = 0;
  localparam int PHASE_BURST = 1;
  localparam int PHASE_75    = 2;
  localparam int PHASE_100   = 3;
  localparam int PHASE_DUTY  = 4;

  localparam int RESET_CORE   = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH   = 2;

  // Run settings
  longint cycles = 200000;
  int     seed   = 1;
  int     seed_state;

  // Clocks and resets
  logic    clk     = 1'b0;
  logic    hclk    = 1'b0;
  logic    rst_n   = 1'b1;
  logic    hresetn = 1'b1;
  int      hclk_offset_ps;
  realtime last_clk_edge  = 0.0;
  realtime last_hclk_edge = 0.0;
  longint  clk_cycle  = 0;
  longint  hclk_cycle = 0;

  // Shared inputs
  logic        hit0_valid = 1'b0;
  logic [39:0] hit0_data  = '0;
  logic        hit1_valid = 1'b0;
  logic [39:0] hit1_data  = '0;
  logic        hsel       = 1'b0;
  logic [15:0] haddr      = '0;
  logic [1:0]  htrans     = IDLE;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'd2;
  logic [31:0] hwdata     = '0;
  logic        hready;

  // Outputs of the reference copy
  logic        reference_out0_valid;
  logic [47:0] reference_out0_data;
  logic        reference_out1_valid;
  logic [47:0] reference_out1_data;
  logic [31:0] reference_hrdata;
  logic        reference_hreadyout;
  logic        reference_hresp;
  logic        reference_irq;
  logic [7:0]  reference_scan_out;

  // Outputs of the design copy
  logic        design_out0_valid;
  logic [47:0] design_out0_data;
  logic        design_out1_valid;
  logic [47:0] design_out1_data;
  logic [31:0] design_hrdata;
  logic        design_hreadyout;
  logic        design_hresp;
  logic        design_irq;
  logic [7:0]  design_scan_out;

  // The bus master follows the reference copy's ready
  assign hready = reference_hreadyout;

  ref_coypu_hcu u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit0_valid (hit0_valid),
    .hit0_data  (hit0_data),
    .hit1_valid (hit1_valid),
    .hit1_data  (hit1_data),
    .out0_valid (reference_out0_valid),
    .out0_data  (reference_out0_data),
    .out1_valid (reference_out1_valid),
    .out1_data  (reference_out1_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (reference_hrdata),
    .hreadyout  (reference_hreadyout),
    .hresp      (reference_hresp),
    .irq        (reference_irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (reference_scan_out)
  );

  dut_coypu_hcu u_design (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit0_valid (hit0_valid),
    .hit0_data  (hit0_data),
    .hit1_valid (hit1_valid),
    .hit1_data  (hit1_data),
    .out0_valid (design_out0_valid),
    .out0_data  (design_out0_data),
    .out1_valid (design_out1_valid),
    .out1_data  (design_out1_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hrdata     (design_hrdata),
    .hreadyout  (design_hreadyout),
    .hresp      (design_hresp),
    .irq        (design_irq),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (design_scan_out)
  );

  // ------------------------------------------------------------------
  // Comparison

  wire [140:0] reference_outputs = {reference_out0_valid, reference_out0_data, reference_out1_valid,
                                    reference_out1_data, reference_hrdata, reference_hreadyout, reference_hresp,
                                    reference_irq, reference_scan_out};
  wire [140:0] design_outputs    = {design_out0_valid, design_out0_data, design_out1_valid, design_out1_data,
                                    design_hrdata, design_hreadyout, design_hresp, design_irq, design_scan_out};

  bit     compare_armed = 1'b0;
  longint compared_edges = 0;
  longint mismatches = 0;
  longint unknowns = 0;
  longint first_failure_cycle = -1;
  int     printed = 0;
  int     bench_errors = 0;

  function automatic void failure_seen();
    if (first_failure_cycle < 0)
      first_failure_cycle = clk_cycle;
  endfunction

  function automatic void check_field(string name, logic [63:0] reference_value, logic [63:0] design_value,
                                      string edge_name);
    string where;
    where = $sformatf("clk cycle %0d, hclk cycle %0d, %0.3f ns, %s", clk_cycle, hclk_cycle, $realtime, edge_name);
    if ($isunknown(reference_value) || $isunknown(design_value)) begin
      unknowns++;
      failure_seen();
      if (printed < 20)
        $display("lockstep: unknown value at %s: %s reference 0x%0h design 0x%0h", where, name, reference_value,
                 design_value);
      printed++;
    end else if (reference_value != design_value) begin
      mismatches++;
      failure_seen();
      if (printed < 20)
        $display("lockstep: mismatch at %s: %s reference 0x%0h design 0x%0h", where, name, reference_value,
                 design_value);
      printed++;
    end
  endfunction

  function automatic void compare_outputs(string edge_name);
    if (!compare_armed)
      return;
    compared_edges++;
    if (reference_outputs !== design_outputs || $isunknown(reference_outputs) || $isunknown(design_outputs)) begin
      check_field("out0_valid", 64'(reference_out0_valid), 64'(design_out0_valid), edge_name);
      check_field("out0_data", 64'(reference_out0_data), 64'(design_out0_data), edge_name);
      check_field("out1_valid", 64'(reference_out1_valid), 64'(design_out1_valid), edge_name);
      check_field("out1_data", 64'(reference_out1_data), 64'(design_out1_data), edge_name);
      check_field("hrdata", 64'(reference_hrdata), 64'(design_hrdata), edge_name);
      check_field("hreadyout", 64'(reference_hreadyout), 64'(design_hreadyout), edge_name);
      check_field("hresp", 64'(reference_hresp), 64'(design_hresp), edge_name);
      check_field("irq", 64'(reference_irq), 64'(design_irq), edge_name);
      check_field("scan_out", 64'(reference_scan_out), 64'(design_scan_out), edge_name);
    end
  endfunction

  // Compare on both edges of both clocks, with the values that stood before the edge
  always @(posedge clk) begin
    compare_outputs("rising clk");
    clk_cycle++;
    last_clk_edge = $realtime;
  end

  always @(negedge clk) begin
    compare_outputs("falling clk");
    last_clk_edge = $realtime;
  end

  always @(posedge hclk) begin
    compare_outputs("rising hclk");
    hclk_cycle++;
    last_hclk_edge = $realtime;
  end

  always @(negedge hclk) begin
    compare_outputs("falling hclk");
    last_hclk_edge = $realtime;
  end

  function automatic void bench_error(string text);
    bench_errors++;
    failure_seen();
    $display("lockstep: bench error at clk cycle %0d: %s", clk_cycle, text);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  // Half periods of 4.348 and 4.347 ns make exactly 8.695 ns at a 1 ps step
  initial begin
    forever begin
      #4.348 clk = 1'b1;
      #4.347 clk = 1'b0;
    end
  end

  // Start hclk at a random phase that never meets a clk edge
  // Every clk edge falls at 0 or 3 ps modulo 5 ps and every hclk edge at the start phase
  // modulo 5 ps. The phase between the clocks then sweeps in 5 ps steps over 4,000 clk cycles.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    seed_state = seed;
    void'($urandom(seed_state));
    hclk_offset_ps = $urandom_range(19500, 500);
    while (hclk_offset_ps % 5 == 0 || hclk_offset_ps % 5 == 3)
      hclk_offset_ps++;
    #(hclk_offset_ps / 1000.0);
    forever begin
      hclk = 1'b1;
      #10.0;
      hclk = 1'b0;
      #10.0;
    end
  end

  // Wait for a moment clear of every edge of both clocks
  task automatic wait_clear_of_edges();
    forever begin
      if ($realtime - last_clk_edge >= EDGE_CLEAR && $realtime - last_clk_edge <= 4.347 - EDGE_CLEAR &&
          $realtime - last_hclk_edge >= EDGE_CLEAR && $realtime - last_hclk_edge <= 10.0 - EDGE_CLEAR &&
          $realtime > 0.0)
        break;
      #0.25;
    end
  endtask

  // ------------------------------------------------------------------
  // Hit generator

  int     phase_kind[2];
  int     phase_order[2][5] = '{'{0, 1, 2, 3, 4}, '{0, 1, 2, 3, 4}};
  int     phase_slot[2] = '{0, 0};
  int     phase_left[2] = '{0, 0};
  int     phase_duty[2];
  int     run_left[2] = '{0, 0};
  bit     run_on[2] = '{1'b0, 1'b0};
  longint phase_count[2][5];
  longint hits_in[2] = '{0, 0};
  longint hits_out[2] = '{0, 0};

  bit         fill_active = 1'b0;
  logic [3:0] fill_channel[2];
  logic [5:0] fill_fine[2];

  // Take the five kinds in a new random order every five phases
  function automatic void next_phase(int lane);
    int pick;
    int keep;
    if (phase_slot[lane] == 0)
      for (int i = 4; i > 0; i--) begin
        pick = $urandom_range(i);
        keep = phase_order[lane][i];
        phase_order[lane][i] = phase_order[lane][pick];
        phase_order[lane][pick] = keep;
      end
    phase_kind[lane] = phase_order[lane][phase_slot[lane]];
    phase_slot[lane] = (phase_slot[lane] + 1) % 5;
    phase_left[lane] = $urandom_range(8000, 300);
    phase_duty[lane] = $urandom_range(90, 10);
    run_left[lane] = 0;
    phase_count[lane][phase_kind[lane]]++;
  endfunction

  function automatic bit hit_present(int lane);
    if (phase_left[lane] == 0)
      next_phase(lane);
    phase_left[lane]--;
    if (fill_active)
      return $urandom_range(99) < 97;
    case (phase_kind[lane])
      PHASE_IDLE: return 1'b0;
      PHASE_BURST: begin
        if (run_left[lane] == 0) begin
          run_on[lane] = !run_on[lane];
          run_left[lane] = run_on[lane] ? $urandom_range(64, 1) : $urandom_range(200, 1);
        end
        run_left[lane]--;
        return run_on[lane];
      end
      PHASE_75:  return $urandom_range(99) < 75;
      PHASE_100: return 1'b1;
      default:   return $urandom_range(99) < phase_duty[lane];
    endcase
  endfunction

  function automatic logic [39:0] hit_word(int lane);
    logic [3:0] channel;
    logic [5:0] fine;
    channel = 4'($urandom);
    if ($urandom_range(1))
      fine = 6'(($urandom_range(63) + $urandom_range(63) + 1) / 2);
    else
      fine = 6'($urandom);
    if (fill_active) begin
      channel = fill_channel[lane];
      fine = fill_fine[lane];
    end
    return {channel, 12'($urandom), 3'($urandom), fine, 15'($urandom)};
  endfunction

  // Drive both lanes, with noise on the data of idle cycles
  initial begin
    forever begin
      @(posedge clk);
      #(HIT_DRIVE);
      hit0_valid = hit_present(0);
      hit0_data  = hit0_valid ? hit_word(0) : {$urandom, 8'($urandom)};
      hit1_valid = hit_present(1);
      hit1_data  = hit1_valid ? hit_word(1) : {$urandom, 8'($urandom)};
      hits_in[0] += hit0_valid;
      hits_in[1] += hit1_valid;
    end
  end

  always @(posedge clk) begin
    hits_out[0] += reference_out0_valid;
    hits_out[1] += reference_out1_valid;
  end

  // ------------------------------------------------------------------
  // AHB-Lite master

  localparam int MAX_OPS = 64;

  int          op_count = 0;
  bit          op_select [MAX_OPS];
  logic [1:0]  op_trans  [MAX_OPS];
  bit          op_write  [MAX_OPS];
  logic [15:0] op_address[MAX_OPS];
  logic [2:0]  op_size   [MAX_OPS];
  logic [31:0] op_wdata  [MAX_OPS];
  int          op_result [MAX_OPS];
  logic [31:0] op_rdata  [MAX_OPS];

  bit     in_data_phase = 1'b0;
  longint bus_reads = 0;
  longint bus_writes = 0;
  longint bus_errors = 0;
  longint bus_aborted = 0;
  longint bus_empty = 0;
  longint bus_cancels = 0;

  function automatic void bus_clear();
    op_count = 0;
  endfunction

  function automatic void bus_add_transfer(bit select, logic [1:0] trans, bit write, logic [15:0] address,
                                           logic [31:0] wdata, logic [2:0] size);
    if (op_count >= MAX_OPS) begin
      bench_error("bus sequence too long");
      return;
    end
    op_select[op_count]  = select;
    op_trans[op_count]   = trans;
    op_write[op_count]   = write;
    op_address[op_count] = address;
    op_size[op_count]    = size;
    op_wdata[op_count]   = wdata;
    op_result[op_count]  = ABORTED;
    op_rdata[op_count]   = '0;
    op_count++;
  endfunction

  function automatic void bus_add(bit write, logic [15:0] address, logic [31:0] wdata);
    bus_add_transfer(1'b1, NONSEQ, write, address, wdata, 3'd2);
  endfunction

  function automatic void bus_present(int index);
    hsel   = op_select[index];
    htrans = op_trans[index];
    haddr  = op_address[index];
    hwrite = op_write[index];
    hsize  = op_size[index];
  endfunction

  function automatic void bus_idle();
    hsel   = 1'($urandom);
    htrans = IDLE;
    haddr  = 16'($urandom);
    hwrite = 1'($urandom);
    hsize  = 3'($urandom);
  endfunction

  function automatic bit has_data_phase(int index);
    return op_select[index] && op_trans[index][1];
  endfunction

  // Drop the rest of a burst after a cancel: skip a pending BUSY, restart with NONSEQ
  function automatic void restart_burst(int index);
    if (index < op_count && op_trans[index] == BUSY) begin
      op_result[index] = OKAY;
      op_trans[index] = IDLE;
    end
    for (int i = index; i < op_count; i++)
      if (op_trans[i] == SEQ) begin
        op_trans[i] = NONSEQ;
        break;
      end else if (op_trans[i] != IDLE) begin
        break;
      end
  endfunction

  // Run the queued transfers; a pipelined run overlaps each address phase with the data phase before it
  task automatic bus_run(bit pipelined);
    int          next;
    int          data_index;
    int          guard;
    bit          presenting;
    bit          cancel;
    logic        ready;
    logic        response;
    logic [31:0] read_data;

    next = 0;
    data_index = -1;
    presenting = 1'b0;
    guard = 0;
    @(posedge hclk);
    #(BUS_DRIVE);
    if (!hresetn)
      return;
    if (op_count > 0) begin
      bus_present(0);
      presenting = 1'b1;
    end

    while ((next < op_count || data_index >= 0) && hresetn) begin
      @(posedge hclk);
      ready     = hready;
      response  = reference_hresp;
      read_data = reference_hrdata;
      if (!hresetn)
        break;
      cancel = 1'b0;
      if (data_index >= 0) begin
        if (ready) begin
          op_result[data_index] = response ? ERROR : OKAY;
          op_rdata[data_index]  = read_data;
          if (response)
            bus_errors++;
          else if (op_write[data_index])
            bus_writes++;
          else
            bus_reads++;
          data_index = -1;
          in_data_phase = 1'b0;
        end else if (response && $urandom_range(1)) begin
          cancel = 1'b1;
        end
      end
      if (presenting && ready) begin
        if (has_data_phase(next)) begin
          data_index = next;
          in_data_phase = 1'b1;
        end else begin
          op_result[next] = OKAY;
          bus_empty++;
        end
        next++;
        presenting = 1'b0;
      end
      #(BUS_DRIVE);
      if (!hresetn)
        break;
      hwdata = data_index >= 0 && op_write[data_index] ? op_wdata[data_index] : $urandom;

      // A master may drop its next transfer in the first cycle of an ERROR response
      if (cancel) begin
        bus_cancels++;
        restart_burst(next);
        bus_idle();
        presenting = 1'b0;
      end else if (!presenting && next < op_count && (pipelined || data_index < 0)) begin
        bus_present(next);
        presenting = 1'b1;
      end else if (!presenting) begin
        bus_idle();
      end
      guard++;
      if (guard > 4000) begin
        bench_error("AHB transfer never completed");
        break;
      end
    end

    // Transfers cut by a fabric reset
    if (!hresetn) begin
      if (data_index >= 0)
        bus_aborted++;
      in_data_phase = 1'b0;
      @(posedge hclk);
      #(BUS_DRIVE);
    end
    bus_idle();
  endtask

  task automatic bus_single(bit write, logic [15:0] address, logic [31:0] wdata, output int result,
                            output logic [31:0] rdata);
    bus_clear();
    bus_add(write, address, wdata);
    bus_run(1'b0);
    result = op_result[0];
    rdata  = op_rdata[0];
  endtask

  // ------------------------------------------------------------------
  // Software

  longint rebuild_starts = 0;
  longint rebuilds_done = 0;
  longint busy_seen_cycle = -1000000;
  bit     rebuild_running = 1'b0;
  longint timeouts_seen = 0;
  longint ignored_seen = 0;
  longint full_seen = 0;
  longint irq_rises = 0;
  bit     core_reset_seen = 1'b0;
  bit     setup_done = 1'b0;
  bit     fill_done = 1'b0;
  bit     fill_unfrozen = 1'b0;
  bit     fill_rebuild = 1'b0;
  bit     core_reset_hold = 1'b0;
  longint fill_start = 0;
  longint fill_cycles = 0;

  always @(posedge reference_irq)
    irq_rises++;

  function automatic logic [63:0] coefficient_entry();
    int c0;
    int c1;
    int c2;
    if ($urandom_range(1))
      return {$urandom, $urandom};
    c0 = int'($urandom_range(4000)) - 2000;
    c1 = int'($urandom_range(2000)) - 1000;
    c2 = int'($urandom_range(1000)) - 500;
    return {10'($urandom), 18'(c2), 18'(c1), 18'(c0)};
  endfunction

  function automatic void add_coefficient(int lane, int index, logic [63:0] entry);
    bus_add(1'b1, 16'h0400 + 16'(lane * 'h200) + 16'(index * 8), entry[31:0]);
    bus_add(1'b1, 16'h0404 + 16'(lane * 'h200) + 16'(index * 8), entry[63:32]);
  endfunction

  function automatic void add_window(int lane);
    int low;
    int high;
    int pick;
    pick = $urandom_range(99);
    if (pick < 50) begin
      low = -65536;
      high = 65535;
    end else if (pick < 80) begin
      low = int'($urandom_range(40000)) - 10000;
      high = low + int'($urandom_range(60000));
    end else if (pick < 90) begin
      low = int'($urandom_range(131071)) - 65536;
      high = low + int'($urandom_range(2000));
    end else begin
      low = int'($urandom_range(60000));
      high = low - int'($urandom_range(1000, 1));
    end
    bus_add(1'b1, REG_WIN0_LOW + 16'(lane * 8), 32'(low) & 32'h1FFFF);
    bus_add(1'b1, REG_WIN0_LOW + 16'(lane * 8) + 16'h4, 32'(high) & 32'h1FFFF);
  endfunction

  function automatic void add_thresholds(int lane);
    logic [14:0] threshold[3];
    for (int i = 0; i < 3; i++)
      threshold[i] = $urandom_range(3) == 0 ? 15'h7FFF : 15'($urandom);
    if ($urandom_range(1)) begin
      threshold[0] = 15'($urandom_range(8000));
      threshold[1] = threshold[0] + 15'($urandom_range(8000));
      threshold[2] = threshold[1] + 15'($urandom_range(8000));
    end
    bus_add(1'b1, REG_THR0_LOW + 16'(lane * 8), {1'($urandom), threshold[1], 1'($urandom), threshold[0]});
    bus_add(1'b1, REG_THR0_LOW + 16'(lane * 8) + 16'h4, {17'($urandom), threshold[2]});
  endfunction

  function automatic logic [31:0] control_word();
    logic [31:0] word;
    word = $urandom;
    word[2] = !fill_active && $urandom_range(3) == 0;
    return word;
  endfunction

  // Read STATUS, count a finished rebuild and clear what it shows
  task automatic poll_status();
    int          result;
    logic [31:0] status;
    logic [31:0] unused;
    bus_single(1'b0, REG_STATUS, '0, result, status);
    if (result != OKAY)
      return;
    if (status[0])
      rebuilds_done++;
    if (status[1]) begin
      busy_seen_cycle = clk_cycle;
      rebuild_running = 1'b1;
    end else begin
      rebuild_running = 1'b0;
    end
    if (status[2])
      ignored_seen++;
    if (status[3])
      timeouts_seen++;
    if (status[0] || status[2] || status[3])
      bus_single(1'b1, REG_STATUS, ($urandom & 32'hFFFF_FFF0) | 32'(status[3:0]), result, unused);
  endtask

  task automatic poll_full();
    int          result;
    logic [31:0] flags;
    bus_single(1'b0, REG_FULL, '0, result, flags);
    if (result != OKAY || flags == '0)
      return;
    full_seen++;
    if (fill_active && flags[fill_channel[0]] && flags[16 + fill_channel[1]]) begin
      fill_active = 1'b0;
      fill_done = 1'b1;
      $display("lockstep: cycle %0d, fill channels full on both lanes (FULL %08h)", clk_cycle, flags);
    end
  endtask

  task automatic wait_core_ready();
    int          result;
    logic [31:0] data;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      wait (hresetn);
      bus_single(1'b0, REG_ID, '0, result, data);
      if (result == OKAY)
        return;
    end
    bench_error("core never ready");
  endtask

  task automatic setup(int entries);
    wait_core_ready();
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < 64; index++) begin
        if (entries < 64 && $urandom_range(63) >= entries)
          continue;
        bus_clear();
        add_coefficient(lane, index, coefficient_entry());
        bus_run($urandom_range(1));
      end
      bus_clear();
      add_thresholds(lane);
      add_window(lane);
      bus_run($urandom_range(1));
    end
    bus_clear();
    bus_add(1'b1, REG_MIN_COUNT, 32'($urandom_range(600)));
    bus_add(1'b1, REG_CTRL, 32'h1);
    bus_run(1'b1);
  endtask

  function automatic logic [15:0] table_address(bit histogram, int lane, int bank, int word);
    if (histogram)
      return 16'h1000 + 16'(lane * 'h800) + 16'(word * 4);
    return 16'h2000 + 16'(lane * 'h1000) + 16'(bank * 'h800) + 16'(word * 4);
  endfunction

  // Burst of table reads, NONSEQ then SEQ with BUSY cycles now and then, restarted at each 1 KB boundary
  function automatic void add_table_burst(bit histogram);
    logic [15:0] address;
    int lane;
    int bank;
    int first;
    int count;
    lane = $urandom_range(1);
    bank = $urandom_range(1);
    count = $urandom_range(16, 1);
    first = $urandom_range(512 - count);
    for (int word = first; word < first + count; word++) begin
      if (word > first && table_address(histogram, lane, bank, word) % 1024 != 0 && $urandom_range(5) == 0)
        bus_add_transfer(1'b1, BUSY, 1'b0, table_address(histogram, lane, bank, word), $urandom, 3'd2);
      address = table_address(histogram, lane, bank, word);
      bus_add_transfer(1'b1, word == first || address[9:0] == 10'd0 ? NONSEQ : SEQ, 1'b0, address, $urandom, 3'd2);
    end
  endfunction

  // One transfer that the slave must answer with ERROR
  function automatic void add_bad_transfer();
    logic [15:0] address;
    logic [2:0]  size;
    bit          write;
    write = $urandom_range(1);
    size = 3'd2;
    address = 16'($urandom_range(15) * 4);
    case ($urandom_range(4))
      0: begin
        size = 3'($urandom);
        if (size == 3'd2)
          size = 3'd0;
      end
      1: address = 16'($urandom_range(16'h3FFF)) | 16'($urandom_range(3, 1));
      2: address = 16'h0040 + 16'($urandom_range(16'h3BF) & 16'h3FC);
      3: address = $urandom_range(1) ? 16'h0800 + 16'($urandom_range(16'h7FF) & 16'h7FC)
                                     : 16'h4000 + 16'($urandom_range(16'hBFFF) & 16'hFFFC);
      default: begin
        write = 1'b1;
        address = 16'h1000 + 16'($urandom_range(16'h2FFF) & 16'h3FFC);
      end
    endcase
    bus_add_transfer(1'b1, NONSEQ, write, address, $urandom, size);
  endfunction

  task automatic software_step();
    int pick;

    pick = $urandom_range(99);
    bus_clear();
    if (pick < 10) begin
      bus_add(1'b0, 16'($urandom_range(15) * 4), '0);
      bus_run(1'b0);
    end else if (pick < 14) begin
      bus_add(1'b1, REG_CTRL, control_word());
      bus_run(1'b0);
    end else if (pick < 16) begin
      bus_add(1'b1, REG_STATUS, $urandom & 32'hFFFF_FFF0);
      bus_run(1'b0);
    end else if (pick < 18) begin
      bus_add(1'b1, REG_MIN_COUNT, $urandom_range(1) ? 32'($urandom_range(600)) : $urandom);
      bus_run(1'b0);
    end else if (pick < 20) begin
      bus_add(1'b1, REG_DROP0 + 16'($urandom_range(1) * 4), $urandom);
      bus_run(1'b0);
    end else if (pick < 21) begin
      bus_add(1'b1, $urandom_range(1) ? REG_ID : REG_FULL, $urandom);
      bus_run(1'b0);
    end else if (pick < 25) begin
      add_window($urandom_range(1));
      bus_run($urandom_range(1));
    end else if (pick < 29) begin
      add_thresholds($urandom_range(1));
      bus_run($urandom_range(1));
    end else if (pick < 35) begin
      add_coefficient($urandom_range(1), $urandom_range(63), coefficient_entry());
      bus_run($urandom_range(1));
    end else if (pick < 39) begin
      for (int i = $urandom_range(4, 1); i > 0; i--)
        bus_add(1'b0, 16'h0400 + 16'($urandom_range(16'h3FF) & 16'h3FC), '0);
      bus_run($urandom_range(1));
    end else if (pick < 40) begin
      // A staged word without its commit, or a commit of whatever is staged
      bus_add(1'b1, 16'h0020 + 16'($urandom_range(7) * 4), $urandom);
      if ($urandom_range(1))
        bus_add(1'b1, 16'h0400 + 16'($urandom_range(16'h3FF) & 16'h3FC), $urandom);
      bus_run($urandom_range(1));
    end else if (pick < 46) begin
      add_table_burst(1'b1);
      bus_run(1'b1);
    end else if (pick < 51) begin
      add_table_burst(1'b0);
      bus_run(1'b1);
    end else if (pick < 57) begin
      add_bad_transfer();
      if ($urandom_range(1))
        bus_add(1'b0, 16'($urandom_range(15) * 4), '0);
      bus_run($urandom_range(1));
    end else if (pick < 60) begin
      if (!fill_active) begin
        bus_add(1'b1, REG_REBUILD, $urandom_range(4) == 0 ? 32'h0 : 32'($urandom_range(3, 1)) | ($urandom & 32'hFFFF_FFFC));
        bus_run(1'b0);
        if (op_result[0] == OKAY)
          rebuild_starts++;
      end
    end else if (pick < 70) begin
      poll_status();
    end else if (pick < (fill_active ? 78 : 72)) begin
      poll_full();
    end else if (pick < 80) begin
      // Transfers that carry no data phase for this slave
      for (int i = $urandom_range(3, 1); i > 0; i--)
        case ($urandom_range(2))
          0: bus_add_transfer(1'b1, IDLE, 1'($urandom), 16'($urandom), $urandom, 3'($urandom));
          1: bus_add_transfer(1'b0, NONSEQ, 1'($urandom), 16'($urandom), $urandom, 3'($urandom));
          default: bus_add(1'b0, 16'($urandom_range(15) * 4), '0);
        endcase
      bus_run($urandom_range(1));
    end else if (pick < 85) begin
      // Mixed register traffic back to back
      for (int i = $urandom_range(6, 2); i > 0; i--)
        if ($urandom_range(1))
          bus_add(1'b0, 16'($urandom_range(15) * 4), '0);
        else
          bus_add(1'b1, REG_MIN_COUNT + 16'($urandom_range(1) * 'h10), 32'($urandom_range(600)));
      bus_run(1'b1);
    end else begin
      repeat ($urandom_range(50, 1)) @(posedge hclk);
    end
    repeat ($urandom_range(4)) @(posedge hclk);
  endtask

  // Power-on, then random software for the rest of the run
  initial begin : software
    wait (hresetn === 1'b0 && rst_n === 1'b0);
    wait (hresetn === 1'b1 && rst_n === 1'b1);
    setup(64);
    setup_done = 1'b1;
    $display("lockstep: cycle %0d, setup done", clk_cycle);
    forever begin
      wait (hresetn);
      if (core_reset_seen) begin
        core_reset_seen = 1'b0;
        rebuild_running = 1'b0;
        setup(8);
      end
      if (fill_active && !fill_unfrozen) begin
        bus_clear();
        bus_add(1'b1, REG_CTRL, control_word());
        bus_run(1'b0);
        fill_unfrozen = op_result[0] == OKAY;
      end
      if (fill_done && !fill_rebuild) begin
        bus_clear();
        bus_add(1'b1, REG_CTRL, 32'h3);
        bus_add(1'b1, REG_REBUILD, 32'h3);
        bus_run(1'b1);
        fill_rebuild = op_result[1] == OKAY;
        rebuild_starts += fill_rebuild;
      end
      software_step();
    end
  end

  // ------------------------------------------------------------------
  // Histogram fill

  // Hits to one bin of each lane at 97 % load until both channels are full; no core
  // reset, rebuild start or HIST_FREEZE meanwhile, so the counts can reach 65535.
  // Core resets wait 20,000 cycles more, so that the full flags drive irq and a
  // rebuild clears them.
  initial begin : fill
    #1.0;
    if (cycles >= 150000) begin
      wait (setup_done && clk_cycle >= cycles / 4);
      core_reset_hold = 1'b1;
      wait (!rebuild_running && rst_n && hresetn);
      fill_channel = '{4'($urandom), 4'($urandom)};
      fill_fine = '{6'($urandom), 6'($urandom)};
      fill_start = clk_cycle;
      fill_active = 1'b1;
      $display("lockstep: cycle %0d, filling lane 0 channel %0d bin %0d and lane 1 channel %0d bin %0d", clk_cycle,
               fill_channel[0], fill_fine[0], fill_channel[1], fill_fine[1]);
      wait (!fill_active || clk_cycle >= fill_start + 90000);
      fill_cycles = clk_cycle - fill_start;
      if (fill_active) begin
        fill_active = 1'b0;
        $display("lockstep: cycle %0d, fill stopped without both full flags seen", clk_cycle);
      end
      repeat (20000) @(posedge clk);
      core_reset_hold = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Resets

  longint resets[3] = '{0, 0, 0};
  longint resets_in_transfer = 0;
  longint resets_in_rebuild = 0;

  task automatic release_core();
    wait_clear_of_edges();
    rst_n = 1'b1;
  endtask

  // Release the fabric reset 2 ns after an hclk edge, at least 3 hclk cycles after it fell
  task automatic release_fabric(realtime start, int extra);
    while ($realtime - start < 60.0)
      @(posedge hclk);
    repeat (extra) @(posedge hclk);
    #(BUS_DRIVE);
    while ($realtime - last_clk_edge < EDGE_CLEAR || $realtime - last_clk_edge > 4.347 - EDGE_CLEAR)
      #0.25;
    hresetn = 1'b1;
  endtask

  task automatic pulse_reset(int kind);
    realtime start;
    int      core_hold;
    int      fabric_extra;
    bit      transfer;
    bit      rebuild;
    string   name;

    if (kind != RESET_FABRIC && core_reset_hold)
      wait (!core_reset_hold);
    wait_clear_of_edges();
    start = $realtime;
    transfer = in_data_phase || !reference_hreadyout;
    rebuild = rebuild_running && clk_cycle - busy_seen_cycle < 1000;
    if (kind != RESET_FABRIC)
      rst_n = 1'b0;
    if (kind != RESET_CORE)
      hresetn = 1'b0;
    resets[kind]++;
    resets_in_transfer += transfer;
    resets_in_rebuild += rebuild;
    name = kind == RESET_CORE ? "core" : kind == RESET_FABRIC ? "fabric" : "core and fabric";
    if (transfer)
      name = {name, " reset during an AHB transfer"};
    else
      name = {name, " reset"};
    if (rebuild)
      name = {name, " during a rebuild"};
    $display("lockstep: cycle %0d, %s", clk_cycle, name);
    if (kind != RESET_FABRIC) begin
      core_reset_seen = 1'b1;
      rebuild_running = 1'b0;
    end

    core_hold = $urandom_range(6, 2);
    fabric_extra = $urandom_range(3);
    fork
      if (kind != RESET_FABRIC) begin
        #(core_hold * 8.695 + 0.5);
        release_core();
      end
      if (kind != RESET_CORE)
        release_fabric(start, fabric_extra);
    join
  endtask

  // Kinds in turn, each with a different condition in turn: any moment, an AHB transfer, a rebuild
  initial begin : reset_driver
    int     condition;
    int     kind;
    longint gap;
    longint give_up;

    // Both resets at power-on, compared from the first clk edge under reset on
    // Random initial values in Verilator can leave the core's synchronized reset low
    // from the start, so that the first clk edge, not rst_n's fall, resets the core.
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        @(posedge clk);
        #0.5;
        compare_armed = 1'b1;
        @(posedge clk);
        #3.0;
        release_core();
      end
      release_fabric(0.5, 0);
    join

    wait (setup_done);
    for (int round = 0; ; round++) begin
      kind = round % 3;
      condition = (round / 3 + round) % 3;
      gap = $urandom_range(10000, 5000);
      repeat (gap) @(posedge clk);
      give_up = clk_cycle + 20000;
      if (condition == 1) begin
        while (!in_data_phase && clk_cycle < give_up)
          @(posedge hclk);
        #($urandom_range(30000, 100) / 1000.0);
      end else if (condition == 2) begin
        while (!(rebuild_running && clk_cycle - busy_seen_cycle < 200) && clk_cycle < give_up)
          @(posedge clk);
        repeat ($urandom_range(100)) @(posedge clk);
      end else begin
        #($urandom_range(20000) / 1000.0);
      end
      pulse_reset(kind);
    end
  end

  // ------------------------------------------------------------------
  // Progress and result

  task automatic report_counts();
    $display("lockstep: count hits_in_lane0 %0d", hits_in[0]);
    $display("lockstep: count hits_in_lane1 %0d", hits_in[1]);
    $display("lockstep: count hits_out_lane0 %0d", hits_out[0]);
    $display("lockstep: count hits_out_lane1 %0d", hits_out[1]);
    for (int lane = 0; lane < 2; lane++) begin
      $display("lockstep: count phases_idle_lane%0d %0d", lane, phase_count[lane][PHASE_IDLE]);
      $display("lockstep: count phases_burst_lane%0d %0d", lane, phase_count[lane][PHASE_BURST]);
      $display("lockstep: count phases_75_lane%0d %0d", lane, phase_count[lane][PHASE_75]);
      $display("lockstep: count phases_100_lane%0d %0d", lane, phase_count[lane][PHASE_100]);
      $display("lockstep: count phases_duty_lane%0d %0d", lane, phase_count[lane][PHASE_DUTY]);
    end
    $display("lockstep: count ahb_reads %0d", bus_reads);
    $display("lockstep: count ahb_writes %0d", bus_writes);
    $display("lockstep: count ahb_errors %0d", bus_errors);
    $display("lockstep: count ahb_aborted %0d", bus_aborted);
    $display("lockstep: count ahb_cancels %0d", bus_cancels);
    $display("lockstep: count ahb_no_data_phase %0d", bus_empty);
    $display("lockstep: count rebuild_starts %0d", rebuild_starts);
    $display("lockstep: count rebuilds_done %0d", rebuilds_done);
    $display("lockstep: count starts_ignored %0d", ignored_seen);
    $display("lockstep: count timeouts %0d", timeouts_seen);
    $display("lockstep: count full_reads %0d", full_seen);
    $display("lockstep: count fill_cycles %0d", fill_cycles);
    $display("lockstep: count fill_full %0d", fill_done);
    $display("lockstep: count irq_rises %0d", irq_rises);
    $display("lockstep: count resets_core %0d", resets[RESET_CORE]);
    $display("lockstep: count resets_fabric %0d", resets[RESET_FABRIC]);
    $display("lockstep: count resets_both %0d", resets[RESET_BOTH]);
    $display("lockstep: count resets_in_transfer %0d", resets_in_transfer);
    $display("lockstep: count resets_in_rebuild %0d", resets_in_rebuild);
    $display("lockstep: count compared_edges %0d", compared_edges);
    $display("lockstep: count mismatches %0d", mismatches);
    $display("lockstep: count unknowns %0d", unknowns);
    $display("lockstep: count bench_errors %0d", bench_errors);
  endtask

  initial begin : progress
    #0.2;
    $display("lockstep: seed %0d, %0d clk cycles, clk 8.695 ns, hclk 20 ns from %0d ps", seed, cycles,
             hclk_offset_ps);
    forever begin
      repeat (20000) @(posedge clk);
      $display("lockstep: cycle %0d, hits out %0d %0d, AHB %0d reads %0d writes %0d errors, %0d rebuilds done",
               clk_cycle, hits_out[0], hits_out[1], bus_reads, bus_writes, bus_errors, rebuilds_done);
    end
  end

  // Stop at the end of the run, or 200 clk cycles after the first failure
  initial begin : finish
    wait (clk_cycle >= cycles || (first_failure_cycle >= 0 && clk_cycle >= first_failure_cycle + 200));
    report_counts();
    $display("lockstep: simulation finished at clk cycle %0d", clk_cycle);
    $finish;
  end

endmodule
