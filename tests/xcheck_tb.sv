// PSFP four-state reset check

`timescale 1ns / 1ps

module psfp_xcheck_tb;

  localparam real CLK_PERIOD = 6.25;
  localparam real APB_PERIOD = 20.0;
  localparam longint TIME_ZERO = 64'd5_000_000_000;

  // Two synchronizer flops and one edge of margin
  localparam int SETTLE_EDGES = 3;

  localparam int READY_TIMEOUT = 400;
  localparam int APB_TIMEOUT = 2000;
  localparam int MAX_ERRORS = 20;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_KEY_MODE = 16'h000C;
  localparam logic [15:0] ADDR_INDEX = 16'h0020;
  localparam logic [15:0] ADDR_CMD = 16'h0024;
  localparam logic [15:0] ADDR_DATA = 16'h0030;
  localparam logic [15:0] ADDR_SDU_PASSING = 16'h0040;
  localparam logic [15:0] ADDR_UNLISTED = 16'h0050;

  localparam logic [31:0] ID_VALUE = 32'h5053_4631;

  // Clocks and resets
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // Assert both resets with a real falling edge before the first clock edge. An edge that meets a reset still at X
  // would take the X branch of the flops and hide a missing reset value.
  initial begin
    #1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
  end

  initial begin
    #2;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #5.7;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // Design ports, with every input that may float left at X
  logic desc_valid = 1'b0;
  logic [135:0] desc_data;
  logic desc_ready;
  logic vd_valid;
  logic [2:0] vd_reason;
  logic [2:0] vd_ipv;
  logic vd_dei;
  logic [8:0] vd_filter;
  logic [63:0] time_ns = TIME_ZERO;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  psfp dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .vd_valid(vd_valid),
    .vd_reason(vd_reason),
    .vd_ipv(vd_ipv),
    .vd_dei(vd_dei),
    .vd_filter(vd_filter),
    .time_ns(time_ns),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  longint cycle = 0;
  longint accepted = 0;
  longint verdicts = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("XCHECK ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("XCHECK FAIL: too many errors");
      $fatal(1, "four-state check failed");
    end
  endtask

  // Synchronized time, 6.25 ns a cycle, running from the start
  always @(negedge clk) begin
    cycle <= cycle + 1;
    time_ns <= TIME_ZERO + 64'((cycle + 1) * 25 / 4);
  end

  // Open the checks once a reset has left its synchronizer
  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    repeat (SETTLE_EDGES) @(posedge clk);
    core_checked = 1'b1;
    $display("XCHECK: core outputs checked from cycle %0d", cycle);
  end

  initial begin
    wait (apb_rst_n === 1'b0);
    wait (apb_rst_n === 1'b1);
    repeat (SETTLE_EDGES) @(posedge apb_clk);
    apb_checked = 1'b1;
    $display("XCHECK: APB outputs checked from %0.1f ns", $realtime);
  end

  // Check the core outputs in the middle of every cycle
  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(desc_ready)) begin
        fail($sformatf("desc_ready is %b", desc_ready));
      end
      if ($isunknown(vd_valid)) begin
        fail($sformatf("vd_valid is %b", vd_valid));
      end else if (vd_valid) begin
        verdicts++;
        if ($isunknown({vd_reason, vd_ipv, vd_dei, vd_filter})) begin
          fail($sformatf("verdict reason %b ipv %b dei %b filter %b", vd_reason, vd_ipv, vd_dei, vd_filter));
        end
      end
    end
  end

  // Check the APB outputs in the middle of every APB cycle
  always @(negedge apb_clk) begin
    if (apb_checked) begin
      if ($isunknown(apb_pready)) begin
        fail($sformatf("apb_pready is %b", apb_pready));
      end
      if ($isunknown(apb_pslverr)) begin
        fail($sformatf("apb_pslverr is %b", apb_pslverr));
      end
      if (apb_pready === 1'b1 && apb_psel === 1'b1 && apb_pwrite === 1'b0 && $isunknown(apb_prdata)) begin
        fail($sformatf("read data 0x%08h on a completed read", apb_prdata));
      end
    end
  end

  // APB transfer, with address, data and strobes left at X outside it
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'hx;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;

    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB transfer to 0x%04h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 16'hx;
    apb_pwdata = 32'hx;
    apb_pstrb = 4'hx;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== expect_error) begin
      fail($sformatf("APB write 0x%04h: PSLVERR %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data,
                          input logic expect_error = 1'b0);
    logic error;
    apb_transfer(1'b0, address, 32'hx, data, error);
    if (error !== expect_error) begin
      fail($sformatf("APB read 0x%04h: PSLVERR %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic table_write(input logic [3:0] table_number, input logic [8:0] index, input logic [127:0] data);
    for (int w = 0; w < 4; w++) begin
      apb_write(ADDR_DATA + 16'(4 * w), data[32 * w +: 32]);
    end
    apb_write(ADDR_INDEX, 32'(index));
    apb_write(ADDR_CMD, 32'(table_number) | 32'h100);
  endtask

  task automatic table_read(input logic [3:0] table_number, input logic [8:0] index, output logic [31:0] data);
    apb_write(ADDR_INDEX, 32'(index));
    apb_write(ADDR_CMD, 32'(table_number));
    apb_read(ADDR_DATA, data);
  endtask

  // Descriptors
  localparam logic [47:0] STREAM_MAC = 48'h02_55_00_00_12_34;
  localparam logic [11:0] STREAM_VID = 12'd42;
  localparam logic [7:0] STREAM_PORT = 8'd3;

  function automatic logic [135:0] descriptor(input logic [7:0] port, input logic [47:0] dmac,
                                              input logic [11:0] vid, input logic [15:0] length,
                                              input logic dei, input logic [2:0] pcp);
    logic [47:0] smac;
    smac = {16'h0200, 32'($urandom)};
    return {port, dmac, smac, pcp, dei, vid, length};
  endfunction

  function automatic logic [135:0] random_descriptor();
    logic [7:0] port;
    logic [15:0] length;
    port = 8'($urandom_range(0, 31));
    length = 16'($urandom_range(64, 1800));
    if ($urandom_range(0, 3) == 0) begin
      return descriptor(STREAM_PORT, STREAM_MAC, STREAM_VID, length, 1'($urandom), 3'($urandom));
    end
    return descriptor(port, {16'h0200, 32'($urandom)}, 12'($urandom), length, 1'($urandom), 3'($urandom));
  endfunction

  // Offer descriptors and count those taken, stopping at a core reset
  task automatic send_descriptors(input int count, input int gap);
    int sent;
    bit ready_now;
    sent = 0;
    @(negedge clk);
    while (sent < count && rst_n === 1'b1) begin
      desc_valid = 1'b1;
      desc_data = random_descriptor();
      do begin
        ready_now = desc_ready === 1'b1;
        @(negedge clk);
      end while (!ready_now && rst_n === 1'b1);
      if (rst_n !== 1'b1) begin
        break;
      end
      accepted++;
      sent++;
      if (gap > 0) begin
        desc_valid = 1'b0;
        desc_data = 136'hx;
        repeat (gap) @(negedge clk);
      end
    end
    desc_valid = 1'b0;
    desc_data = 136'hx;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (desc_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > READY_TIMEOUT) begin
        fail("desc_ready did not rise after initialization");
        break;
      end
    end
    $display("XCHECK: desc_ready high at cycle %0d", cycle);
  endtask

  task automatic check_drained(input string phase);
    repeat (16) @(negedge clk);
    if (verdicts != accepted) begin
      fail($sformatf("%s: %0d descriptors accepted, %0d verdicts", phase, accepted, verdicts));
    end
    $display("XCHECK: %s: %0d descriptors, %0d verdicts", phase, accepted, verdicts);
  endtask

  // Table entries
  function automatic logic [127:0] list_entry(input int interval, input bit open, input bit ipv_valid,
                                              input logic [2:0] ipv, input int octet_limit);
    return 128'(interval) | (128'(open) << 26) | (128'(ipv_valid) << 27) | (128'(ipv) << 28)
         | (128'(octet_limit) << 31);
  endfunction

  function automatic logic [127:0] filter_entry(input logic [6:0] gate, input bit gate_en, input logic [8:0] meter,
                                                input bit meter_en, input logic [15:0] max_sdu, input bit block);
    return 128'(gate) | (128'(gate_en) << 7) | (128'(meter) << 8) | (128'(meter_en) << 17)
         | (128'(max_sdu) << 18) | (128'(block) << 34);
  endfunction

  function automatic logic [127:0] schedule_entry(input logic [63:0] base, input logic [31:0] cycle_time,
                                                  input logic [8:0] start, input logic [9:0] length);
    return 128'(base) | (128'(cycle_time) << 64) | (128'(start) << 96) | (128'(length) << 105) | (128'(1) << 127);
  endfunction

  // Meter: 1 Gbit/s committed, half that excess, colour-aware
  localparam logic [127:0] METER_CONFIG = 128'(64'd3200 | (64'd1600 << 15) | (64'd200 << 30) | (64'd3 << 38)
                                              | (64'd100 << 42) | (64'd3 << 50) | (64'd1 << 58));

  // Configure a stream in the CAM, two filters, a meter and one running gate
  task automatic configure();
    logic [65:0] key;
    logic [31:0] data;
    logic [63:0] base;

    apb_read(ADDR_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h", data));
    end
    apb_write(ADDR_KEY_MODE, 32'h0000_0010);
    apb_read(ADDR_UNLISTED, data, 1'b1);
    apb_write(ADDR_UNLISTED, 32'h1234_5678, 1'b1);

    key = {STREAM_PORT[4:0], 1'b0, STREAM_MAC, STREAM_VID};
    table_write(4'd2, 9'd0, 128'(key) | (128'(9'd5) << 66) | (128'(1) << 75));
    table_write(4'd3, 9'd5, filter_entry(7'd1, 1'b1, 9'd7, 1'b1, 16'd1000, 1'b0));
    table_write(4'd3, 9'd511, filter_entry(7'd0, 1'b1, 9'd0, 1'b1, 16'd1500, 1'b0));
    table_write(4'd3, 9'd6, filter_entry(7'd0, 1'b0, 9'd0, 1'b0, 16'd0, 1'b1));
    table_write(4'd4, 9'd0, METER_CONFIG);
    table_write(4'd4, 9'd7, METER_CONFIG | (128'(1) << 60));
    table_write(4'd7, 9'd0, list_entry(3000, 1'b1, 1'b1, 3'd5, 4000));
    table_write(4'd7, 9'd1, list_entry(2000, 1'b0, 1'b0, 3'd0, 0));
    table_write(4'd7, 9'd2, list_entry(1500, 1'b1, 1'b0, 3'd0, 0));

    base = time_ns + 64'd4000;
    table_write(4'd8, 9'd0, schedule_entry(base, 32'd5000, 9'd0, 10'd2));
    table_write(4'd8, 9'd1, schedule_entry(base + 64'd700, 32'd4000, 9'd1, 10'd2));
    table_read(4'd9, 9'd0, data);
    $display("XCHECK: configured at cycle %0d", cycle);
  endtask

  // Upper meter bank before any read of it
  // State operations do not read the configuration macros, so the stage-6 capture of the upper bank still holds the
  // unknown macro output from power-up when the first operation is a state write there. The buckets must stay known.
  localparam logic [8:0] UPPER_METER = 9'd300;
  localparam logic [127:0] UPPER_STATE = 128'(24'd1000) | (128'(24'd500) << 24);

  task automatic read_upper_state(input string phase, output logic [48:0] state);
    logic [31:0] data;
    logic [63:0] word;
    apb_write(ADDR_INDEX, 32'(UPPER_METER));
    apb_write(ADDR_CMD, 32'd5);
    for (int w = 0; w < 2; w++) begin
      apb_read(ADDR_DATA + 16'(4 * w), data);
      if ($isunknown(data)) begin
        fail($sformatf("%s: meter %0d state word %0d reads %b", phase, UPPER_METER, w, data));
      end
      word[32 * w +: 32] = data;
    end
    state = word[48:0];
    $display("XCHECK: meter %0d state read back %s", UPPER_METER, phase);
  endtask

  task automatic upper_meter_first();
    logic [48:0] state;
    int waited;

    // Write the state as the first table operation, then read it back
    table_write(4'd5, UPPER_METER, UPPER_STATE);
    read_upper_state("after the state write", state);
    if (state !== UPPER_STATE[48:0]) begin
      fail($sformatf("meter %0d reads buckets 0x%013h after writing 0x%013h", UPPER_METER, state, UPPER_STATE[48:0]));
    end

    // Meter unknown streams there
    table_write(4'd4, UPPER_METER, METER_CONFIG);
    table_write(4'd3, 9'd511, filter_entry(7'd0, 1'b0, UPPER_METER, 1'b1, 16'd0, 1'b0));

    // Offer one green frame that fits the written bucket
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data = descriptor(STREAM_PORT, 48'h02_55_00_00_56_78, 12'd7, 16'd100, 1'b0, 3'd0);
    while (desc_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data = 136'hx;
    accepted++;

    // Wait for its verdict
    waited = 0;
    while (vd_valid !== 1'b1 && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    if (vd_valid !== 1'b1) begin
      fail($sformatf("no verdict for the frame on meter %0d", UPPER_METER));
    end else if (vd_reason !== 3'd0 || vd_filter !== 9'd511) begin
      fail($sformatf("frame on meter %0d: reason %b filter %b", UPPER_METER, vd_reason, vd_filter));
    end
    read_upper_state("after a frame", state);
  endtask

  // Table reads and register accesses beside the traffic
  task automatic host_traffic();
    logic [31:0] data;
    table_read(4'd6, 9'd511, data);
    apb_read(ADDR_SDU_PASSING, data);
    table_read(4'd0, 9'd17, data);
    table_read(4'd5, 9'd0, data);
    table_read(4'd2, 9'd0, data);
    apb_read(ADDR_STATUS, data);
    table_read(4'd6, 9'd5, data);
  endtask

  // Run
  initial begin
    logic [31:0] data;

    #1;
    $display("XCHECK: both resets asserted");
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    $display("XCHECK: core reset released at cycle %0d", cycle);
    repeat (3) @(negedge clk);
    apb_rst_n = 1'b1;
    $display("XCHECK: APB reset released at cycle %0d", cycle);

    // Leave the bus idle for a while, then show that a transfer during initialization fails
    repeat (8) @(posedge apb_clk);
    apb_read(ADDR_ID, data, 1'b1);
    wait_ready();
    upper_meter_first();

    configure();
    repeat (400) @(negedge clk);

    // Descriptors back to back and spaced, with table operations in between
    $display("XCHECK: traffic with table operations");
    fork
      send_descriptors(300, 0);
      host_traffic();
    join
    send_descriptors(40, 3);
    check_drained("first traffic");

    // Core reset alone, in mid-traffic and during a table read
    $display("XCHECK: core reset during traffic");
    fork
      send_descriptors(1000, 0);
      begin
        repeat (30) @(negedge clk);
        fork
          begin
            logic error;
            apb_transfer(1'b1, ADDR_INDEX, 32'd511, data, error);
            apb_transfer(1'b1, ADDR_CMD, 32'd6, data, error);
            apb_transfer(1'b0, ADDR_DATA, 32'hx, data, error);
            $display("XCHECK: table read across the core reset ended with PSLVERR %b", error);
          end
          begin
            repeat (25) @(negedge clk);
            #1;
            rst_n = 1'b0;
            accepted = 0;
            verdicts = 0;
            repeat (16) @(negedge clk);
            rst_n = 1'b1;
            $display("XCHECK: core reset released at cycle %0d", cycle);
          end
        join
      end
    join
    wait_ready();
    configure();
    fork
      send_descriptors(200, 0);
      host_traffic();
    join
    check_drained("after the core reset");

    // APB reset alone, cutting a table command
    $display("XCHECK: APB reset during a transfer");
    fork
      send_descriptors(200, 0);
      begin
        @(posedge apb_clk);
        #1;
        apb_psel = 1'b1;
        apb_pwrite = 1'b1;
        apb_paddr = ADDR_CMD;
        apb_pwdata = 32'h0000_0006;
        apb_pstrb = 4'hF;
        @(posedge apb_clk);
        #1;
        apb_penable = 1'b1;
        repeat (2) @(negedge apb_clk);
        apb_rst_n = 1'b0;
        #(APB_PERIOD * 0.3);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'bx;
        apb_paddr = 16'hx;
        apb_pwdata = 32'hx;
        apb_pstrb = 4'hx;
        repeat (3) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        $display("XCHECK: APB reset released at %0.1f ns", $realtime);
        repeat (8) @(posedge apb_clk);
        apb_read(ADDR_ID, data);
        if (data !== ID_VALUE) begin
          fail($sformatf("ID reads 0x%08h after the APB reset", data));
        end
        host_traffic();
      end
    join
    check_drained("after the APB reset");

    if (verdicts == 0) begin
      fail("no verdict seen");
    end
    if (errors != 0) begin
      $display("XCHECK FAIL: %0d errors", errors);
      $fatal(1, "four-state check failed");
    end
    $display("XCHECK PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200_000;
    $display("XCHECK FAIL: watchdog at %0.1f ns", $realtime);
    $fatal(1, "four-state check hung");
  end

endmodule
