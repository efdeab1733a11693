// PSFP testbench

`timescale 1ns / 1ps

module psfp_tb;

  // Program opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_DESC = 8'h01;
  localparam logic [7:0] OP_WAIT_MARK = 8'h02;
  localparam logic [7:0] OP_STEP = 8'h03;
  localparam logic [7:0] OP_CORE_RESET = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_MARK = 8'h06;
  localparam logic [7:0] OP_WINDOW = 8'h07;
  localparam logic [7:0] OP_RACE = 8'h08;
  localparam logic [7:0] OP_FORCED = 8'h09;
  localparam logic [7:0] OP_GATE = 8'h0A;
  localparam logic [7:0] OP_STRETCH = 8'h0B;
  localparam logic [7:0] OP_APB_WRITE = 8'h11;
  localparam logic [7:0] OP_APB_READ = 8'h12;
  localparam logic [7:0] OP_APB_WAIT = 8'h13;
  localparam logic [7:0] OP_APB_MARK = 8'h14;
  localparam logic [7:0] OP_APB_WAIT_MARK = 8'h15;
  localparam logic [7:0] OP_APB_POLL = 8'h16;
  localparam logic [7:0] OP_APB_RESET = 8'h17;
  localparam logic [7:0] OP_APB_IDLE = 8'h18;
  localparam logic [7:0] OP_APB_GATES = 8'h19;
  localparam logic [7:0] OP_APB_GATE = 8'h1A;

  localparam int PROGRAM_WORDS = 1 << 18;
  localparam int PROGRAM_START = 5;
  localparam int QUEUE_DEPTH = 64;
  localparam int LATENCY = 10;

  // Clocks and resets
  real clk_period = 6.25;
  real apb_period = 20.0;
  real apb_phase = 3.71;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // Design ports
  logic desc_valid = 1'b0;
  logic [135:0] desc_data = '0;
  logic desc_ready;
  logic vd_valid;
  logic [2:0] vd_reason;
  logic [2:0] vd_ipv;
  logic vd_dei;
  logic [8:0] vd_filter;
  logic [63:0] time_ns = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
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

  // Run state
  string test_name = "workload";
  logic [31:0] desc_program [PROGRAM_WORDS];
  logic [31:0] apb_program [PROGRAM_WORDS];
  int errors = 0;
  bit verbose = 1'b0;
  bit desc_done = 1'b0;
  bit apb_done = 1'b0;
  int num_gates = 0;

  // Cycle and time base
  longint cycle = 0;
  longint expected_ready = 0;
  longint reset_at = -1;
  longint reset_length = 0;
  int ready_delay = 0;
  longint time_zero = 0;
  longint time_offset = 0;
  longint step_cycle = -1;
  longint step_delta = 0;
  bit in_reset = 1'b1;
  bit waiting_ready = 1'b0;

  // Reset releases for the transfer timing. The first clk edge after rst_n rises is numbered core_release, and
  // apb_edges counts the apb_clk rising edges, so the first after apb_rst_n rises is apb_release + 1.
  longint core_release = 0;
  int core_resets = 0;
  // apb_clk edges counted when rst_n last fell, so the first edge after the fall is core_fall_apb + 1
  longint core_fall_apb = 0;
  longint apb_edges = 0;
  longint apb_release = 0;

  // Program cycles run later by the resynchronization wait from stretch_from on
  longint shift_before = 0;
  longint shift_after = 0;
  longint stretch_from = -1;

  // Marks between the two threads
  int desc_mark = 0;
  int apb_mark = 0;
  longint mark_cycle [int];

  // Verdict expectations
  longint expect_cycle [QUEUE_DEPTH];
  logic [31:0] expect_old [QUEUE_DEPTH];
  logic [31:0] expect_new [QUEUE_DEPTH];
  logic [7:0] expect_flags [QUEUE_DEPTH];
  longint expect_accept [QUEUE_DEPTH];
  int queue_head = 0;
  int queue_tail = 0;
  int queue_count = 0;

  // Figures and race tracking
  longint window_start = -1;
  longint window_end = -1;
  longint window_accepted = 0;
  longint latency_max = 0;
  longint accepted_total = 0;
  longint verdicts_total = 0;
  bit race_new = 1'b0;
  longint race_split = -1;
  longint forced_cycle = -1;
  int ready_low_count = 0;
  bit counting_ready_low = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %s: cycle %0d: %s", test_name, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  endtask

  function automatic longint time_at(input longint at_cycle);
    return time_zero + ((at_cycle * 25) >>> 2) + time_offset;
  endfunction

  function automatic longint real_cycle(input logic [31:0] word);
    longint program_cycle;
    program_cycle = longint'(signed'(word));
    if (stretch_from >= 0 && program_cycle >= stretch_from) begin
      return program_cycle + shift_after;
    end
    return program_cycle + shift_before;
  endfunction

  // Skip a per-gate block when the design lacks its gate
  function automatic int gate_block_end(input int pc, input logic [31:0] word);
    if (int'(word[6:0]) >= num_gates) begin
      return pc + 1 + int'(word[23:8]);
    end
    return pc + 1;
  endfunction

  // Clock generation
  initial begin
    real period_arg;
    if ($value$plusargs("period_ns=%f", period_arg)) begin
      clk_period = period_arg;
    end
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(apb_phase);
    forever begin
      #(apb_period / 2.0);
      if (!apb_clk) begin
        apb_edges++;
      end
      apb_clk = ~apb_clk;
    end
  end

  // Watchdog, from the program unless given
  initial begin
    longint limit_cycles;

    // Wait for the programs to load
    #1;
    limit_cycles = longint'(desc_program[4]);
    void'($value$plusargs("limit=%d", limit_cycles));
    #(clk_period * limit_cycles);
    $display("BENCH FAIL %s: watchdog after %0d cycles (descriptor thread %s, APB thread %s)", test_name,
             limit_cycles, desc_done ? "done" : "busy", apb_done ? "done" : "busy");
    $finish;
  end

  // Load programs
  initial begin
    string path;
    string cases;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    cases = "tests/cases/";
    void'($value$plusargs("cases=%s", cases));
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      desc_program[i] = '0;
      apb_program[i] = '0;
    end
    path = {cases, test_name, "_desc.hex"};
    $readmemh(path, desc_program);
    path = {cases, test_name, "_apb.hex"};
    $readmemh(path, apb_program);
    if (desc_program[0] != 32'h5053_4631 || apb_program[0] != 32'h5053_4631) begin
      $display("BENCH FAIL %s: no program in %s", test_name, cases);
      $finish;
    end
    ready_delay = int'(desc_program[1]);
    time_zero = {desc_program[3], desc_program[2]};
  end

  // Verdict queue
  task automatic push_expect(input longint accepted, input logic [31:0] old_word, input logic [31:0] new_word,
                             input logic [7:0] flags);
    if (queue_count == QUEUE_DEPTH) begin
      fail("verdict queue overflow");
      return;
    end
    expect_cycle[queue_tail] = accepted + LATENCY;
    expect_accept[queue_tail] = accepted;
    expect_old[queue_tail] = old_word;
    expect_new[queue_tail] = new_word;
    expect_flags[queue_tail] = flags;
    queue_tail = (queue_tail + 1) % QUEUE_DEPTH;
    queue_count++;
  endtask

  function automatic string verdict_text(input logic [31:0] word);
    return $sformatf("reason %0d ipv %0d dei %0d filter %0d", word[2:0], word[5:3], word[6], word[15:7]);
  endfunction

  task automatic check_verdict(input longint at_cycle, input logic valid, input logic [31:0] seen);
    longint due;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [7:0] flags;
    bit match_old;
    bit match_new;

    if (queue_count > 0 && expect_cycle[queue_head] < at_cycle) begin
      fail($sformatf("no verdict for the descriptor accepted at cycle %0d", expect_accept[queue_head]));
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
      queue_count--;
    end
    if (!valid) begin
      return;
    end
    if (queue_count == 0 || expect_cycle[queue_head] != at_cycle) begin
      fail($sformatf("unexpected verdict: %s", verdict_text(seen)));
      return;
    end

    if (verbose) begin
      $display("BENCH %s: cycle %0d: verdict %s", test_name, at_cycle, verdict_text(seen));
    end
    due = expect_cycle[queue_head];
    old_word = expect_old[queue_head];
    new_word = expect_new[queue_head];
    flags = expect_flags[queue_head];
    if (due - expect_accept[queue_head] > latency_max) begin
      latency_max = due - expect_accept[queue_head];
    end
    queue_head = (queue_head + 1) % QUEUE_DEPTH;
    queue_count--;
    verdicts_total++;

    // Compare, picking the race side once the new outcome shows
    if (!flags[0]) begin
      return;
    end
    match_old = (seen[15:0] == old_word[15:0]);
    match_new = (seen[15:0] == new_word[15:0]);
    if (!flags[1]) begin
      if (!match_old) begin
        fail($sformatf("descriptor accepted at cycle %0d: expected %s, seen %s", due - LATENCY,
                       verdict_text(old_word), verdict_text(seen)));
      end
      return;
    end
    if (!race_new && !match_old && match_new) begin
      race_new = 1'b1;
      race_split = due - LATENCY;
    end
    if (!(race_new ? match_new : match_old)) begin
      fail($sformatf("descriptor accepted at cycle %0d (race, %s side): expected %s, seen %s", due - LATENCY,
                     race_new ? "new" : "old", verdict_text(race_new ? new_word : old_word), verdict_text(seen)));
    end
  endtask

  // Descriptor thread state
  int desc_pc = PROGRAM_START;
  bit offer = 1'b0;
  bit offer_float = 1'b0;
  longint offer_cycle = 0;
  logic [31:0] offer_old = '0;
  logic [31:0] offer_new = '0;
  logic [7:0] offer_flags = '0;
  longint wait_until = -1;
  int wait_mark_value = -1;
  longint wait_mark_deadline = 0;
  bit last_ready = 1'b0;
  bit checking = 1'b0;

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_resets++;
    core_fall_apb = apb_edges;
    in_reset = 1'b1;
    offer = 1'b0;
    queue_head = 0;
    queue_tail = 0;
    queue_count = 0;
  endtask

  // Step the descriptor program until a command needs a later cycle
  task automatic run_desc_program();
    logic [7:0] op;
    longint quantum;
    forever begin
      if (desc_done || offer || in_reset || waiting_ready) begin
        return;
      end
      if (wait_until >= 0) begin
        if (cycle < wait_until) begin
          return;
        end
        wait_until = -1;
      end
      if (wait_mark_value >= 0) begin
        if (apb_mark < wait_mark_value) begin
          return;
        end
        if (mark_cycle[wait_mark_value] > wait_mark_deadline) begin
          fail($sformatf("configuration mark %0d reached only at cycle %0d, deadline %0d", wait_mark_value,
                         mark_cycle[wait_mark_value], wait_mark_deadline));
        end
        if (verbose) begin
          $display("BENCH %s: cycle %0d: mark %0d, deadline %0d", test_name, cycle, wait_mark_value,
                   wait_mark_deadline);
        end
        wait_mark_value = -1;
      end

      op = desc_program[desc_pc][31:24];
      case (op)
        OP_END: begin
          desc_done = 1'b1;
          return;
        end
        OP_DESC: begin
          offer_flags = desc_program[desc_pc][7:0];
          offer_cycle = real_cycle(desc_program[desc_pc + 1]);
          if (offer_cycle > cycle) begin
            wait_until = offer_cycle;
            return;
          end
          desc_data = {desc_program[desc_pc + 6][7:0], desc_program[desc_pc + 5], desc_program[desc_pc + 4],
                       desc_program[desc_pc + 3], desc_program[desc_pc + 2]};
          offer_old = desc_program[desc_pc + 7];
          offer_new = desc_program[desc_pc + 8];
          offer_float = offer_flags[2];
          desc_pc += 9;
          if (offer_cycle < cycle && !offer_float) begin
            fail($sformatf("descriptor for cycle %0d offered late", offer_cycle));
          end
          offer = 1'b1;
          return;
        end
        OP_WAIT_MARK: begin
          wait_mark_value = int'(desc_program[desc_pc][23:0]);
          wait_mark_deadline = real_cycle(desc_program[desc_pc + 1]);
          desc_pc += 2;
        end
        OP_STEP: begin
          step_cycle = real_cycle(desc_program[desc_pc + 1]);
          step_delta = {desc_program[desc_pc + 3], desc_program[desc_pc + 2]};
          desc_pc += 4;
        end
        OP_CORE_RESET: begin
          reset_at = real_cycle(desc_program[desc_pc + 1]);
          reset_length = longint'(desc_program[desc_pc + 2]);
          desc_pc += 3;
          if (cycle >= reset_at) begin
            assert_core_reset();
            return;
          end
        end
        OP_WAIT: begin
          wait_until = real_cycle(desc_program[desc_pc + 1]);
          desc_pc += 2;
        end
        OP_MARK: begin
          desc_mark = int'(desc_program[desc_pc][23:0]);
          desc_pc += 1;
        end
        OP_WINDOW: begin
          if (desc_program[desc_pc][0]) begin
            window_start = cycle;
            window_accepted = 0;
          end else begin
            window_end = cycle;
          end
          desc_pc += 1;
        end
        OP_RACE: begin
          race_new = 1'b0;
          race_split = -1;
          ready_low_count = 0;
          forced_cycle = -1;
          counting_ready_low = desc_program[desc_pc][0];
          desc_pc += 1;
        end
        OP_FORCED: begin
          counting_ready_low = 1'b0;
          if (ready_low_count != int'(desc_program[desc_pc][15:0])) begin
            fail($sformatf("desc_ready was low for %0d cycles in the saturated run, expected %0d", ready_low_count,
                           desc_program[desc_pc][15:0]));
          end
          if (desc_program[desc_pc][16] && race_split != forced_cycle + 1) begin
            fail($sformatf("new entry first seen by the descriptor accepted at cycle %0d, forced slot at cycle %0d",
                           race_split, forced_cycle));
          end
          desc_pc += 1;
        end
        OP_GATE: begin
          if (num_gates == 0) begin
            return;
          end
          desc_pc = gate_block_end(desc_pc, desc_program[desc_pc]);
        end
        OP_STRETCH: begin
          if (num_gates == 0) begin
            return;
          end

          // Whole quanta of the wait keep every running gate in phase
          quantum = longint'(desc_program[desc_pc + 1]);
          shift_before = shift_after;
          shift_after += (longint'(desc_program[desc_pc][23:0]) * num_gates + quantum - 1) / quantum * quantum;
          stretch_from = longint'(signed'(desc_program[desc_pc + 2]));
          if (verbose) begin
            $display("BENCH %s: cycle %0d: program cycles from %0d run %0d cycles later", test_name, cycle,
                     stretch_from, shift_after);
          end
          desc_pc += 3;
        end
        default: begin
          $display("BENCH FAIL %s: bad descriptor program word %0d", test_name, desc_pc);
          $finish;
        end
      endcase
    end
  endtask

  // Core side, all at the falling edge
  initial begin
    longint edge_at;
    bit accepted;
    logic ready_now;
    logic [31:0] seen;

    // Hold both resets for 16 cycles with the time already running
    cycle = -longint'(ready_delay) - 15;
    time_ns = time_at(cycle);
    repeat (16) begin
      @(negedge clk);
      cycle++;
      time_ns = time_at(cycle);
    end

    // Release both resets; the next edge is the first after release
    expected_ready = 0;
    time_ns = time_at(cycle);
    core_release = cycle;
    apb_release = apb_edges;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    in_reset = 1'b0;
    waiting_ready = 1'b1;

    forever begin
      @(negedge clk);

      // Outcome of the edge just passed
      edge_at = cycle;
      ready_now = desc_ready;
      accepted = offer && desc_valid && last_ready && !in_reset;
      if (accepted) begin
        if (!offer_float && edge_at != offer_cycle) begin
          fail($sformatf("descriptor for cycle %0d accepted at %0d", offer_cycle, edge_at));
        end
        push_expect(edge_at, offer_old, offer_new, offer_flags);
        accepted_total++;
        if (window_start >= 0 && window_end < 0) begin
          window_accepted++;
        end
        offer = 1'b0;
      end
      if (checking) begin
        if ($isunknown(vd_valid)) begin
          fail("vd_valid unknown");
        end else begin
          check_verdict(edge_at, vd_valid, {16'h0, vd_filter, vd_dei, vd_ipv, vd_reason});
        end
      end
      if (counting_ready_low && !last_ready && !in_reset && !waiting_ready) begin
        ready_low_count++;
        forced_cycle = edge_at;
      end

      // Next edge
      cycle++;

      // Core reset from the program
      if (reset_at >= 0 && !in_reset && cycle >= reset_at) begin
        assert_core_reset();
      end
      if (reset_at >= 0 && in_reset && cycle >= reset_at + reset_length) begin
        core_release = cycle;
        rst_n = 1'b1;
        in_reset = 1'b0;
        waiting_ready = 1'b1;
        expected_ready = cycle + longint'(ready_delay) - 1;
        reset_at = -1;
      end

      // First ready edge after initialization
      if (waiting_ready && !in_reset) begin
        if (ready_now === 1'b1) begin
          waiting_ready = 1'b0;
          checking = 1'b1;
          if (cycle != expected_ready) begin
            fail($sformatf("desc_ready rose at edge %0d after reset release, expected edge %0d",
                           cycle - expected_ready + longint'(ready_delay), ready_delay));
          end
          $display("BENCH %s: ready at cycle %0d", test_name, cycle);
        end else if (cycle > expected_ready + 64) begin
          $display("BENCH FAIL %s: desc_ready still low %0d cycles after reset release", test_name,
                   cycle - expected_ready + longint'(ready_delay));
          $finish;
        end
      end else if (!in_reset && ready_now !== 1'b1 && !counting_ready_low) begin
        fail("desc_ready low outside a forced configuration slot");
      end

      // Time presented at the next edge
      if (step_cycle >= 0 && cycle >= step_cycle) begin
        time_offset += step_delta;
        step_cycle = -1;
      end
      time_ns = time_at(cycle);

      run_desc_program();
      desc_valid = offer && !in_reset;
      last_ready = ready_now;
    end
  end

  // apb_clk edges of PREADY: the one that a timed register access must rise at (or the other, where the
  // specification leaves two), and the last one seen
  longint ready_due = -1;
  longint ready_due_other = -1;
  longint ready_last = -8;

  task automatic time_transfer();
    longint request_apb;
    longint request_edge;
    longint ack_edge;
    int resets;

    // Request at the first edge of the setup phase at which the APB side is idle
    ready_due = -1;
    ready_due_other = -1;
    do begin
      @(posedge apb_clk);
    end while (apb_edges < apb_release + 6 || apb_edges < ready_last + 5);
    request_apb = apb_edges;

    // The core takes the request at the second clk edge after it, but not before the fourth after rst_n rises,
    // and acknowledges two edges later
    repeat (2) @(posedge clk);
    request_edge = cycle;
    resets = core_resets;
    if (rst_n) begin
      ack_edge = ((request_edge > core_release + 3) ? request_edge : core_release + 3) + 2;
      while (cycle < ack_edge && core_resets == resets) begin
        @(posedge clk);
      end
    end

    // A core reset that falls before the acknowledge ends the transfer: the APB side sees the fall through its
    // two-flop synchronizer at the third or fourth apb_clk edge after it and raises PREADY, with PSLVERR, there,
    // or at the request edge if that is later
    if (!rst_n || core_resets != resets) begin
      ready_due = (core_fall_apb + 3 > request_apb) ? core_fall_apb + 3 : request_apb;
      ready_due_other = (core_fall_apb + 4 > request_apb) ? core_fall_apb + 4 : request_apb;
      return;
    end

    // Two synchronizer edges and the edge that raises PREADY
    repeat (3) @(posedge apb_clk);
    ready_due = apb_edges;
    ready_due_other = ready_due;
  endtask

  // APB driver
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit timed, output logic [31:0] read_data,
                              output logic error);
    int waited;
    if (timed) begin
      fork
        time_transfer();
      join_none
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'h0;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;

    // Wait for PREADY, sampled in mid-cycle ahead of the completing edge
    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 4000) begin
        $display("BENCH FAIL %s: APB transfer to 0x%04h never completed", test_name, address);
        $finish;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    ready_last = apb_edges;
    if (timed) begin
      if (apb_edges != ready_due && apb_edges != ready_due_other) begin
        fail($sformatf("APB transfer to 0x%04h: PREADY at apb_clk edge %0d, expected edge %0d", address, apb_edges,
                       ready_due));
      end
      disable fork;
    end
    if (verbose) begin
      $display("BENCH %s: cycle %0d: APB %s 0x%04h data 0x%08h error %b", test_name, cycle, write ? "write" : "read",
               address, write ? data : read_data, error);
    end
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // APB thread
  initial begin
    int pc;
    logic [7:0] op;
    logic [31:0] word1;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] read_data;
    logic error;
    int tries;

    pc = PROGRAM_START;
    wait (checking);
    forever begin
      @(negedge apb_clk);
      op = apb_program[pc][31:24];
      case (op)
        OP_END: begin
          apb_done = 1'b1;
          break;
        end
        OP_APB_WRITE: begin
          word1 = apb_program[pc + 1];
          apb_transfer(1'b1, word1[15:0], apb_program[pc + 2] + (word1[22] ? num_gates : 0), word1[19:16], word1[23],
                       read_data, error);
          if (error !== word1[20]) begin
            fail($sformatf("APB write 0x%04h: PSLVERR %b, expected %b", word1[15:0], error, word1[20]));
          end
          pc += 3;
        end
        OP_APB_READ: begin
          word1 = apb_program[pc + 1];
          expected = apb_program[pc + 2] + (word1[22] ? num_gates : 0);
          mask = apb_program[pc + 3];
          apb_transfer(1'b0, word1[15:0], 32'h0, 4'h0, word1[23], read_data, error);
          if (error !== word1[20]) begin
            fail($sformatf("APB read 0x%04h: PSLVERR %b, expected %b", word1[15:0], error, word1[20]));
          end else if (word1[21]) begin
            if (read_data < expected || read_data > mask) begin
              fail($sformatf("APB read 0x%04h: 0x%08h outside 0x%08h..0x%08h", word1[15:0], read_data, expected,
                             mask));
            end
          end else if ((read_data & mask) !== (expected & mask)) begin
            fail($sformatf("APB read 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h", word1[15:0], read_data,
                           expected, mask));
          end
          pc += 4;
        end
        OP_APB_WAIT: begin
          while (cycle < real_cycle(apb_program[pc + 1])) begin
            @(negedge apb_clk);
          end
          pc += 2;
        end
        OP_APB_MARK: begin
          apb_mark = int'(apb_program[pc][23:0]);
          mark_cycle[apb_mark] = cycle;
          pc += 1;
        end
        OP_APB_WAIT_MARK: begin
          while (desc_mark < int'(apb_program[pc][23:0])) begin
            @(negedge apb_clk);
          end
          pc += 1;
        end
        OP_APB_POLL: begin
          word1 = apb_program[pc + 1];
          expected = apb_program[pc + 2];
          mask = apb_program[pc + 3];
          tries = 0;
          forever begin
            apb_transfer(1'b0, word1[15:0], 32'h0, 4'h0, 1'b0, read_data, error);
            if (!error && (read_data & mask) == (expected & mask)) begin
              break;
            end
            tries++;
            if (tries > int'(apb_program[pc + 4])) begin
              fail($sformatf("APB poll of 0x%04h: 0x%08h after %0d reads", word1[15:0], read_data, tries));
              break;
            end
          end
          pc += 5;
        end
        OP_APB_RESET: begin
          // Start a transfer and cut it with an APB reset before it completes
          word1 = apb_program[pc + 1];
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = word1[24];
          apb_paddr = word1[15:0];
          apb_pwdata = apb_program[pc + 2];
          apb_pstrb = word1[24] ? 4'hF : 4'h0;
          @(posedge apb_clk);
          #1;
          apb_penable = 1'b1;
          repeat (int'(apb_program[pc + 3][15:0])) begin
            @(negedge apb_clk);
            if (apb_pready === 1'b1) begin
              fail("transfer completed before the APB reset");
            end
          end
          apb_rst_n = 1'b0;
          #(apb_period * 0.3);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          repeat (int'(apb_program[pc + 3][31:16])) @(negedge apb_clk);
          apb_release = apb_edges;
          apb_rst_n = 1'b1;
          pc += 4;
        end
        OP_APB_IDLE: begin
          repeat (int'(apb_program[pc][23:0])) @(negedge apb_clk);
          pc += 1;
        end
        OP_APB_GATES: begin
          apb_transfer(1'b0, 16'h0014, 32'h0, 4'h0, 1'b0, read_data, error);
          if (error !== 1'b0 || read_data < 20 || read_data > 96) begin
            $display("BENCH FAIL %s: NUM_GATES reads %0d, error %b", test_name, read_data, error);
            $finish;
          end
          num_gates = int'(read_data);
          $display("BENCH %s: %0d gates", test_name, num_gates);
          pc += 1;
        end
        OP_APB_GATE: begin
          pc = gate_block_end(pc, apb_program[pc]);
        end
        default: begin
          $display("BENCH FAIL %s: bad APB program word %0d", test_name, pc);
          $finish;
        end
      endcase
    end
  end

  // End of run
  initial begin
    wait (desc_done && apb_done);
    repeat (LATENCY + 8) @(negedge clk);
    if (queue_count != 0) begin
      fail($sformatf("%0d verdicts missing at the end", queue_count));
    end
    if (window_start >= 0) begin
      if (window_end < 0) begin
        window_end = cycle;
      end
      $display("FIGURE descriptors_per_kcycle %0d", (window_accepted * 1000) / (window_end - window_start));
    end
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH %s: %0d descriptors, %0d verdicts checked", test_name, accepted_total, verdicts_total);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
