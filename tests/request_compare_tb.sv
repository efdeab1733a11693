// PSFP request synchronizer comparison

`timescale 1ns / 1ps

module psfp_request_compare_tb;

  localparam real CLK_PERIOD = 6.25;
  localparam real APB_PERIOD = 20.0;
  localparam int APB_TIMEOUT = 2000;
  localparam int MAX_ERRORS = 10;

  int trials = 5000;
  int seed = 1;
  real min_width = 100.0;
  real max_width = 2000.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  initial begin
    #2;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #5.7;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // Shared inputs
  logic desc_valid = 1'b0;
  logic [135:0] desc_data = '0;
  logic [63:0] time_ns = 64'd5_000_000_000;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [7:0] scan_in = '0;

  // Outputs of the RTL and of the mutated copy
  typedef struct packed {
    logic desc_ready;
    logic vd_valid;
    logic [2:0] vd_reason;
    logic [2:0] vd_ipv;
    logic vd_dei;
    logic [8:0] vd_filter;
    logic [31:0] apb_prdata;
    logic apb_pready;
    logic apb_pslverr;
    logic [7:0] scan_out;
  } outputs_t;

  outputs_t rtl_out;
  outputs_t mutant_out;

  psfp dut (
    .clk(clk), .rst_n(rst_n), .desc_valid(desc_valid), .desc_data(desc_data), .desc_ready(rtl_out.desc_ready),
    .vd_valid(rtl_out.vd_valid), .vd_reason(rtl_out.vd_reason), .vd_ipv(rtl_out.vd_ipv), .vd_dei(rtl_out.vd_dei),
    .vd_filter(rtl_out.vd_filter), .time_ns(time_ns), .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_prdata(rtl_out.apb_prdata),
    .apb_pready(rtl_out.apb_pready), .apb_pslverr(rtl_out.apb_pslverr), .scan_en(1'b0), .test_mode(1'b0),
    .scan_in(scan_in), .scan_out(rtl_out.scan_out)
  );

  psfp_mutant mutant (
    .clk(clk), .rst_n(rst_n), .desc_valid(desc_valid), .desc_data(desc_data), .desc_ready(mutant_out.desc_ready),
    .vd_valid(mutant_out.vd_valid), .vd_reason(mutant_out.vd_reason), .vd_ipv(mutant_out.vd_ipv),
    .vd_dei(mutant_out.vd_dei), .vd_filter(mutant_out.vd_filter), .time_ns(time_ns), .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_prdata(mutant_out.apb_prdata),
    .apb_pready(mutant_out.apb_pready), .apb_pslverr(mutant_out.apb_pslverr), .scan_en(1'b0), .test_mode(1'b0),
    .scan_in(scan_in), .scan_out(mutant_out.scan_out)
  );

  int errors = 0;
  longint cycle = 0;
  longint state_differs = 0;
  longint seen_differs = 0;
  int resets = 0;
  int transfers = 0;
  int core_answers = 0;

  task automatic fail(input string message);
    errors++;
    $display("COMPARE ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("COMPARE FAIL: too many errors");
      $fatal(1, "request synchronizer comparison failed");
    end
  endtask

  // Time bus
  always @(negedge clk) begin
    cycle <= cycle + 1;
    time_ns <= 64'd5_000_000_000 + 64'((cycle + 1) * 25 / 4);
  end

  // Compare the core outputs and the synchronizer's state at every clk cycle
  always @(negedge clk) begin
    if (cycle > 4) begin
      if (rtl_out.desc_ready !== mutant_out.desc_ready || rtl_out.vd_valid !== mutant_out.vd_valid) begin
        fail($sformatf("core outputs differ: desc_ready %b against %b, vd_valid %b against %b", rtl_out.desc_ready,
                       mutant_out.desc_ready, rtl_out.vd_valid, mutant_out.vd_valid));
      end
      if (dut.u_config.u_request_sync.meta !== mutant.u_config.u_request_sync.meta) begin
        state_differs++;
      end
      if (dut.u_config.request_seen !== mutant.u_config.request_seen) begin
        seen_differs++;
      end
    end
  end

  // Compare the APB outputs at every apb_clk cycle, read data where PREADY qualifies it
  always @(negedge apb_clk) begin
    if (cycle > 4) begin
      if (rtl_out.apb_pready !== mutant_out.apb_pready || rtl_out.apb_pslverr !== mutant_out.apb_pslverr) begin
        fail($sformatf("PREADY %b PSLVERR %b against PREADY %b PSLVERR %b", rtl_out.apb_pready, rtl_out.apb_pslverr,
                       mutant_out.apb_pready, mutant_out.apb_pslverr));
      end else if (rtl_out.apb_pready === 1'b1 && rtl_out.apb_prdata !== mutant_out.apb_prdata) begin
        fail($sformatf("PRDATA 0x%08h against 0x%08h", rtl_out.apb_prdata, mutant_out.apb_prdata));
      end
      if (rtl_out.scan_out !== mutant_out.scan_out) begin
        fail("scan outputs differ");
      end
    end
  end

  // Count transfers that the core answered
  always @(posedge clk) begin
    if (dut.u_config.capture) begin
      core_answers++;
    end
  end

  // One APB transfer, completed on the RTL's PREADY
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'($urandom_range(1, 15)) : 4'h0;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    while (rtl_out.apb_pready !== 1'b1) begin
      @(negedge apb_clk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB transfer to 0x%04h never completed", address));
        break;
      end
    end
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    transfers++;
  endtask

  // Core reset pulse from a given time after the setup phase's first edge
  task automatic reset_pulse(input real delay, input real width);
    @(posedge apb_clk);
    #(delay);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    resets++;
  endtask

  // Reset widths from the shortest allowed up, most of them short
  function automatic real random_width();
    real span;
    span = max_width - min_width;
    case ($urandom_range(0, 3))
      0: return min_width + span * $urandom_range(0, 1000) / 1000.0;
      default: return min_width + span * $urandom_range(0, 1000) / 1000.0 * $urandom_range(0, 100) / 1000.0;
    endcase
  endfunction

  function automatic logic [15:0] random_address();
    case ($urandom_range(0, 4))
      0: return 16'h0000;
      1: return 16'h0004;
      2: return 16'h000C;
      3: return 16'h0020;
      default: return 16'h0050;
    endcase
  endfunction

  initial begin
    bit write;
    logic [15:0] address;
    real delay;
    real width;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("min_width_ns=%f", min_width));
    void'($value$plusargs("max_width_ns=%f", max_width));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Reset both copies and let the core initialize
    #1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (300) @(posedge clk);
    $display("COMPARE: %0d trials from seed %0d, core resets of %0.1f to %0.1f ns", trials, seed, min_width, max_width);

    // Transfers met by core resets of every length at every phase
    for (int trial = 0; trial < trials; trial++) begin
      write = 1'($urandom_range(0, 1));
      address = random_address();
      if ($urandom_range(0, 3) == 0) begin
        apb_transfer(write, address, $urandom);
      end else begin
        delay = $urandom_range(0, 800) / 10.0;
        width = random_width();
        fork
          apb_transfer(write, address, $urandom);
          reset_pulse(delay, width);
        join
      end
      repeat ($urandom_range(0, 4)) @(posedge apb_clk);
      if ($urandom_range(0, 15) == 0) begin
        repeat (300) @(posedge clk);
      end
      if (trial % 500 == 499) begin
        $display("COMPARE: %0d trials, %0d resets, %0d core answers, first stages differed in %0d cycles", trial + 1,
                 resets, core_answers, state_differs);
      end
    end

    repeat (400) @(posedge clk);
    $display("COMPARE: %0d transfers, %0d core resets, %0d core answers", transfers, resets, core_answers);
    $display("COMPARE: first synchronizer stages differed in %0d cycles, requests seen differed in %0d", state_differs,
             seen_differs);
    if (errors > 0) begin
      $display("COMPARE FAIL: %0d differences at the outputs", errors);
      $fatal(1, "request synchronizer comparison failed");
    end
    if (state_differs == 0) begin
      $display("COMPARE FAIL: the mutated synchronizer never held another state, so nothing was compared");
      $fatal(1, "request synchronizer comparison reached nothing");
    end
    $display("COMPARE PASS: the outputs of both copies agreed at every edge");
    $finish;
  end

endmodule
