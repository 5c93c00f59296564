`timescale 1ns/1ps
// Self-checking bench of rxe
module rxe_tb;
  import rxe_program_pkg::*;
  import rxe_model_pkg::*;
  import rxe_cases_pkg::*;
  import rxe_bench_pkg::*;

  // Clocks
  real period_ns;
  real reg_period_ns;
  logic clk;
  logic reg_clk;
  bit clocks_on;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    clocks_on = 1;
    while (clocks_on) begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register clock starts at an odd phase so that its edges never meet the core clock's.
  // A run may shift that phase by lengthening one low phase by reg_shift_ns.
  real reg_shift_ns;

  initial begin
    real half;
    reg_period_ns = 10.0;
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    reg_shift_ns = 0;
    reg_clk = 0;
    #3.3;
    while (clocks_on) begin
      half = reg_period_ns / 2.0;
      if (reg_clk == 1'b0) begin
        half += reg_shift_ns;
        reg_shift_ns = 0;
      end
      #(half);
      reg_clk = ~reg_clk;
    end
  end

  // Design under test
  logic         rst_n;
  logic         pl_valid;
  logic         pl_ready;
  logic [4:0]   pl_window;
  logic [3:0]   pl_row;
  logic [255:0] pl_data;
  logic         jd_valid;
  logic         jd_ready;
  logic [63:0]  jd_data;
  logic         mr_valid;
  logic         mr_ready;
  logic [63:0]  mr_data;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rxe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pl_valid  (pl_valid),
    .pl_ready  (pl_ready),
    .pl_window (pl_window),
    .pl_row    (pl_row),
    .pl_data   (pl_data),
    .jd_valid  (jd_valid),
    .jd_ready  (jd_ready),
    .jd_data   (jd_data),
    .mr_valid  (mr_valid),
    .mr_ready  (mr_ready),
    .mr_data   (mr_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Register map
  localparam int A_ID        = 'h0000;
  localparam int A_STATUS    = 'h0004;
  localparam int A_SCRATCH   = 'h0008;
  localparam int A_CLEAR     = 'h000C;
  localparam int A_PIPE      = 'h0100;
  localparam int A_ROWS      = 'h0180;
  localparam int A_JOBS      = 'h0184;
  localparam int A_REPORTS   = 'h0188;
  localparam int A_LOW       = 'h1000;
  localparam int A_HIGH_P0   = 'h1004;
  localparam int A_HIGH_P1   = 'h2004;
  localparam int A_HIGH_BOTH = 'h3004;
  localparam logic [31:0] ID_VALUE = 32'h52584531;

  // Run state
  string         test_name;
  int            seed;
  longint        cycle;
  longint        watchdog_cycles;
  bit            judging;
  int            threads;
  rxe_model      model;
  rxe_scoreboard sb;
  rxe_random     rng;

  function automatic void fail(string text);
    rxe_log::fail(text);
  endfunction

  function automatic int pick(int count);
    return rng.pick(count);
  endfunction

  function automatic bit chance(int percent);
    return rng.chance(percent);
  endfunction

  // Stream driver controls
  int  pl_gap_percent;
  int  jd_gap_percent;
  int  mr_stall_percent;
  int  withdraw_percent;
  bit  garbage_when_idle;
  bit  streams_hold;
  int  mr_stall_left;
  bit  long_stalls;
  bit  mr_blocked;

  // Monitor results read by the drivers
  bit        pl_taken;
  bit        jd_taken;
  job_item_t jd_item;
  bit        jd_item_loaded;
  int        same_cycle_hits;
  longint    last_jd_cycle;

  // Reset edge counts
  int      core_low_edges;
  int      core_high_edges;
  int      core_low_at_rise;
  longint  core_rise_cycle;
  int      reg_low_edges;
  int      reg_high_edges;
  int      reg_low_at_rise;
  int      reports_in_reg_reset;
  realtime core_fall_time;
  realtime core_rise_time;

  // Monitor: a transfer happens at the rising edge, with the values from before it
  logic        mr_was_waiting;
  logic [63:0] mr_held_data;
  bit          reset_acted;

  always @(posedge clk) begin
    bit core_forbid;
    bit mr_taken;
    cycle++;

    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0) begin
        core_low_at_rise = core_low_edges;
        core_rise_cycle = cycle;
      end
      core_low_edges = 0;
      if (core_high_edges < 1000000) begin
        core_high_edges++;
      end
    end

    // R7, C2: port flops low from the third edge after the pin falls until the core has left
    // reset. In test mode the reset follows the pin, so they are low from the first edge.
    if (test_mode === 1'b1) begin
      core_forbid = (rst_n === 1'b0 && core_low_edges >= 2);
    end else begin
      core_forbid = (rst_n === 1'b0 && core_low_edges >= 4) ||
                    (rst_n === 1'b1 && core_high_edges <= 3 && core_low_at_rise >= 4);
    end
    if (core_forbid && (pl_ready !== 1'b0 || jd_ready !== 1'b0 || mr_valid !== 1'b0)) begin
      fail($sformatf("R7/C2: port flop not low in a core reset: pl_ready %b jd_ready %b mr_valid %b at edge %0d",
                     pl_ready, jd_ready, mr_valid,
                     (rst_n === 1'b0) ? core_low_edges : core_high_edges));
    end
    if (judging && !core_forbid && $isunknown({pl_ready, jd_ready, mr_valid})) begin
      fail($sformatf("unknown port flop: pl_ready %b jd_ready %b mr_valid %b", pl_ready,
                     jd_ready, mr_valid));
    end

    // mr_valid and mr_data held until taken
    if (mr_was_waiting && rst_n === 1'b1 && core_high_edges > 4) begin
      if (mr_valid !== 1'b1 || mr_data !== mr_held_data) begin
        fail($sformatf("mr_valid or mr_data changed before the transfer: %b %h, held %h",
                       mr_valid, mr_data, mr_held_data));
      end
    end
    mr_was_waiting = (mr_valid === 1'b1 && mr_ready !== 1'b1);
    mr_held_data = mr_data;

    // Transfers; a row counts before a job of the same cycle. Port flops mean nothing
    // before the first reset has reached them.
    if (rst_n === 1'b0 && core_low_edges == 4) begin
      reset_acted = 1;
    end
    pl_taken = reset_acted && pl_valid === 1'b1 && pl_ready === 1'b1;
    jd_taken = reset_acted && jd_valid === 1'b1 && jd_ready === 1'b1;
    mr_taken = reset_acted && mr_valid === 1'b1 && mr_ready === 1'b1;
    if (pl_taken) begin
      sb.accept_row(pl_window, pl_row, pl_data);
    end
    if (jd_taken) begin
      if (!jd_item_loaded) begin
        fail("job accepted without an offer");
      end else begin
        sb.accept_job(jd_data, jd_item, cycle);
      end
      last_jd_cycle = cycle;
    end
    if (pl_taken && jd_taken && pl_window === jd_data[55:51]) begin
      same_cycle_hits++;
    end
    if (mr_taken) begin
      sb.take_report(mr_data, cycle);
      if (reg_rst_n === 1'b0) begin
        reports_in_reg_reset++;
      end
    end

    // The logic behind the ports enters reset one edge after them, or with them in test mode.
    if (rst_n === 1'b0 && core_low_edges == ((test_mode === 1'b1) ? 1 : 4)) begin
      sb.drop_core_state();
    end
  end

  // First reg_clk edges after a reset, and whether an access was presented there
  longint reg_edges;
  longint reg_rise_edge;
  bit     reg_req_at_rise;
  logic   core_pin_seen;
  longint core_rise_reg_edge;
  bit     reg_req_at_core_rise;

  // R7, C2: reg_ack low through a register port reset
  always @(posedge reg_clk) begin
    bit reg_forbid;
    reg_edges++;
    if (rst_n === 1'b1 && core_pin_seen === 1'b0) begin
      core_rise_reg_edge = reg_edges;
      reg_req_at_core_rise = (reg_req === 1'b1);
    end
    core_pin_seen = rst_n;
    if (reg_rst_n === 1'b0) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      if (reg_high_edges == 0) begin
        reg_low_at_rise = reg_low_edges;
        reg_rise_edge = reg_edges;
        reg_req_at_rise = (reg_req === 1'b1);
      end
      reg_low_edges = 0;
      if (reg_high_edges < 1000000) begin
        reg_high_edges++;
      end
    end
    if (test_mode === 1'b1) begin
      reg_forbid = (reg_rst_n === 1'b0 && reg_low_edges >= 2);
    end else begin
      reg_forbid = (reg_rst_n === 1'b0 && reg_low_edges >= 4) ||
                   (reg_rst_n === 1'b1 && reg_high_edges <= 3 && reg_low_at_rise >= 4);
    end
    if (reg_forbid && reg_ack !== 1'b0) begin
      fail($sformatf("R7/C2: reg_ack %b in a register port reset", reg_ack));
    end
    if (judging && !reg_forbid && $isunknown(reg_ack)) begin
      fail("reg_ack unknown");
    end
  end

  // Stream drivers: offers change at the falling edge
  always @(negedge clk) begin
    // Rows
    if (pl_valid === 1'b1 && pl_taken) begin
      void'(sb.row_queue.pop_front());
      pl_valid = 0;
    end
    pl_taken = 0;
    if (pl_valid === 1'b1 && (streams_hold ||
        (pl_ready === 1'b0 && withdraw_percent > 0 && chance(withdraw_percent)))) begin
      pl_valid = 0;
    end
    if (pl_valid !== 1'b1) begin
      if (!streams_hold && sb.row_queue.size() > 0 && !chance(pl_gap_percent)) begin
        pl_valid = 1;
        pl_window = sb.row_queue[0].window;
        pl_row = sb.row_queue[0].row;
        pl_data = sb.row_queue[0].data;
      end else begin
        pl_valid = 0;
        if (garbage_when_idle) begin
          pl_window = 5'(rng.next());
          pl_row = 4'(rng.next());
          pl_data = rng.noise();
        end
      end
    end

    // Descriptors
    if (jd_valid === 1'b1 && jd_taken) begin
      void'(sb.job_queue.pop_front());
      jd_valid = 0;
      jd_item_loaded = 0;
    end
    jd_taken = 0;
    if (jd_valid === 1'b1 && (streams_hold ||
        (jd_ready === 1'b0 && withdraw_percent > 0 && chance(withdraw_percent)))) begin
      jd_valid = 0;
    end
    if (jd_valid !== 1'b1) begin
      if (!streams_hold && sb.job_queue.size() > 0 &&
          sb.rows_accepted >= sb.job_queue[0].rows_before && !chance(jd_gap_percent)) begin
        if (!jd_item_loaded) begin
          int id;
          id = sb.free_id();
          if (id >= 0) begin
            sb.job_queue[0].desc[63:56] = 8'(id);
            jd_item = sb.job_queue[0];
            jd_item_loaded = 1;
          end
        end
        if (jd_item_loaded) begin
          jd_valid = 1;
          jd_data = jd_item.desc;
        end
      end else begin
        jd_valid = 0;
        if (garbage_when_idle) begin
          jd_data = {rng.next(), rng.next()};
        end
      end
    end

    // Reports
    if (mr_blocked) begin
      mr_ready = 0;
    end else if (mr_stall_left > 0) begin
      mr_stall_left--;
      mr_ready = 0;
    end else if (long_stalls && chance(1)) begin
      mr_stall_left = 20 + pick(200);
      mr_ready = 0;
    end else begin
      mr_ready = !chance(mr_stall_percent);
    end
  end

  // Register host: one process drives the four-phase handshake at the falling edge of reg_clk
  bit          reg_busy;
  longint      reg_ack_time;
  realtime     reg_ack_realtime;
  longint      reg_ack_edge;
  bit          host_request;
  bit          host_write;
  int          host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  bit          host_completed;
  bit          host_keeps_request;

  // A register port reset abandons the access in progress.
  initial begin
    int waited;
    host_request = 0;
    forever begin
      wait (host_request);
      host_completed = 0;
      host_rdata = '0;
      @(negedge reg_clk);
      if (reg_rst_n === 1'b1 || host_keeps_request) begin
        reg_write = host_write;
        reg_addr = 16'(host_addr);
        reg_wdata = host_wdata;
        reg_req = 1;
        waited = 0;
        forever begin
          @(negedge reg_clk);
          if ((reg_rst_n !== 1'b1 && !host_keeps_request) || reg_ack === 1'b1) begin
            break;
          end
          waited++;
          if (waited > 3000) begin
            fail($sformatf("register access to %h gets no reg_ack", host_addr));
            break;
          end
        end
        if (reg_ack === 1'b1) begin
          reg_ack_time = cycle;
          reg_ack_realtime = $realtime;
          reg_ack_edge = reg_edges;
          host_rdata = reg_rdata;
          if (!host_write && $isunknown(host_rdata)) begin
            fail($sformatf("read of %h returns unknown bits %h", host_addr, host_rdata));
          end
          reg_req = 0;
          forever begin
            @(negedge reg_clk);
            if (reg_ack === 1'b0 || reg_rst_n !== 1'b1) begin
              break;
            end
            waited++;
            if (waited > 3000) begin
              fail($sformatf("reg_ack stays high after the request to %h", host_addr));
              break;
            end
          end
          host_completed = 1;
        end
        reg_req = 0;
      end
      host_request = 0;
    end
  end

  task automatic reg_access(input bit write, input int addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit completed);
    while (reg_busy) begin
      @(negedge reg_clk);
    end
    reg_busy = 1;
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    host_request = 1;
    wait (!host_request);
    rdata = host_rdata;
    completed = host_completed;
    reg_busy = 0;
  endtask

  task automatic reg_write32(int addr, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1, addr, data, unused, completed);
    if (!completed) begin
      fail($sformatf("register write to %h not completed", addr));
    end
  endtask

  task automatic reg_read32(int addr, output logic [31:0] data);
    bit completed;
    reg_access(0, addr, '0, data, completed);
    if (!completed) begin
      fail($sformatf("register read of %h not completed", addr));
    end
  endtask

  task automatic reg_expect(int addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read32(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, value));
    end
  endtask

  // Access after a reset: reg_ack within 12 reg_clk edges of the first edge out of reset
  localparam int ACCESS_BOUND = 12;

  task automatic check_access_bound(string what, longint edges, bit presented, bit show = 1);
    if (show) begin
      $display("access bound, %s: reg_ack %0d reg_clk edges after the first edge", what, edges);
    end
    // The bound holds for clk at 800 MHz and reg_clk at 100 MHz only.
    if (period_ns != 1.25 || reg_period_ns != 10.0) begin
      $display("access bound, %s: not checked with clk at %0.3f ns and reg_clk at %0.3f ns",
               what, period_ns, reg_period_ns);
      return;
    end
    if (!presented) begin
      fail($sformatf("access bound, %s: the access was not presented at the first edge", what));
    end
    if (edges > ACCESS_BOUND) begin
      fail($sformatf("access bound, %s: reg_ack %0d reg_clk edges after the first edge, more than %0d",
                     what, edges, ACCESS_BOUND));
    end
  endtask

  // Bytecode word: low half staged, then the high half for the chosen pipes
  task automatic load_word(int pipes, int n, logic [63:0] word);
    int high;
    high = (pipes == 1) ? A_HIGH_P0 : (pipes == 2) ? A_HIGH_P1 : A_HIGH_BOTH;
    reg_write32(A_LOW + 8 * n, word[31:0]);
    reg_write32(high + 8 * n, word[63:32]);
    model.write_word(pipes, n, word);
    for (int p = 0; p < 2; p++) begin
      if (pipes[p]) begin
        sb.writes[p]++;
      end
    end
  endtask

  task automatic load_program(int base, code_t code);
    foreach (code[i]) begin
      load_word(3, base + i, code[i]);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(string what, int limit = 100000);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      if (sb.idle() && pl_valid !== 1'b1 && jd_valid !== 1'b1) begin
        break;
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d jobs pending, %0d rows and %0d jobs queued after %0d cycles",
                       what, sb.pending.size(), sb.row_queue.size(), sb.job_queue.size(), limit));
        break;
      end
    end
    wait_cycles(8);
  endtask

  function automatic void random_window(int window, string alphabet);
    for (int r = 0; r < 16; r++) begin
      sb.push_row(window, r, rng.row(alphabet));
    end
  endfunction

  task automatic fill_all_windows(string alphabet);
    for (int w = 0; w < 32; w++) begin
      random_window(w, alphabet);
    end
    wait_idle("fill windows");
  endtask

  // Counters
  task automatic check_counters(string what);
    int          addresses [$];
    longint      expected [$];
    string       names [$];
    logic [31:0] value;
    for (int p = 0; p < 2; p++) begin
      addresses.push_back(A_PIPE + 'h40 * p + 'h00);
      expected.push_back(sb.issues[p]);
      names.push_back($sformatf("pipe %0d instructions issued", p));
      addresses.push_back(A_PIPE + 'h40 * p + 'h04);
      expected.push_back(sb.started[p]);
      names.push_back($sformatf("pipe %0d jobs started", p));
      addresses.push_back(A_PIPE + 'h40 * p + 'h08);
      expected.push_back(sb.retired[p]);
      names.push_back($sformatf("pipe %0d jobs retired", p));
      addresses.push_back(A_PIPE + 'h40 * p + 'h0C);
      expected.push_back(sb.match_count[p]);
      names.push_back($sformatf("pipe %0d matches", p));
      addresses.push_back(A_PIPE + 'h40 * p + 'h10);
      expected.push_back(sb.pops[p]);
      names.push_back($sformatf("pipe %0d pops", p));
      addresses.push_back(A_PIPE + 'h40 * p + 'h14);
      expected.push_back(-1 - sb.writes[p]);
      names.push_back($sformatf("pipe %0d write bubbles", p));
    end
    addresses.push_back(A_ROWS);
    expected.push_back(sb.rows);
    names.push_back("rows accepted");
    addresses.push_back(A_JOBS);
    expected.push_back(sb.jobs);
    names.push_back("jobs accepted");
    addresses.push_back(A_REPORTS);
    expected.push_back(sb.reports);
    names.push_back("reports sent");

    // A negative expectation is an upper bound: bubbles never outnumber the writes.
    foreach (addresses[i]) begin
      reg_read32(addresses[i], value);
      if (expected[i] < 0) begin
        if ($isunknown(value) || longint'(value) > -1 - expected[i]) begin
          fail($sformatf("%s: %s %0d, more than the %0d writes", what, names[i], value,
                         -1 - expected[i]));
        end
      end else if (value !== 32'(expected[i])) begin
        fail($sformatf("%s: %s %0d, expected %0d", what, names[i], value, expected[i]));
      end
    end
  endtask

  task automatic clear_counters();
    reg_write32(A_CLEAR, 1);
    sb.clear_expectations();
  endtask

  // Reset at the start of a run
  task automatic start_run();
    logic [31:0] status;
    int waited;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1;
    repeat (12) @(negedge clk);
    rst_n = 1;
    repeat (6) @(negedge clk);
    judging = 1;
    reg_expect(A_ID, ID_VALUE, "ID register");
    waited = 0;
    forever begin
      reg_read32(A_STATUS, status);
      if (status[0] === 1'b0 || waited > 20) begin
        break;
      end
      waited++;
    end
    if (status[0] !== 1'b0) begin
      fail($sformatf("STATUS still shows the core in reset: %h", status));
    end
    threads = int'(status[12:8]);
    if (threads < 12 || threads > 24) begin
      fail($sformatf("STATUS gives THREADS %0d", threads));
      threads = 16;
    end
    model.depth = rxe_model::depth_for(threads);
    $display("THREADS %0d, stack depth %0d", threads, model.depth);
  endtask

  task automatic conclude();
    wait_cycles(4);
    $display("run %s took %0d cycles", test_name, cycle);
    if (rxe_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", rxe_log::first_error, rxe_log::errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog: a run limit, and no job may wait long for its report
  initial begin
    longint quiet_cycles;
    int reports_seen;
    quiet_cycles = 0;
    reports_seen = 0;
    forever begin
      @(posedge clk);
      if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s still busy after %0d cycles", test_name, cycle));
        conclude();
      end
      if (sb != null && sb.pending.size() > 0 && sb.reports_taken == reports_seen &&
          rst_n === 1'b1) begin
        quiet_cycles++;
      end else begin
        quiet_cycles = 0;
      end
      if (sb != null) begin
        reports_seen = sb.reports_taken;
      end
      if (quiet_cycles > 40000) begin
        fail($sformatf("watchdog: %0d jobs and no report for 40000 cycles", sb.pending.size()));
        conclude();
      end
      if (rxe_log::errors > 40) begin
        conclude();
      end
    end
  end

  // Directed cases from the case book
  typedef struct {
    rxe_case item;
    int      tag;
    int      pc;
  } case_run_t;

  task automatic run_cases(string group, int base, int first_window);
    rxe_case_book book;
    case_run_t runs [$];
    int window;
    book = new();
    book.build(model.depth);
    foreach (book.cases[i]) begin
      if (book.cases[i].group == group) begin
        case_run_t entry;
        entry.item = book.cases[i];
        entry.pc = base;
        entry.tag = -1;
        load_program(base, book.cases[i].code);
        base += book.cases[i].code.size();
        runs.push_back(entry);
      end
    end
    window = first_window;
    foreach (runs[i]) begin
      sb.push_window_text(window, runs[i].item.text);
      runs[i].tag = sb.push_job(window, runs[i].pc, runs[i].item.start, runs[i].item.length,
                             runs[i].item.budget);
      window = (window + 7) % 32;
    end
    wait_idle({group, " cases"});
    foreach (runs[i]) begin
      logic [63:0] model_report;
      logic [63:0] design_report;
      if (!sb.done.exists(runs[i].tag)) begin
        fail($sformatf("case %s gave no report", runs[i].item.name));
        continue;
      end
      model_report = sb.done[runs[i].tag].expected;
      model_report[63:56] = 8'd0;
      if (model_report !== runs[i].item.expected) begin
        fail($sformatf("model disagrees with case %s: model %s, case %s", runs[i].item.name,
                       report_text(model_report), report_text(runs[i].item.expected)));
      end
      design_report = sb.done[runs[i].tag].report;
      design_report[63:56] = 8'd0;
      if (design_report !== runs[i].item.expected) begin
        fail($sformatf("case %s: design reports %s, case expects %s", runs[i].item.name,
                       report_text(design_report), report_text(runs[i].item.expected)));
      end
      $display("case %-52s %s", runs[i].item.name, report_text(sb.done[runs[i].tag].report));
    end
  endtask

  // Smoke: registers, bytecode write paths and every opcode and flag
  task automatic test_smoke();
    logic [63:0] word_p0;
    logic [63:0] word_p1;
    logic [63:0] word_both;
    logic [63:0] word_twice;
    int tags [$];

    // Registers
    reg_expect(A_SCRATCH, 0, "scratch after reset");
    reg_write32(A_SCRATCH, 32'hA5C3_0F96);
    reg_expect(A_SCRATCH, 32'hA5C3_0F96, "scratch");
    reg_write32('h0010, 32'hFFFF_FFFF);
    reg_expect('h0010, 0, "unmapped register");
    reg_expect('h0FFC, 0, "unmapped register");
    reg_write32(A_ID, 0);
    reg_expect(A_ID, ID_VALUE, "ID after a write");
    reg_expect(A_CLEAR, 0, "counter clear register");
    reg_expect(A_SCRATCH + 1, 32'hA5C3_0F96, "scratch with address bits 1:0 set");

    // Every opcode and flag
    run_cases("smoke", 0, 0);

    // Pipe-specific writes and the shared staging register
    word_p0 = match("a", 100);
    word_p1 = match("b", 101);
    word_both = match("c", 102);
    word_twice = match("d", 103);
    reg_write32(A_LOW + 8 * 400, word_p0[31:0]);
    reg_write32(A_HIGH_P0 + 8 * 400, word_p0[63:32]);
    reg_write32('h2000 + 8 * 400, word_p1[31:0]);
    reg_write32(A_HIGH_P1 + 8 * 400, word_p1[63:32]);
    reg_write32('h3000 + 8 * 9, word_both[31:0]);
    reg_write32(A_HIGH_BOTH + 8 * 401, word_both[63:32]);
    reg_write32(A_LOW + 8 * 3, word_twice[31:0]);
    reg_write32(A_HIGH_P0 + 8 * 402, word_twice[63:32]);
    reg_write32(A_HIGH_P1 + 8 * 402, word_twice[63:32]);
    model.write_word(1, 400, word_p0);
    model.write_word(2, 400, word_p1);
    model.write_word(3, 401, word_both);
    model.write_word(3, 402, word_twice);
    sb.writes[0] += 3;
    sb.writes[1] += 3;
    reg_expect(A_LOW + 8 * 400, 0, "bytecode low half read");
    reg_expect(A_HIGH_BOTH + 8 * 400, 0, "bytecode high half read");
    sb.push_window_text(1, "xxdcba");
    sb.push_window_text(17, "xxdcba");
    for (int n = 400; n <= 402; n++) begin
      tags.push_back(sb.push_job(1, n, 0, 6, 100));
      tags.push_back(sb.push_job(17, n, 0, 6, 100));
    end
    wait_idle("bytecode write paths");
    if (sb.done[tags[0]].report[53:40] != 100 || sb.done[tags[1]].report[53:40] != 101 ||
        sb.done[tags[2]].report[53:40] != 102 || sb.done[tags[5]].report[53:40] != 103) begin
      fail("pipe-specific bytecode writes or the staging register misbehave");
    end

    check_counters("smoke");
    clear_counters();
    check_counters("smoke after clear");
  endtask

  // Review cases R1, R2, R5, C1, C3, C4
  task automatic test_review();
    logic [31:0] before_issues;
    logic [31:0] after_issues;
    int tag;
    int tag_old;
    int tag_new;
    int tag_row;
    int queued_at;
    int issues;

    // R5, C1, C4
    run_cases("review", 0, 3);

    // R1: a full non-matching 512-byte window
    load_program(300, '{ins(OP_CMP, "#")});
    random_window(9, "abcdefgh");
    wait_idle("R1 setup");
    reg_read32(A_PIPE + 'h00, before_issues);
    tag = sb.push_job(9, 300, 0, 512, 1000);
    wait_idle("R1");
    reg_read32(A_PIPE + 'h00, after_issues);
    issues = int'(after_issues - before_issues);
    $display("R1 full non-matching window: %s after %0d issues (model %0d)",
             status_name(sb.done[tag].report[55:54]), issues, sb.done[tag].issues);
    if (sb.done[tag].report[55:54] != 2'd1 || issues != sb.done[tag].issues || issues < 126 ||
        issues > 131) begin
      fail($sformatf("R1: status %0d after %0d issues", sb.done[tag].report[55:54], issues));
    end

    // R2: a queued job, then new rows for its window
    load_program(310, '{match("need", 50)});
    sb.push_window_text(5, {dots(100), "needle"});
    for (int w = 0; w < 16; w++) begin
      if (w != 5) random_window(w, "abcdefgh");
    end
    wait_idle("R2 setup");

    // One long scan per thread fills pipe 0, so the next job waits in the queue.
    for (int i = 0; i < threads; i++) begin
      void'(sb.push_job((i % 16 == 5) ? 0 : i % 16, 300, 0, 512, 2000));
    end
    tag_old = sb.push_job(5, 310, 0, 512, 2000);
    while (sb.job_queue.size() > 0 || jd_valid === 1'b1) begin
      @(negedge clk);
    end
    queued_at = sb.pending.size();
    if (queued_at <= threads) begin
      fail($sformatf("R2: only %0d jobs in the core, so the job did not wait for a thread",
                     queued_at));
    end
    if (sb.done.exists(tag_old)) begin
      fail("R2: the queued job ended before the new rows came");
    end
    sb.push_window_text(5, {dots(300), "needle"});
    tag_new = sb.push_job(5, 310, 0, 512, 2000);
    sb.push_row(6, 2, row_from_text(".....need", 0));
    tag_row = sb.push_job(6, 310, 0, 512, 2000);
    wait_idle("R2");
    if (sb.done[tag_old].report[39:31] != 100) begin
      fail($sformatf("R2: queued job saw the later packet: %s", report_text(sb.done[tag_old].report)));
    end
    if (sb.done[tag_new].report[39:31] != 300) begin
      fail($sformatf("R2: job after new rows saw the old packet: %s",
                     report_text(sb.done[tag_new].report)));
    end
    if (sb.done[tag_row].report[39:31] != 69) begin
      fail($sformatf("R2: job after a row missed it: %s", report_text(sb.done[tag_row].report)));
    end
    $display("R2 jobs in the core when the new rows came: %0d", queued_at);
    $display("R2 queued job start %0d, job after new rows start %0d, job after one row start %0d",
             sb.done[tag_old].report[39:31], sb.done[tag_new].report[39:31], sb.done[tag_row].report[39:31]);

    // C3: a row and a job accepted in the same cycle on one window
    load_program(320, '{match("MARK", 51)});
    sb.push_window_text(20, "");
    wait_idle("C3 setup");
    same_cycle_hits = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      int row;
      int hits_before;
      row = (5 * attempt + 3) % 16;
      hits_before = same_cycle_hits;
      sb.push_row(20, row, row_from_text("MARK", 0));
      tag = sb.push_job(20, 320, 0, 512, 2000, sb.rows_pushed - 1);
      wait_idle("C3");
      if (same_cycle_hits > hits_before && sb.done[tag].report[39:31] != 32 * row) begin
        fail($sformatf("C3: job accepted with its row missed it: %s", report_text(sb.done[tag].report)));
      end
      sb.push_row(20, row, row_from_text("", 0) | {32{8'h2E}});
      wait_idle("C3 cleanup");
    end
    $display("C3 row and job accepted in one cycle %0d times", same_cycle_hits);
    if (same_cycle_hits == 0) begin
      fail("C3: no row and job were accepted in the same cycle");
    end

    check_counters("review");
  endtask

  // Limits: stack, budget, lengths, the last rows and the end of the data
  task automatic test_limits();
    int starts [$];
    int lengths [$];

    run_cases("limits", 0, 11);

    // Last row of a window and of the buffer
    load_program(330, '{match("END!", 60)});
    load_program(331, '{match("!", 61)});
    sb.push_window_text(15, {dots(508), "END!"});
    sb.push_window_text(31, {dots(508), "END!"});
    starts = '{0, 508, 509, 0, 0, 0, 0, 508, 100};
    lengths = '{512, 512, 512, 511, 513, 700, 1023, 0, 50};
    foreach (starts[i]) begin
      void'(sb.push_job(15, 330, starts[i], lengths[i], 1000));
      void'(sb.push_job(31, 330, starts[i], lengths[i], 1000));
    end
    void'(sb.push_job(31, 331, 511, 512, 1000));
    void'(sb.push_job(31, 331, 511, 511, 1000));
    void'(sb.push_job(31, 331, 510, 1023, 1000));
    wait_idle("last rows");

    // First instruction near the end of the data and across row halves
    load_program(332, '{ins(OP_CMP, "WXYZ"), match("", 62)});
    load_program(334, '{ins(OP_CMP, "WX"), match("YZ", 63, F_K0 | F_K1)});
    for (int s = 0; s < 506; s++) begin
      int lane;
      if (!((s % 16) >= 9 || s >= 488 || s < 4)) continue;
      lane = s % 4;
      if (s + lane + 4 > 512) lane = 512 - 4 - s;
      sb.push_window_text(s % 32, {dots(s + lane), "WXYZ"});
      void'(sb.push_job(s % 32, (s % 2) ? 332 : 334, s, 512, 100));
      void'(sb.push_job(s % 32, 332, s, s + lane + 3, 100));
    end
    wait_idle("alignment sweep");

    byte_sweep();
    report_hold();
    thread_lengths();
    check_counters("limits");
  endtask

  // Length-bounded jobs on every thread of both pipes. A Z just beyond the length must
  // not match and a Z as its last byte must. Long scans hold the low threads in the
  // second phase, so the jobs land on the high ones.
  task automatic thread_lengths();
    int lengths [4];
    lengths = '{341, 170, 341, 170};
    load_program(346, '{match("Z", 81)});
    load_program(347, '{ins(OP_CMP, "#")});
    for (int round = 0; round < 6; round++) begin
      for (int phase = 0; phase < 2; phase++) begin
        int starts [32];
        int ends [32];
        int fill;
        for (int w = 0; w < 32; w++) begin
          string text;
          bit beyond;
          ends[w] = (round < 4) ? lengths[round] : 8 + pick(505);
          beyond = ((w + round / 2) % 2 == 0) && ends[w] < 512;
          starts[w] = pick(ends[w] / 2);
          text = dots(512);
          text[beyond ? ends[w] : ends[w] - 1] = "Z";
          sb.push_window_text(w, text);
        end
        wait_idle("thread lengths setup");
        fill = (phase == 0 || threads < 16) ? 0 : threads - 16;
        for (int i = 0; i < fill; i++) begin
          void'(sb.push_job(i % 16, 347, 0, 512, 1000));
          void'(sb.push_job(16 + i % 16, 347, 0, 512, 1000));
        end
        for (int w = 0; w < 32; w++) begin
          void'(sb.push_job(w, 346, starts[w], ends[w], 1000));
        end
        wait_idle("thread lengths");
      end
    end
  endtask

  // Every start offset and lane, with operands of all ones, all zeros and mixed bits
  // among random bytes of the full range
  task automatic byte_sweep();
    logic [31:0] operands [3];
    int tags [$];
    int matched;
    operands = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h3CC3_5AA5};
    for (int k = 0; k < 3; k++) begin
      load_program(336 + 2 * k, '{instr(OP_CMP, 0, 4, 0, operands[k]), match("", 64 + k)});
    end
    for (int s = 0; s < 509; s++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int window;
        int place;
        int kind;
        logic [255:0] rows [2];
        if (s + lane + 4 > 512) continue;
        window = (4 * s + lane) % 32;
        place = s + lane;
        kind = (s + lane) % 3;
        for (int r = s / 32; r <= (place + 3) / 32; r++) begin
          logic [255:0] data;
          data = rng.noise();
          for (int c = 0; c < 4; c++) begin
            if ((place + c) / 32 == r) begin
              data[8 * ((place + c) % 32) +: 8] = operands[kind][8 * c +: 8];
            end
          end
          sb.push_row(window, r, data);
        end
        tags.push_back(sb.push_job(window, 336 + 2 * kind, s, place + 4, 100));
        while (sb.row_queue.size() > 32 || sb.job_queue.size() > 16) begin
          @(negedge clk);
        end
      end
    end
    wait_idle("byte sweep");
    matched = 0;
    foreach (tags[i]) begin
      if (sb.done[tags[i]].report[55:54] == 2'd0) matched++;
    end
    $display("byte sweep: %0d jobs, %0d matches", tags.size(), matched);
    if (matched * 10 < tags.size() * 9) begin
      fail("byte sweep: most planted operands were not found");
    end
  endtask

  // A report held at a pipe's offer while the queue is full enters the queue before
  // the reports of threads that retired after it.
  task automatic report_hold();
    int fill [$];
    int held;
    int later [$];
    load_program(344, '{match("", 80)});
    sb.push_window_text(2, "report");
    wait_idle("report hold setup");
    for (int round = 0; round < 3; round++) begin
      fill.delete();
      later.delete();
      mr_blocked = 1;
      for (int i = 0; i < 9; i++) begin
        fill.push_back(sb.push_job(2, 344, 0, 6, 10));
      end
      wait_cycles(150);
      held = sb.push_job(2, 344, 0, 6, 10);
      wait_cycles(100);
      for (int i = 0; i < 4; i++) begin
        later.push_back(sb.push_job(2, 344, 0, 6, 10));
      end
      wait_cycles(200 + 7 * round);
      mr_blocked = 0;
      wait_idle("report hold");
      foreach (fill[i]) begin
        if (sb.done[fill[i]].done_cycle >= sb.done[held].done_cycle) begin
          fail($sformatf("report hold round %0d: a report queued before the stall came after the held one",
                         round));
        end
      end
      foreach (later[i]) begin
        if (sb.done[later[i]].done_cycle <= sb.done[held].done_cycle) begin
          fail($sformatf("report hold round %0d: a later report overtook the one held at the offer",
                         round));
        end
      end
    end
  endtask

  // Random programs and payloads, with rows and jobs racing on shared windows
  task automatic random_traffic(int job_count, int phases, int counter_reads);
    int bases [$];
    int sizes [$];
    for (int phase = 0; phase < phases; phase++) begin
      int base;
      bases.delete();
      sizes.delete();
      base = 8 * pick(4);
      for (int p = 0; p < 8; p++) begin
        code_t code;
        code = rng.random_code(2 + pick(9));
        load_program(base, code);
        bases.push_back(base);
        sizes.push_back(code.size());
        base += code.size() + pick(4);
      end
      if (phase == 0) begin
        fill_all_windows("abcd");
      end
      fork
        begin
          logic [31:0] last [2];
          logic [31:0] value;
          last[0] = 0;
          last[1] = 0;
          for (int i = 0; i < counter_reads; i++) begin
            for (int p = 0; p < 2; p++) begin
              reg_read32(A_PIPE + 'h40 * p, value);
              if (value < last[p]) begin
                fail($sformatf("issue counter of pipe %0d went back from %0d to %0d", p,
                               last[p], value));
              end
              last[p] = value;
            end

            // Words 480 and up belong to no program, so they may change under load.
            load_word(1 + pick(3), 480 + pick(32), {rng.next(), rng.next()});
          end
        end
      join_none
      for (int j = 0; j < job_count; j++) begin
        int chosen;
        int window;
        int start;
        int length;
        int budget;
        int rows_before;
        while (sb.job_queue.size() > 24 || sb.row_queue.size() > 48) begin
          @(negedge clk);
        end
        if (chance(30)) begin
          int first_row;
          int last_row;
          window = pick(32);
          first_row = pick(16);
          last_row = first_row + pick(16 - first_row);
          for (int r = first_row; r <= last_row; r++) begin
            sb.push_row(window, r, chance(20) ? rng.high_row("abcd") :
                                   rng.row(chance(50) ? "abcd" : "abcdefgh"));
          end
        end
        chosen = pick(bases.size());
        window = pick(32);
        start = chance(50) ? pick(40) : chance(40) ? 470 + pick(42) : pick(512);
        length = chance(40) ? 512 : chance(30) ? pick(65) : chance(20) ? 513 + pick(511) : pick(513);
        budget = chance(4) ? 0 : chance(70) ? pick(200) : pick(1200);
        rows_before = chance(50) ? 0 : sb.rows_pushed;
        void'(sb.push_job(window, bases[chosen] + (chance(80) ? 0 : pick(sizes[chosen])), start,
                       length, budget, rows_before));
      end
      wait_idle("random traffic");
    end
  endtask

  task automatic test_random();
    pl_gap_percent = 10;
    jd_gap_percent = 10;
    mr_stall_percent = 10;
    random_traffic(400, 2, 20);
    check_counters("random");
  endtask

  task automatic test_backpressure();
    pl_gap_percent = 40;
    jd_gap_percent = 40;
    mr_stall_percent = 40;
    withdraw_percent = 20;
    garbage_when_idle = 1;
    long_stalls = 1;
    random_traffic(350, 1, 30);
    check_counters("backpressure");
  endtask

  task automatic test_workload();
    int total_jobs;
    int warm_jobs;
    int window_tag [32];
    logic [31:0] first [2];
    logic [31:0] last [2];
    longint first_cycle [2];
    longint last_cycle [2];
    bit measured;
    real rate;
    int no_match;
    longint start_cycle;
    longint all_issues;
    int tags [$];

    total_jobs = 900;
    void'($value$plusargs("jobs=%d", total_jobs));
    warm_jobs = total_jobs / 8;
    load_program(0, '{ins(OP_CMP, "q"), ins(OP_STAR, "abcd", 0, F_C), match("z", 42)});
    for (int w = 0; w < 32; w++) begin
      window_tag[w] = -1;
    end
    clear_counters();
    measured = 0;
    fork
      begin
        while (sb.jobs_accepted < warm_jobs) @(negedge clk);
        for (int p = 0; p < 2; p++) begin
          reg_read32(A_PIPE + 'h40 * p, first[p]);
          first_cycle[p] = reg_ack_time;
        end
        while (sb.jobs_accepted < total_jobs - warm_jobs) @(negedge clk);
        for (int p = 0; p < 2; p++) begin
          reg_read32(A_PIPE + 'h40 * p, last[p]);
          last_cycle[p] = reg_ack_time;
        end
        measured = 1;
      end
    join_none
    start_cycle = cycle;
    for (int j = 0; j < total_jobs; j++) begin
      int window;
      int oldest;
      string text;
      while (sb.row_queue.size() >= 16) begin
        @(negedge clk);
      end
      window = -1;
      oldest = -1;
      for (int k = 0, w = pick(32); k < 32; k++, w = (w + 1) % 32) begin
        if (window_tag[w] < 0 || sb.done.exists(window_tag[w])) begin
          window = w;
          break;
        end
        if (oldest < 0 || window_tag[w] < window_tag[oldest]) begin
          oldest = w;
        end
      end
      if (window < 0) begin
        window = oldest;
      end
      text = rng.workload_text(j % 5 == 4);
      for (int r = 0; r < 16; r++) begin
        sb.push_row(window, r, row_from_text(text, 32 * r));
      end
      window_tag[window] = sb.push_job(window, 0, 0, 512, 5000);
      tags.push_back(window_tag[window]);
    end
    wait_idle("workload");
    while (!measured) @(negedge clk);
    check_counters("workload");

    no_match = 0;
    all_issues = 0;
    foreach (tags[i]) begin
      logic [1:0] status;
      status = sb.done[tags[i]].report[55:54];
      if (status == 2'd1) no_match++;
      if (status >= 2'd2) begin
        fail($sformatf("workload job %0d ended with status %s, outside the workload's shape",
                       tags[i], status_name(status)));
      end
      all_issues += sb.done[tags[i]].issues;
    end
    rate = real'(last[0] - first[0]) / real'(last_cycle[0] - first_cycle[0]) +
           real'(last[1] - first[1]) / real'(last_cycle[1] - first_cycle[1]);
    $display("workload: %0d jobs, %0d without a match, measured over %0d cycles", total_jobs,
             no_match, last_cycle[0] - first_cycle[0]);
    if (no_match * 4 < total_jobs * 3) begin
      fail($sformatf("workload has only %0d of %0d jobs without a match", no_match, total_jobs));
    end
    $display("FIGURE issue_rate %0.3f", rate);
    $display("FIGURE issues_per_job %0d", (all_issues + total_jobs / 2) / total_jobs);
    $display("FIGURE cycles %0d", cycle - start_cycle);
  endtask

  // Latency: fewer than seven threads, no dispatch or write while they run
  task automatic test_latency();
    string text;
    int scan_tags [$];
    int pop_tags [$];
    real plain_interval;
    real pop_interval;
    real longest;

    load_program(340, '{ins(OP_CMP, "#")});
    load_program(341, '{ins(OP_CMP, "x"), ins(OP_STAR, "a"), match("y", 70)});
    random_window(0, "bcdefg");
    // Runs of D/4, D/2+1 and D-1 push that many choice points and pop them all.
    for (int k = 0; k < 3; k++) begin
      int run;
      run = (k == 0) ? model.depth / 4 : (k == 1) ? model.depth / 2 + 1 : model.depth - 1;
      text = "x";
      for (int i = 0; i < run; i++) text = {text, "a"};
      sb.push_window_text(1 + k, {text, "z"});
    end
    wait_idle("latency setup");
    longest = 0;

    // One thread at a time, then six together
    for (int round = 0; round < 2; round++) begin
      scan_tags.delete();
      pop_tags.delete();
      scan_tags.push_back(sb.push_job(0, 340, 0, 64, 1000));
      if (round == 0) wait_idle("latency");
      scan_tags.push_back(sb.push_job(0, 340, 0, 512, 1000));
      if (round == 0) wait_idle("latency");
      scan_tags.push_back(sb.push_job(0, 340, 0, 256, 1000));
      if (round == 0) wait_idle("latency");
      for (int k = 0; k < 3; k++) begin
        pop_tags.push_back(sb.push_job(1 + k, 341, 0, 24, 1000));
        if (round == 0) wait_idle("latency");
      end
      wait_idle("latency");

      plain_interval = 0;
      foreach (scan_tags[i]) begin
        foreach (scan_tags[j]) begin
          done_t a;
          done_t b;
          real interval;
          a = sb.done[scan_tags[i]];
          b = sb.done[scan_tags[j]];
          if (b.issues <= a.issues) continue;
          interval = real'((b.done_cycle - b.accept_cycle) - (a.done_cycle - a.accept_cycle)) /
                     real'(b.issues - a.issues);
          if (interval > plain_interval) plain_interval = interval;
        end
      end
      pop_interval = 0;
      foreach (pop_tags[i]) begin
        foreach (pop_tags[j]) begin
          done_t a;
          done_t b;
          real interval;
          int plain;
          a = sb.done[pop_tags[i]];
          b = sb.done[pop_tags[j]];
          if (b.pops <= a.pops) continue;
          plain = (b.issues - b.pops) - (a.issues - a.pops);
          interval = (real'((b.done_cycle - b.accept_cycle) - (a.done_cycle - a.accept_cycle)) -
                      plain_interval * plain) / real'(b.pops - a.pops);
          if (interval > pop_interval) pop_interval = interval;
        end
      end
      $display("latency %s: plain reissue %0.2f cycles, reissue after a pop %0.2f cycles",
               (round == 0) ? "one thread" : "six threads", plain_interval, pop_interval);
      foreach (pop_tags[i]) begin
        if (sb.done[pop_tags[i]].report[55:54] != 2'd1 ||
            (i > 0 && sb.done[pop_tags[i]].pops <= sb.done[pop_tags[i - 1]].pops)) begin
          fail($sformatf("latency: pop job %0d ends %s after %0d pops", i,
                         status_name(sb.done[pop_tags[i]].report[55:54]), sb.done[pop_tags[i]].pops));
        end
        $display("  pop job: %0d issues, %0d pops, %0d cycles", sb.done[pop_tags[i]].issues,
                 sb.done[pop_tags[i]].pops, sb.done[pop_tags[i]].done_cycle - sb.done[pop_tags[i]].accept_cycle);
      end
      if (plain_interval > longest) longest = plain_interval;
      if (pop_interval > longest) longest = pop_interval;
    end

    $display("FIGURE reissue_cycles %0d", $rtoi(longest + 0.5));
    if (longest > 7.05) begin
      fail($sformatf("uncontended reissue interval %0.2f cycles, more than 7", longest));
    end
    check_counters("latency");
  endtask
  // Background traffic: freshly loaded windows and scan jobs at word 0, until traffic_on drops
  bit traffic_on;
  bit traffic_running;

  task automatic background_traffic(int excluded_a, int excluded_b);
    int window_tag [32];
    for (int w = 0; w < 32; w++) begin
      window_tag[w] = -1;
    end
    traffic_running = 1;
    while (traffic_on) begin
      int window;
      int oldest;
      string text;
      @(negedge clk);
      if (sb.row_queue.size() >= 16 || sb.pending.size() + sb.job_queue.size() > 40) continue;
      window = -1;
      oldest = -1;
      for (int k = 0, w = pick(32); k < 32; k++, w = (w + 1) % 32) begin
        if (w == excluded_a || w == excluded_b) continue;
        if (window_tag[w] < 0 || sb.done.exists(window_tag[w])) begin
          window = w;
          break;
        end
        if (oldest < 0 || window_tag[w] < window_tag[oldest]) begin
          oldest = w;
        end
      end
      if (window < 0) begin
        window = oldest;
      end
      text = rng.workload_text(pick(4) == 0);
      for (int r = 0; r < 16; r++) begin
        sb.push_row(window, r, row_from_text(text, 32 * r));
      end
      window_tag[window] = sb.push_job(window, 0, 0, 512, 5000);
    end
    traffic_running = 0;
  endtask

  task automatic start_traffic(int excluded_a, int excluded_b);
    traffic_on = 1;
    fork
      background_traffic(excluded_a, excluded_b);
    join_none
    wait (traffic_running);
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    wait (!traffic_running);
  endtask

  // Core reset pin, changed at a falling edge of clk

  task automatic core_reset_enter();
    stop_traffic();
    @(negedge clk);
    rst_n = 0;
    streams_hold = 1;
    core_fall_time = $realtime;
    repeat (2) @(negedge clk);
    sb.clear_queues();
    jd_item_loaded = 0;
  endtask

  task automatic core_reset_leave();
    @(negedge clk);
    rst_n = 1;
    core_rise_time = $realtime;
    streams_hold = 0;
  endtask

  function automatic string probe_text();
    return {dots(40), "pq", dots(10), "rs"};
  endfunction

  task automatic check_reset_counters(string what, int writes);
    sb.writes[0] = writes;
    sb.writes[1] = writes;
    check_counters(what);
  endtask

  // R6, R7, R8, C2: core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] value;
    longint ack_cycle;
    int tags [$];
    bit scratch_done;

    load_program(0, '{ins(OP_CMP, "q"), ins(OP_STAR, "abcd", 0, F_C), match("z", 42)});
    old_word = match("pq", 100);
    load_word(3, 450, old_word);
    reg_write32(A_SCRATCH, 32'h1234_5678);

    // First reset: ID and STATUS during it, a core-side read across its end
    start_traffic(8, 24);
    wait_cycles(2500);
    core_reset_enter();
    #60;
    reg_expect(A_ID, ID_VALUE, "ID during a core reset");
    reg_read32(A_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("STATUS during a core reset reads %h", value));
    end
    fork
      begin
        #150;
        core_reset_leave();
      end
    join_none
    reg_read32(A_SCRATCH, value);
    ack_cycle = reg_ack_time;
    if (value !== 0) begin
      fail($sformatf("scratch after a core reset reads %h", value));
    end
    if (ack_cycle <= core_rise_cycle || $realtime < core_rise_time) begin
      fail("core-side read acknowledged while the core was in reset");
    end
    reg_read32(A_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("STATUS after a core reset reads %h", value));
    end
    check_reset_counters("counters after the first core reset", 0);

    // Program words kept
    sb.push_window_text(8, probe_text());
    sb.push_window_text(24, probe_text());
    tags.push_back(sb.push_job(8, 450, 0, 512, 100));
    tags.push_back(sb.push_job(24, 450, 0, 512, 100));
    wait_idle("program words after the core reset");
    start_traffic(8, 24);
    wait_cycles(1500);

    // R6: a bytecode write pending across a core reset
    for (int round = 0; round < 4; round++) begin
      realtime offsets [4];
      realtime ack_at;
      bit completed;
      logic [31:0] unused;
      offsets = '{1.0, 12.0, 24.0, 37.0};
      new_word = match("pq", 200 + round);
      reg_write32(A_LOW + 8 * 450, new_word[31:0]);
      ack_at = 0;
      fork
        begin
          reg_access(1, A_HIGH_BOTH + 8 * 450, new_word[63:32], unused, completed);
          ack_at = completed ? reg_ack_realtime : $realtime;
          if (!completed) begin
            fail("R6: bytecode write pending across a core reset never completed");
          end
        end
      join_none
      wait (reg_req === 1'b1);
      #(offsets[round]);
      core_reset_enter();
      #250;
      core_reset_leave();
      while (ack_at == 0) @(negedge clk);
      if (ack_at > core_fall_time + 40.0 && ack_at < core_rise_time) begin
        fail("R6: register write acknowledged while the core was in reset");
      end
      model.write_word(3, 450, new_word);
      wait_cycles(20);
      check_reset_counters($sformatf("counters after core reset %0d", round + 2), 1);
      sb.push_window_text(8, probe_text());
      sb.push_window_text(24, probe_text());
      tags.push_back(sb.push_job(8, 450, 0, 512, 100));
      tags.push_back(sb.push_job(24, 450, 0, 512, 100));
      wait_idle("R6 probes");
      $display("R6 round %0d: write %0.1f ns before the reset, probe reports %s / %s", round,
               offsets[round], report_text(sb.done[tags[tags.size() - 2]].report),
               report_text(sb.done[tags[tags.size() - 1]].report));
      start_traffic(8, 24);
      wait_cycles(1500 + 97 * round);
    end

    // C2: an access in the first cycle after the reset ends. The pin rises early in a high
    // phase of reg_clk, so the host's offer meets the first reg_clk edge with rst_n high.
    core_reset_enter();
    #200;
    @(posedge reg_clk);
    core_reset_leave();
    scratch_done = 0;
    fork
      begin
        reg_write32(A_SCRATCH, 32'hC0FF_EE01);
        check_access_bound("scratch write after a core reset", reg_ack_edge - core_rise_reg_edge,
                           reg_req_at_core_rise);
        scratch_done = 1;
      end
    join_none
    sb.push_row(8, 0, row_from_text("", 0) | {32{8'h2E}});
    sb.push_row(8, 1, row_from_text("........pq", 0));
    tags.push_back(sb.push_job(8, 450, 0, 64, 100));
    @(negedge clk);
    while (last_jd_cycle < core_rise_cycle) @(negedge clk);
    if (last_jd_cycle > core_rise_cycle + 12) begin
      fail($sformatf("C2: job offered at the end of the reset accepted %0d cycles later",
                     last_jd_cycle - core_rise_cycle));
    end
    while (!scratch_done) @(negedge clk);
    reg_expect(A_SCRATCH, 32'hC0FF_EE01, "scratch written right after the core reset");
    wait_idle("first cycle after the core reset");
    if (sb.done[tags[tags.size() - 1]].report[55:54] != 2'd0) begin
      fail("C2: job given at the end of the reset found no match");
    end

    // C2: a read in the first cycle after the reset ends
    core_reset_enter();
    #200;
    @(posedge reg_clk);
    core_reset_leave();
    reg_expect(A_SCRATCH, 0, "scratch read right after the core reset");
    check_access_bound("scratch read after a core reset", reg_ack_edge - core_rise_reg_edge,
                       reg_req_at_core_rise);
    start_traffic(8, 24);
    wait_cycles(2000);
    stop_traffic();
    wait_idle("core reset run");
    check_counters("core reset run");

    test_mode_resets();
  endtask

  // Test mode: both resets follow their pins, with scan_en low
  task automatic test_mode_resets();
    logic [31:0] value;
    int waited;
    @(negedge clk);
    test_mode = 1;
    reg_write32(A_SCRATCH, 32'h7E57_0001);
    load_word(3, 460, ins(OP_CMP, "#"));
    sb.push_window_text(3, "");
    sb.push_window_text(19, "");
    for (int i = 0; i < 4; i++) begin
      void'(sb.push_job((i % 2) ? 19 : 3, 460, 0, 512, 1000));
    end
    while (sb.job_queue.size() > 0 || jd_valid === 1'b1) @(negedge clk);
    wait_cycles(50);

    // Core reset: the logic clears with the port flops, and both return at the pin's rise
    core_reset_enter();
    #20;
    core_reset_leave();
    waited = 0;
    while (pl_ready !== 1'b1 || jd_ready !== 1'b1) begin
      @(posedge clk);
      #0.1;
      waited++;
      if (waited > 2) begin
        fail("test mode: pl_ready or jd_ready not back two edges after the reset pin rose");
        break;
      end
    end
    reg_expect(A_SCRATCH, 0, "scratch after a core reset in test mode");
    check_reset_counters("counters after a core reset in test mode", 0);
    sb.push_window_text(8, probe_text());
    void'(sb.push_job(8, 450, 0, 512, 100));
    wait_idle("probe after a core reset in test mode");

    // Register port reset for one edge while the core still shows its done level
    fork
      reg_write32(A_SCRATCH, 32'h7E57_0002);
    join_none
    wait (reg_ack === 1'b1);
    #1;
    reg_rst_n = 0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1;
    while (reg_busy) @(negedge reg_clk);
    reg_expect(A_SCRATCH, 32'h7E57_0002, "scratch after a short register port reset in test mode");

    // A request launched as the core leaves reset, cut by a register port reset while
    // the core still holds off new requests. The write happens once or not at all.
    value = 32'h7E57_0002;
    for (int k = 0; k < 8; k++) begin
      for (int m = 2; m < 5; m++) begin
        logic [31:0] unused;
        logic [31:0] now;
        bit completed;
        logic [31:0] written;
        written = 32'h7E57_1000 + 16 * k + m;
        core_reset_enter();
        #10;
        fork
          reg_access(1, A_SCRATCH, written, unused, completed);
        join_none
        repeat (k) @(negedge clk);
        core_reset_leave();
        repeat (m) @(negedge reg_clk);
        reg_rst_n = 0;
        @(negedge reg_clk);
        reg_rst_n = 1;
        while (reg_busy) @(negedge reg_clk);
        reg_read32(A_SCRATCH, now);
        if (now !== 0 && now !== written) begin
          fail($sformatf("test mode: scratch reads %h after a cut write of %h", now, written));
        end
      end
    end
    check_reset_counters("counters after the cut requests in test mode", 0);
    repeat (4) @(negedge reg_clk);
    @(negedge clk);
    test_mode = 0;
    wait_idle("test mode");
    check_counters("test mode");
  endtask

  // R6, C5: register port reset alone with a bytecode write in flight
  task automatic test_reg_reset();
    logic [63:0] word;
    logic [63:0] new_word;
    int written;
    bit scratch_done;

    load_program(0, '{ins(OP_CMP, "q"), ins(OP_STAR, "abcd", 0, F_C), match("z", 42)});
    word = match("pq", 100);
    load_word(3, 450, word);
    sb.push_window_text(8, probe_text());
    sb.push_window_text(24, probe_text());
    wait_idle("probe windows");
    start_traffic(8, 24);
    wait_cycles(2000);
    written = 0;

    for (int round = 0; round < 8; round++) begin
      bit completed;
      logic [31:0] unused;
      int reports_before;
      int tag_a;
      int tag_b;
      new_word = match((round % 2) ? "rs" : "pq", 200 + round);
      reg_write32(A_LOW + 8 * 450, new_word[31:0]);
      fork
        reg_access(1, A_HIGH_BOTH + 8 * 450, new_word[63:32], unused, completed);
      join_none
      wait (reg_req === 1'b1);
      #(0.7 + 6.1 * round);
      reg_rst_n = 0;
      reports_in_reg_reset = 0;
      repeat (50) @(negedge reg_clk);

      // Jobs of the background traffic end in bursts, so the reset is held until a report
      // shows the core running, within a bound longer than any background job.
      for (int extra = 0; extra < 1000 && reports_in_reg_reset == 0; extra++) begin
        @(negedge reg_clk);
      end
      reg_rst_n = 1;
      scratch_done = 0;
      fork
        begin
          reg_write32(A_SCRATCH, 32'h5000 + round);
          scratch_done = 1;
        end
      join_none
      while (!scratch_done) @(negedge clk);
      reg_expect(A_SCRATCH, 32'h5000 + round, "scratch written right after the register port reset");
      sb.writes[0]++;
      sb.writes[1]++;
      if (reports_in_reg_reset == 0) begin
        fail("R6: no report while the register port was in reset");
      end

      // C5: the whole word or nothing, the same in both pipes
      tag_a = sb.push_variant_job(8, 450, 0, 512, 450, new_word);
      tag_b = sb.push_variant_job(24, 450, 0, 512, 450, new_word);
      while (!(sb.done.exists(tag_a) && sb.done.exists(tag_b))) @(negedge clk);
      if (sb.done[tag_a].variant < 0 || sb.done[tag_a].variant != sb.done[tag_b].variant) begin
        fail($sformatf("C5 round %0d: torn bytecode word (%s / %s)", round,
                       report_text(sb.done[tag_a].report), report_text(sb.done[tag_b].report)));
      end else begin
        $display("C5 round %0d: reset %0.1f ns after the request, word %s", round,
                 0.7 + 6.1 * round, (sb.done[tag_a].variant == 1) ? string'("written") : string'("not written"));
      end
      if (sb.done[tag_a].variant == 1) begin
        model.write_word(3, 450, new_word);
        written++;
      end
      wait_cycles(300 + 37 * round);
    end
    $display("C5: word written in %0d of 8 rounds", written);

    // A request raised while the register port is in reset, held until its reg_ack
    host_keeps_request = 1;
    for (int round = 0; round < 6; round++) begin
      bit completed;
      logic [31:0] unused;
      int tag_a;
      int tag_b;
      new_word = match((round % 2) ? "pq" : "rs", 300 + round);
      reg_write32(A_LOW + 8 * 450, new_word[31:0]);
      @(negedge reg_clk);
      #(1.3 + 3.7 * round);
      reg_rst_n = 0;
      #(17.0 - 3.1 * round);
      completed = 0;
      fork
        begin
          reg_access(1, A_HIGH_BOTH + 8 * 450, new_word[63:32], unused, completed);
        end
      join_none
      repeat (20) @(negedge reg_clk);
      reg_rst_n = 1;
      while (!completed) @(negedge clk);
      // A request cut by the reset and carried out after it may write the word twice.
      sb.writes[0] += 2;
      sb.writes[1] += 2;
      tag_a = sb.push_variant_job(8, 450, 0, 512, 450, new_word);
      tag_b = sb.push_variant_job(24, 450, 0, 512, 450, new_word);
      while (!(sb.done.exists(tag_a) && sb.done.exists(tag_b))) @(negedge clk);
      if (sb.done[tag_a].variant != 1 || sb.done[tag_b].variant != 1) begin
        fail($sformatf("C5 held round %0d: request held through the reset did not write the word (%s / %s)",
                       round, report_text(sb.done[tag_a].report), report_text(sb.done[tag_b].report)));
      end
      model.write_word(3, 450, new_word);
    end
    host_keeps_request = 0;

    // Access at the first edge after a register port reset
    reg_write32(A_SCRATCH, 32'h5CA7_0001);
    reg_reset_pulse(6);
    reg_expect(A_SCRATCH, 32'h5CA7_0001, "scratch read right after the register port reset");
    check_access_bound("scratch read after a register port reset", reg_ack_edge - reg_rise_edge,
                       reg_req_at_rise);
    reg_reset_pulse(6);
    reg_write32(A_SCRATCH, 32'h5CA7_0002);
    check_access_bound("scratch write after a register port reset", reg_ack_edge - reg_rise_edge,
                       reg_req_at_rise);
    reg_expect(A_SCRATCH, 32'h5CA7_0002, "scratch written right after the register port reset");
    reg_reset_pulse(6);
    reg_expect(A_ID, ID_VALUE, "ID read right after the register port reset");
    check_access_bound("ID read after a register port reset", reg_ack_edge - reg_rise_edge,
                       reg_req_at_rise);

    stop_traffic();
    wait_idle("register port reset run");
    cut_read_sweep();
    check_counters("register port reset run");
  endtask

  // Register port reset pin low for the given reg_clk edges. It rises after a rising edge, so
  // that an access started now meets the first edge with the pin high.
  task automatic reg_reset_pulse(int edges);
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (edges) @(posedge reg_clk);
    #1;
    reg_rst_n = 1;
  endtask

  // A read of one register cut by a register port reset that covers low_edges rising edges of
  // reg_clk from the k-th after the request, then a read of another register offered at the
  // first edge with the pin high. The host side is driven here directly, since the reset
  // must fall at a chosen edge and the second request must follow at once.
  task automatic cut_read(int k, int low_edges, int first_addr, logic [31:0] first_value,
                           int second_addr, logic [31:0] second_value, output longint edges,
                           output bit presented);
    int waited;
    while (reg_busy) @(negedge reg_clk);
    reg_busy = 1;
    @(negedge reg_clk);
    reg_write = 0;
    reg_addr = 16'(first_addr);
    reg_req = 1;
    for (int e = 0; e < k; e++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && reg_req === 1'b1) begin
        if (reg_rdata !== first_value) begin
          fail($sformatf("cut read k %0d: read %h from %h, expected %h", k, reg_rdata,
                         first_addr, first_value));
        end
        reg_req = 0;
      end
    end

    // Reset, then the second read
    reg_rst_n = 0;
    reg_req = 0;
    repeat (low_edges) @(negedge reg_clk);
    reg_rst_n = 1;
    if (reg_ack !== 1'b0) begin
      fail($sformatf("cut read k %0d: reg_ack %b as the reset pin rises", k, reg_ack));
    end
    reg_addr = 16'(second_addr);
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    edges = reg_edges - reg_rise_edge;
    presented = reg_req_at_rise;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("cut read k %0d: no reg_ack for the read of %h after the reset", k,
                     second_addr));
    end else if (reg_rdata !== second_value) begin
      fail($sformatf("cut read k %0d: read %h from %h after the reset, expected %h (the cut read of %h gives %h)",
                     k, reg_rdata, second_addr, second_value, first_addr, first_value));
    end
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 10) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("cut read k %0d: reg_ack stays high after the request to %h", k, second_addr));
    end

    // No late reg_ack from the cut read
    repeat (4) begin
      if (reg_ack !== 1'b0) begin
        fail($sformatf("cut read k %0d: reg_ack %b without a request", k, reg_ack));
      end
      @(negedge reg_clk);
    end
    reg_busy = 0;
  endtask

  // Sweep of the reset edge over a read, in rounds that each move reg_clk by step_ns against
  // clk. In test mode a reset can cover a single edge.
  task automatic cut_read_rounds(bit test, int rounds, real step_ns, logic [31:0] scratch,
                                  logic [31:0] rows);
    @(negedge clk);
    test_mode = test;
    for (int round = 0; round < rounds; round++) begin
      string counts;
      counts = "";
      for (int k = 0; k < 11; k++) begin
        longint edges;
        bit presented;
        if ((k + round) % 2 == 0) begin
          cut_read(k, test ? 1 : 4, A_SCRATCH, scratch, A_ROWS, rows, edges, presented);
        end else begin
          cut_read(k, test ? 1 : 4, A_ROWS, rows, A_SCRATCH, scratch, edges, presented);
        end
        counts = {counts, $sformatf(" %0d", edges)};
        if (!test) begin
          check_access_bound($sformatf("read after a reset %0d edges into a read", k), edges,
                             presented, 0);
        end
      end
      $display("cut reads, %s, clk %0.2f ns, reg_clk %0.2f ns later: reg_ack after%s edges",
               test ? "test mode" : "functional mode", period_ns, step_ns * round, counts);
      reg_shift_ns = step_ns;
      repeat (2) @(negedge reg_clk);
    end
    @(negedge clk);
    test_mode = 0;
  endtask

  task automatic cut_read_sweep();
    logic [31:0] scratch;
    logic [31:0] rows;
    real period;
    scratch = 32'h5EED_0001;
    reg_write32(A_SCRATCH, scratch);
    rows = 32'(sb.rows);
    cut_read_rounds(1, 5, 0.25, scratch, rows);

    // Test mode with clk at the shift rate of 10 ns. The core then takes longer than a reg_clk
    // cycle to drop its done level once the request level falls, which the port's settling
    // count must cover.
    period = period_ns;
    @(negedge clk);
    period_ns = 10.0;
    cut_read_rounds(1, 8, 1.25, scratch, rows);
    @(negedge clk);
    period_ns = period;

    cut_read_rounds(0, 5, 0.25, scratch, rows);
  endtask

  initial begin
    // Every variable gets a value, since netlist runs start the bench's variables at random.
    rst_n = 0;
    reg_rst_n = 0;
    pl_valid = 0;
    pl_window = '0;
    pl_row = '0;
    pl_data = '0;
    jd_valid = 0;
    jd_data = '0;
    mr_ready = 1;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    cycle = 0;
    judging = 0;
    threads = 16;
    watchdog_cycles = 1500000;
    pl_gap_percent = 0;
    jd_gap_percent = 0;
    mr_stall_percent = 0;
    withdraw_percent = 0;
    garbage_when_idle = 0;
    streams_hold = 0;
    mr_stall_left = 0;
    long_stalls = 0;
    mr_blocked = 0;
    pl_taken = 0;
    jd_taken = 0;
    jd_item_loaded = 0;
    same_cycle_hits = 0;
    last_jd_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_low_at_rise = 0;
    core_rise_cycle = 0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    reg_low_at_rise = 0;
    reports_in_reg_reset = 0;
    core_fall_time = 0;
    core_rise_time = 0;
    mr_was_waiting = 0;
    mr_held_data = '0;
    reset_acted = 0;
    reg_busy = 0;
    host_keeps_request = 0;
    reg_ack_time = 0;
    reg_ack_realtime = 0;
    reg_ack_edge = 0;
    reg_edges = 0;
    reg_rise_edge = 0;
    reg_req_at_rise = 0;
    core_pin_seen = 1'bx;
    core_rise_reg_edge = 0;
    reg_req_at_core_rise = 0;
    traffic_on = 0;
    traffic_running = 0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new(16);
    sb = new(model);
    case (test_name)
      "smoke", "latency": watchdog_cycles = 100000;
      "review", "limits": watchdog_cycles = 150000;
      "workload":         watchdog_cycles = 250000;
      default:            watchdog_cycles = 400000;
    endcase
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_run();
    case (test_name)
      "smoke":        test_smoke();
      "review":       test_review();
      "limits":       test_limits();
      "random":       test_random();
      "backpressure": test_backpressure();
      "workload":     test_workload();
      "latency":      test_latency();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    conclude();
  end

endmodule
