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
  localparam int A_REVISION  = 'h0010;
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
  logic [31:0]   revision_value;

  function automatic void fail(string text);
    rxe_log::fail(text);
  endfunction

  // Expected revision
  // The text is parsed here rather than with %d, which would read a typo as some number and
  // let the run compare against it. Release 2.1 reads 1.
  function automatic string take_revision();
    string text;
    int number;
    revision_value = 32'h0000_0001;
    if (!$value$plusargs("revision=%s", text)) begin
      return $test$plusargs("revision") ? "+revision needs a decimal value, as in +revision=2" : "";
    end
    if (text.len() == 0) begin
      return "+revision= gives no number";
    end
    number = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") begin
        return $sformatf("+revision=%s is not a decimal number", text);
      end
      if (number <= 255) begin
        number = number * 10 + (text[i] - "0");
      end
    end
    if (number > 255) begin
      return $sformatf("+revision=%s is outside 0 to 255", text);
    end
    revision_value = 32'(number);
    return "";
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
  int      core_fall_edges;

  // Writes to 0x000C as the pins show them
  bit          control_req_seen;
  bit          control_launch_next;
  bit          control_launched;
  realtime     control_launch_time;
  int          control_clk_edges;
  logic [31:0] control_wdata;
  bit          control_ack_pending;
  realtime     control_done_time;
  int          control_ack_edges;

  // Monitor: a transfer happens at the rising edge, with the values from before it
  logic        mr_was_waiting;
  logic [63:0] mr_held_data;
  bit          reset_acted;

  always @(posedge clk) begin
    bit core_forbid;
    bit mr_taken;
    cycle++;

    // Counter control: the edge W at which the core takes a write to 0x000C, and the model's
    // view of this edge before its transfers
    if (control_launched && $realtime > control_launch_time) begin
      control_clk_edges++;
      if (control_clk_edges == 3) begin
        control_launched = 0;
        sb.take_control(cycle, control_wdata[1:0]);
      end
    end
    if (cycle == sb.control_edge + 4) begin
      control_done_time = $realtime;
      control_ack_edges = 0;
      control_ack_pending = 1;
    end
    sb.take_edge(cycle);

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

    // Edges since the pin last fell, however short the pulse
    if (rst_n === 1'b0 && core_low_edges == 1) begin
      core_fall_edges = 1;
    end else if (core_fall_edges < 1000000) begin
      core_fall_edges++;
    end

    // R7, C2: port flops low from the third edge after the pin falls until the core has left
    // reset. In test mode the reset follows the pin, so they are low from the first edge. A
    // pulse shorter than four edges still brings them low by the third.
    if (test_mode === 1'b1) begin
      core_forbid = (rst_n === 1'b0 && core_low_edges >= 2);
    end else begin
      core_forbid = (rst_n === 1'b0 && core_low_edges >= 4) ||
                    (rst_n === 1'b1 && core_high_edges <= 3 && core_low_at_rise >= 4) ||
                    core_fall_edges == 4;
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
    if ((test_mode === 1'b1) ? (rst_n === 1'b0 && core_low_edges == 1) : (core_fall_edges == 4)) begin
      sb.drop_core_state(cycle);
    end
  end

  // First reg_clk edges after a reset, and whether an access was presented there
  longint reg_edges;
  longint reg_rise_edge;
  bit     reg_req_at_rise;
  logic   core_pin_seen;
  longint core_rise_reg_edge;
  bit     reg_req_at_core_rise;
  bit     core_rise_pending;
  longint core_high_edge;

  // R7, C2: reg_ack low through a register port reset
  always @(posedge reg_clk) begin
    bit reg_forbid;
    reg_edges++;
    if (rst_n === 1'b1 && core_pin_seen === 1'b0) begin
      core_rise_reg_edge = reg_edges;
      reg_req_at_core_rise = (reg_req === 1'b1);
    end
    core_pin_seen = rst_n;
    if (core_rise_pending && rst_n === 1'b1) begin
      core_rise_pending = 0;
      core_high_edge = reg_edges;
    end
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

  // Writes to 0x000C. With the port settled and the core running and past its hold, the port
  // raises its request level at the reg_clk edge after the first one that sees reg_req high,
  // and the core takes the write at the third clk edge after that one.
  always @(posedge reg_clk) begin
    if (control_launch_next) begin
      control_launch_next = 0;
      control_launch_time = $realtime;
      control_clk_edges = 0;
      control_launched = 1;
    end
    if (reg_req === 1'b1 && !control_req_seen && reg_write === 1'b1 &&
        reg_addr[15:2] == 14'(A_CLEAR / 4) && reg_ack === 1'b0 && reg_rst_n === 1'b1 &&
        reg_high_edges > 8 && rst_n === 1'b1 && core_high_edges > 40) begin
      control_launch_next = 1;
      control_wdata = reg_wdata;
    end
    control_req_seen = (reg_req === 1'b1);

    // reg_ack rises at the third reg_clk edge after W + 4, so it reads 1 from the fourth. A
    // register port reset abandons the access and its reg_ack.
    if (reg_rst_n !== 1'b1) begin
      control_ack_pending = 0;
    end
    if (control_ack_pending && $realtime > control_done_time) begin
      control_ack_edges++;
      if ((control_ack_edges <= 3) ? (reg_ack !== 1'b0) : (reg_ack !== 1'b1)) begin
        fail($sformatf("counter control: reg_ack %b before reg_clk edge %0d after W + 4 of the write of %h to 0x000C, expected to rise at the third",
                       reg_ack, control_ack_edges, control_wdata));
        control_ack_pending = 0;
      end else if (control_ack_edges == 4) begin
        control_ack_pending = 0;
      end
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

  // Access after a reset: reg_ack within B reg_clk edges of the first edge out of reset, with B
  // from the periods as the interface specification gives it in "Access after a reset"
  function automatic int edges_for_cycles(int cycles);
    longint clk_ps;
    longint reg_ps;
    // Whole picoseconds, so that an exact ratio is not rounded up by one
    clk_ps = longint'(period_ns * 1000.0);
    reg_ps = longint'(reg_period_ns * 1000.0);
    return int'((cycles * clk_ps + reg_ps - 1) / reg_ps);
  endfunction

  function automatic int access_bound_port();
    return 11 + edges_for_cycles(8);
  endfunction

  function automatic int access_bound_core();
    return 4 + edges_for_cycles(40);
  endfunction

  function automatic int access_bound();
    return (access_bound_port() > access_bound_core()) ? access_bound_port() : access_bound_core();
  endfunction

  int     access_checks;
  longint access_worst;
  int     access_worst_bound;
  string  access_worst_what;

  task automatic check_access_bound(string what, longint edges, bit presented, bit show = 1);
    int bound;
    bound = access_bound();
    if (show) begin
      $display("access bound, %s: reg_ack %0d reg_clk edges after the first edge, bound %0d", what,
               edges, bound);
    end
    if (!presented) begin
      fail($sformatf("access bound, %s: the access was not presented at the first edge", what));
    end
    if (edges > bound) begin
      fail($sformatf("access bound, %s: reg_ack %0d reg_clk edges after the first edge, more than %0d",
                     what, edges, bound));
    end
    // Worst is the least margin, since a run may change the periods and so the bound
    access_checks++;
    if (access_checks == 1 || bound - edges < access_worst_bound - access_worst) begin
      access_worst = edges;
      access_worst_bound = bound;
      access_worst_what = what;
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
    sb.mark_idle();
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

  // Counters: the pipes' issued, started, retired, matched, popped and write bubbles, then rows,
  // jobs and reports
  localparam int COUNTERS = 15;

  typedef logic [31:0] counter_values_t [COUNTERS];

  function automatic int counter_address(int i);
    return (i < 12) ? A_PIPE + 'h40 * (i / 6) + 4 * (i % 6) : A_ROWS + 4 * (i - 12);
  endfunction

  function automatic string counter_name(int i);
    string names [6];
    names = '{"instructions issued", "jobs started", "jobs retired", "matches", "pops",
              "write bubbles"};
    if (i < 12) begin
      return $sformatf("pipe %0d %s", i / 6, names[i % 6]);
    end
    return (i == 12) ? "rows accepted" : (i == 13) ? "jobs accepted" : "reports sent";
  endfunction

  task automatic read_counters(output counter_values_t values);
    foreach (values[i]) begin
      reg_read32(counter_address(i), values[i]);
    end
  endtask

  // Values against the model. Bubbles never outnumber the writes, and a pipe counter lies
  // between the model's bounds, which are equal unless a job ran across a freeze or a clear.
  task automatic judge_counters(string what, counter_values_t values);
    longint low;
    longint high;
    foreach (values[i]) begin
      if (i < 12 && i % 6 == 5) begin
        high = sb.writes[i / 6];
        if ($isunknown(values[i]) || longint'(values[i]) > high) begin
          fail($sformatf("%s: %s %0d, more than the %0d writes", what, counter_name(i), values[i],
                         high));
        end
        continue;
      end
      if (i < 12) begin
        low = sb.pipe_low[i / 6][i % 6];
        high = sb.pipe_bound(i / 6, i % 6);
      end else begin
        low = (i == 12) ? sb.rows : (i == 13) ? sb.jobs : sb.reports;
        high = low;
      end
      if (low == high && values[i] !== 32'(low)) begin
        fail($sformatf("%s: %s %0d, expected %0d", what, counter_name(i), values[i], low));
      end else if (low != high && ($isunknown(values[i]) || longint'(values[i]) < low ||
                                   longint'(values[i]) > high)) begin
        fail($sformatf("%s: %s %0d, expected %0d to %0d", what, counter_name(i), values[i], low,
                       high));
      end
    end
  endtask

  // A job counts only once its last edge has passed, so an idle core waits for that.
  task automatic check_counters(string what);
    counter_values_t values;
    if (sb.pending.size() == 0) begin
      while (!sb.settled()) @(negedge clk);
    end
    read_counters(values);
    judge_counters(what, values);
  endtask

  function automatic logic [31:0] control_value();
    return {30'd0, sb.freeze, 1'b0};
  endfunction

  // A write to 0x000C, which the model takes from the pins at its edge W
  task automatic write_control(logic [31:0] data);
    int seen;
    seen = sb.control_count;
    reg_write32(A_CLEAR, data);
    if (sb.control_count != seen + 1) begin
      fail($sformatf("counter control: the write of %h to 0x000C was not seen at the port", data));
    end
  endtask

  task automatic clear_counters();
    write_control(1);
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
    reg_expect(A_REVISION, revision_value, "revision register");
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
    if (access_checks > 0) begin
      $display("access bound: %0d accesses checked, worst %0d reg_clk edges of %0d (%s)",
               access_checks, access_worst, access_worst_bound, access_worst_what);
    end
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
    int unmapped [$];

    // Registers
    unmapped = '{'h0014, 'h0018, 'h0090, 'h0FFC, 'h8010};
    reg_expect(A_SCRATCH, 0, "scratch after reset");
    reg_write32(A_SCRATCH, 32'hA5C3_0F96);
    reg_expect(A_SCRATCH, 32'hA5C3_0F96, "scratch");
    foreach (unmapped[i]) begin
      reg_write32(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 0, "unmapped register");
    end
    reg_write32(A_ID, 0);
    reg_expect(A_ID, ID_VALUE, "ID after a write");
    reg_write32(A_REVISION, 32'hFFFF_FFFF);
    reg_expect(A_REVISION, revision_value, "revision after a write of ones");
    reg_write32(A_REVISION, 0);
    reg_expect(A_REVISION, revision_value, "revision after a write of zeros");
    reg_expect(A_REVISION + 3, revision_value, "revision with address bits 1:0 set");
    reg_expect(A_CLEAR, control_value(), "counter control register");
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

    held_row_rounds();
    check_counters("review");
  endtask

  // R2: a row held by a running job, then a job behind the row. The job spins through its
  // whole budget, so a job that ignored its row count would report on the old row long before
  // the new one is written. Each round pushes two jobs into each pipe's queue, so over three
  // rounds the waiting job takes every slot.
  task automatic held_row_rounds();
    int windows [2];
    int spin [2];
    int late [2];
    windows = '{12, 28};
    load_program(322, '{ins(OP_PLUSX, ""), ins(OP_E_REP, "", -1)});
    load_program(324, '{match("NEW", 52)});
    sb.push_window_text(windows[0], "");
    sb.push_window_text(windows[1], "");
    wait_idle("held row setup");

    for (int round = 0; round < 6; round++) begin
      int place;
      place = 3 + 5 * round;
      foreach (windows[p]) begin
        spin[p] = sb.push_job(windows[p], 322, 0, 512, 400);
      end
      while (sb.job_queue.size() > 0 || jd_valid === 1'b1) @(negedge clk);

      // New row 0 and the job that must see it
      foreach (windows[p]) begin
        sb.push_row(windows[p], 0, row_from_text({dots(place), "NEW"}, 0));
      end
      foreach (windows[p]) begin
        late[p] = sb.push_job(windows[p], 324, 0, 32, 100);
      end
      while (sb.job_queue.size() > 0 || jd_valid === 1'b1) @(negedge clk);
      foreach (windows[p]) begin
        if (sb.done.exists(spin[p])) begin
          fail($sformatf("held row round %0d: the spinning job on window %0d ended before the late job came",
                         round, windows[p]));
        end
      end
      wait_idle("held row");

      // Checks
      foreach (windows[p]) begin
        logic [63:0] word;
        word = sb.done[late[p]].report;
        if (word[55:54] != 2'd0 || word[39:31] != place) begin
          fail($sformatf("held row round %0d: job behind the row on window %0d saw old data: %s",
                         round, windows[p], report_text(word)));
        end
        if (sb.done[spin[p]].report[55:54] != 2'd3) begin
          fail($sformatf("held row round %0d: spinning job on window %0d ends %s", round,
                         windows[p], report_text(sb.done[spin[p]].report)));
        end
      end
    end
    $display("held row: 6 rounds on windows %0d and %0d, late job start %0d in the last",
             windows[0], windows[1], sb.done[late[0]].report[39:31]);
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
    reg_expect(A_REVISION, revision_value, "revision during a core reset");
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

    // C2: a revision read in the first cycle after the reset ends
    core_reset_enter();
    #200;
    @(posedge reg_clk);
    core_reset_leave();
    reg_expect(A_REVISION, revision_value, "revision read right after the core reset");
    check_access_bound("revision read after a core reset", reg_ack_edge - core_rise_reg_edge,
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
    reg_reset_pulse(6);
    reg_expect(A_REVISION, revision_value, "revision read right after the register port reset");
    check_access_bound("revision read after a register port reset", reg_ack_edge - reg_rise_edge,
                       reg_req_at_rise);

    // Reads of the port's own registers raised while reg_rst_n is low, so that the port first
    // sees them at the second edge with the pin low, at the last, or at the first with it high
    for (int low_edges = 1; low_edges <= 6; low_edges++) begin
      int    raise_edges [$];
      string counts;
      raise_edges = '{1};
      if (low_edges > 2) begin
        raise_edges.push_back(low_edges - 1);
      end
      if (low_edges > 1) begin
        raise_edges.push_back(low_edges);
      end
      counts = "";
      foreach (raise_edges[i]) begin
        counts = {counts, $sformatf("%s after edge %0d:", (i == 0) ? string'("") : string'(","),
                                    raise_edges[i])};
        for (int which = 0; which < 3; which++) begin
          longint edges;
          read_in_reset(low_edges, raise_edges[i], which, edges);
          counts = {counts, $sformatf(" %0d", edges)};
        end
      end
      $display("reads in a %0d-edge reg_rst_n pulse, reg_ack edges after the pin rose (ID status revision),%s",
               low_edges, counts);
    end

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

  // A read of ID, status or revision raised just after the given rising edge of reg_clk of a
  // pulse that is low across low_edges of them. The port is idle when the pin falls, so a reg_ack
  // before the third edge with the pin high can only answer this read too early.
  task automatic read_in_reset(int low_edges, int raise_edge, int which, output longint edges);
    string       name;
    string       what;
    int          addr;
    logic [31:0] value;
    logic [31:0] mask;
    int          waited;

    // Status defines bit 0 and bits 12:8 only, and the core runs through this pulse.
    mask = '1;
    case (which)
      0: begin
        name = "ID";
        addr = A_ID;
        value = ID_VALUE;
      end
      1: begin
        name = "status";
        addr = A_STATUS;
        value = 32'(threads) << 8;
        mask = 32'h0000_1F01;
      end
      default: begin
        name = "revision";
        addr = A_REVISION;
        value = revision_value;
      end
    endcase
    what = $sformatf("%s read raised after edge %0d of a %0d-edge reg_rst_n pulse", name,
                     raise_edge, low_edges);
    edges = 0;

    while (reg_busy) @(negedge reg_clk);
    reg_busy = 1;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("%s: reg_ack %b before the pulse", what, reg_ack));
    end
    reg_rst_n = 0;
    reg_req = 0;

    // Pin low
    for (int e = 1; e <= low_edges; e++) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) begin
        fail($sformatf("%s: reg_ack %b at edge %0d with reg_rst_n low", what, reg_ack, e));
      end
      if (e == raise_edge) begin
        reg_write = 0;
        reg_addr = 16'(addr);
        reg_req = 1;
      end
    end

    // The pin rises after the request, before the next rising edge.
    #(reg_period_ns / 4.0);
    reg_rst_n = 1;

    // Synchronizer edges
    for (int e = 1; e <= 2; e++) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) begin
        fail($sformatf("%s: reg_ack %b at edge %0d with reg_rst_n high, within the synchronizer's edges",
                       what, reg_ack, e));
      end
    end

    // Answer
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    edges = reg_edges - reg_rise_edge;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s: no reg_ack", what));
    end else if ($isunknown(reg_rdata) || (reg_rdata & mask) !== value) begin
      fail($sformatf("%s: read %h from %h, expected %h in the bits of %h", what, reg_rdata, addr,
                     value, mask));
    end
    check_access_bound(what, edges, reg_req_at_rise, 0);
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 10) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("%s: reg_ack stays high after the request", what));
    end
    no_late_ack(what);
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
        check_access_bound($sformatf("read after a reset %0d edges into a read%s", k,
                                     test ? string'(" in test mode") : string'("")),
                           edges, presented, 0);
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

  // Reset pulses of one to four edges in mid-traffic, each cutting a scratch read or write at
  // one edge of its handshake. The host is driven here directly, as in cut_read.
  localparam int PROBE_WORD = 450;

  bit          cut_pending;
  bit          cut_closing;
  bit          cut_early;
  longint      cut_ack_edge;
  logic [31:0] cut_answer;
  longint      read_sample_edge;
  int          length_round;
  int          dropped_last [$];

  // One falling edge of reg_clk in the cut access's handshake
  task automatic cut_step();
    if (cut_pending && reg_ack === 1'b1) begin
      cut_pending = 0;
      cut_closing = 1;
      cut_ack_edge = reg_edges;
      cut_answer = reg_rdata;
      reg_req = 0;
    end else if (cut_closing && reg_ack === 1'b0) begin
      cut_closing = 0;
    end
  endtask

  task automatic start_cut(bit write, logic [31:0] wdata);
    while (reg_busy) @(negedge reg_clk);
    reg_busy = 1;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = 16'(A_SCRATCH);
    reg_wdata = wdata;
    reg_req = 1;
    cut_pending = 1;
    cut_closing = 0;
    cut_ack_edge = 0;
    cut_answer = '0;
  endtask

  task automatic present_read(int addr);
    reg_write = 0;
    reg_addr = 16'(addr);
    reg_req = 1;
    read_sample_edge = reg_edges + 1;
  endtask

  // The rest of a read raised by present_read. A reg_ack at the edge that takes the request
  // can only be left over from an earlier access.
  task automatic finish_read(string what, output logic [31:0] data, output longint ack_edge,
                             output longint rows_low, output longint rows_high);
    int waited;
    @(negedge reg_clk);
    rows_low = sb.rows;
    if (reg_ack !== 1'b0) begin
      fail($sformatf("%s: stale reg_ack %b at the edge that takes the read of %h", what, reg_ack,
                     reg_addr));
    end
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    ack_edge = reg_edges;
    rows_high = sb.rows;
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("%s: no reg_ack for the read of %h", what, reg_addr));
    end
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 10) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("%s: reg_ack stays high after the read of %h", what, reg_addr));
    end
  endtask

  // A read of the rows counter gives some value between its request and its reg_ack.
  function automatic void check_rows_read(string what, logic [31:0] value, longint low,
                                          longint high);
    if ($isunknown(value) || longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("%s: rows accepted reads %h, expected %0d to %0d", what, value, low, high));
    end
  endfunction

  task automatic no_late_ack(string what);
    repeat (4) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) begin
        fail($sformatf("%s: reg_ack %b without a request", what, reg_ack));
      end
    end
    reg_busy = 0;
  endtask

  // Register port reset low across low_edges rising edges of reg_clk, k edges into the cut
  // access. The host drops reg_req with the pin and reads at the first edge with the pin high,
  // the revision register first if revision_first is set.
  task automatic reg_cut(int k, int low_edges, bit write, bit revision_first,
                         logic [31:0] old_value, logic [31:0] new_value, output longint edges);
    string       what;
    logic [31:0] first;
    logic [31:0] second;
    longint      ack_edge;
    longint      next_edge;
    longint      low;
    longint      high;
    longint      unused;

    what = $sformatf("%0d-edge reg_rst_n pulse, %s cut %0d edges in%s", low_edges,
                     write ? string'("write") : string'("read"), k,
                     revision_first ? string'(", revision first") : string'(""));
    start_cut(write, new_value);
    for (int e = 0; e < k; e++) begin
      @(negedge reg_clk);
      cut_step();
    end
    cut_early = !cut_pending;
    if (!write && cut_early && cut_answer !== old_value) begin
      fail($sformatf("%s: scratch reads %h before the reset, expected %h", what, cut_answer,
                     old_value));
    end

    // Pulse. reg_ack may still show the cut access at the second edge and must be low from
    // the third.
    reg_rst_n = 0;
    reg_req = 0;
    cut_pending = 0;
    cut_closing = 0;
    for (int e = 1; e <= low_edges; e++) begin
      @(negedge reg_clk);
      if (e >= 2 && reg_ack !== 1'b0) begin
        fail($sformatf("%s: stale reg_ack %b at edge %0d of the reset", what, reg_ack, e));
      end
    end
    reg_rst_n = 1;

    // First read and the next
    if (revision_first) begin
      present_read(A_REVISION);
      finish_read(what, first, ack_edge, low, high);
      if (first !== revision_value) begin
        fail($sformatf("%s: revision reads %h after the reset, expected %h", what, first,
                       revision_value));
      end
    end
    present_read(write ? A_SCRATCH : A_ROWS);
    finish_read(what, first, next_edge, low, high);
    if (!revision_first) begin
      ack_edge = next_edge;
    end
    edges = ack_edge - reg_rise_edge;
    check_access_bound(what, edges, reg_req_at_rise, 0);
    if (write) begin
      if (first !== new_value && (cut_early || first !== old_value)) begin
        fail($sformatf("%s: scratch reads %h after the reset, expected %h%s", what, first,
                       new_value, cut_early ? string'("") : $sformatf(" or %h", old_value)));
      end
      present_read(A_ROWS);
      finish_read(what, second, unused, low, high);
      check_rows_read(what, second, low, high);
    end else begin
      check_rows_read(what, first, low, high);
      present_read(A_SCRATCH);
      finish_read(what, second, unused, low, high);
      if (second !== old_value) begin
        fail($sformatf("%s: scratch reads %h after the reset, expected %h", what, second,
                       old_value));
      end
    end
    no_late_ack(what);
  endtask

  // Probe work offered while the logic may still be in reset: a job with no bytes, and one
  // whose match lies in a fresh row 0, so that a row lost in the reset shows in its report.
  task automatic push_probes(int round, output int empty_tag, output int match_tag);
    int window;
    int place;
    window = (round % 2) ? 24 : 8;
    place = (7 * round) % 29;
    empty_tag = sb.push_job(32 - window, PROBE_WORD, 0, 0, 100);
    sb.push_row(window, 0, row_from_text({dots(place), "pq"}, 0));
    sb.push_row(window, 1, row_from_text(dots(32), 0));
    match_tag = sb.push_job(window, PROBE_WORD, 0, 64, 100);
  endtask

  task automatic wait_probes(int empty_tag, int match_tag, string what);
    int waited;
    waited = 0;
    while (!(sb.done.exists(empty_tag) && sb.done.exists(match_tag))) begin
      @(negedge clk);
      waited++;
      if (waited > 8000) begin
        fail($sformatf("%s: traffic did not resume, probe jobs unreported", what));
        break;
      end
    end
  endtask

  // IDs dropped by a core reset stay barred for this reset and the next, then return to use.
  task automatic age_dropped(bit earlier [int]);
    int fresh [$];
    bit keep [int];
    int stale [$];
    foreach (sb.dropped[id]) begin
      if (!earlier.exists(id)) begin
        fresh.push_back(id);
      end
    end
    foreach (fresh[i]) keep[fresh[i]] = 1;
    foreach (dropped_last[i]) keep[dropped_last[i]] = 1;
    foreach (sb.dropped[id]) begin
      if (!keep.exists(id)) begin
        stale.push_back(id);
      end
    end
    foreach (stale[i]) sb.dropped.delete(stale[i]);
    dropped_last = fresh;
  endtask

  // Core reset low across low_edges rising edges of clk, starting just after the k-th falling
  // edge of reg_clk in the cut access. The host keeps its request, as in any core reset, and
  // starts the next access at the first edge with rst_n high once the cut one has finished.
  task automatic core_cut(int round, int k, int low_edges, bit write, logic [31:0] old_value,
                          logic [31:0] new_value, output longint edges, output int empty_tag,
                          output int match_tag);
    string       what;
    bit          earlier [int];
    bit          first_up;
    logic [31:0] first;
    logic [31:0] second;
    longint      first_sample;
    longint      ack_edge;
    longint      low;
    longint      high;
    longint      unused;
    int          waited;

    what = $sformatf("%0d-edge rst_n pulse, %s cut %0d edges in", low_edges,
                     write ? string'("write") : string'("read"), k);
    start_cut(write, new_value);
    for (int e = 0; e < k; e++) begin
      @(negedge reg_clk);
      cut_step();
    end
    cut_early = !cut_pending;

    // Pulse. Offers already queued stay up for the first edges, whose transfers the reset drops,
    // and new work is offered from the edge after the logic's reset.
    stop_traffic();
    foreach (sb.dropped[id]) earlier[id] = 1;
    @(negedge clk);
    rst_n = 0;
    first_up = 0;
    for (int e = 1; e <= 4; e++) begin
      @(posedge clk);
      if (e == 4) begin
        #0.1;
        age_dropped(earlier);
        sb.clear_queues();
        jd_item_loaded = 0;
        push_probes(round, empty_tag, match_tag);
        streams_hold = 0;
        start_traffic(8, 24);
      end
      if (e == 2 || e == low_edges) begin
        @(negedge clk);
        if (e == 2) begin
          streams_hold = 1;
        end
        if (e == low_edges) begin
          rst_n = 1;
          core_rise_pending = 1;
          if (reg_clk === 1'b0 && !cut_pending && !cut_closing) begin
            present_read(write ? A_SCRATCH : A_ROWS);
            first_up = 1;
          end
        end
      end
    end

    // The cut access completes, then the first read
    waited = 0;
    while (cut_pending || cut_closing) begin
      @(negedge reg_clk);
      cut_step();
      waited++;
      if (waited > 60) begin
        fail($sformatf("%s: the cut access gets no reg_ack", what));
        break;
      end
    end
    if (!first_up) begin
      if (reg_clk === 1'b1) @(negedge reg_clk);
      present_read(write ? A_SCRATCH : A_ROWS);
    end
    first_sample = read_sample_edge;
    finish_read(what, first, ack_edge, low, high);

    // The bound is on the first reg_ack after the first edge with rst_n high, counted from
    // that edge or from the read's own first edge if the cut access held it back.
    if (!cut_early && cut_ack_edge >= core_high_edge) begin
      edges = cut_ack_edge - core_high_edge;
    end else begin
      edges = ack_edge - ((first_sample > core_high_edge) ? first_sample : core_high_edge);
    end
    check_access_bound(what, edges, 1, 0);

    // Outcomes: the cut access ran before the reset or after it
    if (write) begin
      if (first !== 0 && (cut_early || first !== new_value)) begin
        fail($sformatf("%s: scratch reads %h after the reset, expected 0%s", what, first,
                       cut_early ? string'("") : $sformatf(" or %h", new_value)));
      end
      present_read(A_ROWS);
      finish_read(what, second, unused, low, high);
      check_rows_read(what, second, low, high);
    end else begin
      if (cut_answer !== old_value && (cut_early || cut_answer !== 0)) begin
        fail($sformatf("%s: the cut read of scratch gives %h, expected %h%s", what, cut_answer,
                       old_value, cut_early ? string'("") : string'(" or 0")));
      end
      check_rows_read(what, first, low, high);
      present_read(A_SCRATCH);
      finish_read(what, second, unused, low, high);
      if (second !== 0) begin
        fail($sformatf("%s: scratch reads %h after the reset, expected 0", what, second));
      end
    end
    no_late_ack(what);
  endtask

  task automatic reset_length_group(bit core, int low_edges);
    string counts;
    string pin;
    string what;
    int    empty_tag;
    int    match_tag;
    pin = core ? string'("rst_n") : string'("reg_rst_n");
    what = $sformatf("%0d-edge %s pulses", low_edges, pin);
    counts = "";
    empty_tag = -1;
    match_tag = -1;
    start_traffic(8, 24);
    wait_cycles(400);
    for (int k = 0; k < 11; k++) begin
      longint edges [3];
      // Read cut, write cut, and for the register port a cut whose first read is the revision
      for (int variant = 0; variant < (core ? 2 : 3); variant++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        bit write;
        write = (variant == 2) ? k[0] : variant[0];
        length_round++;
        old_value = 32'h5CA1_0000 + 32'(length_round);
        new_value = 32'hA5E1_0000 + 32'(length_round);
        if (empty_tag >= 0) begin
          wait_probes(empty_tag, match_tag, what);
        end
        reg_write32(A_SCRATCH, old_value);
        if (core) begin
          core_cut(length_round, k, low_edges, write, old_value, new_value, edges[variant],
                   empty_tag, match_tag);
        end else begin
          reg_cut(k, low_edges, write, variant == 2, old_value, new_value, edges[variant]);
        end
      end
      counts = {counts, core ? $sformatf(" %0d/%0d", edges[0], edges[1])
                             : $sformatf(" %0d/%0d/%0d", edges[0], edges[1], edges[2])};
    end
    if (empty_tag >= 0) begin
      wait_probes(empty_tag, match_tag, what);
    end
    stop_traffic();
    wait_idle(what);
    check_counters(what);
    $display("cut accesses, %s low across %0d %s edge%s: reg_ack after%s edges (%s)",
             pin, low_edges, core ? string'("clk") : string'("reg_clk"),
             (low_edges == 1) ? string'("") : string'("s"), counts,
             core ? string'("read/write") : string'("read/write/revision first"));
  endtask

  task automatic test_reset_length();
    load_program(0, '{ins(OP_CMP, "q"), ins(OP_STAR, "abcd", 0, F_C), match("z", 42)});
    load_word(3, PROBE_WORD, match("pq", 100));
    mr_stall_percent = 30;
    for (int low_edges = 1; low_edges <= 4; low_edges++) begin
      reset_length_group(0, low_edges);
    end
    for (int low_edges = 1; low_edges <= 4; low_edges++) begin
      reset_length_group(1, low_edges);
    end
  endtask

  // Counter freeze: the run of test random, then the freeze bit under live traffic
  localparam int FREEZE_SHORT = 200;
  localparam int FREEZE_SCAN = 201;

  bit control_traffic_on;
  bit control_traffic_running;
  int control_totals [3][4];
  int control_traced;

  task automatic test_counter_freeze();
    test_random();
    freeze_checks();
  endtask

  // Short jobs and scans on windows 0 to 7 and 16 to 23, whose rows stay, and rows for the
  // other windows, so that some transfer or report falls at most edges
  task automatic control_traffic();
    control_traffic_running = 1;
    while (control_traffic_on) begin
      @(negedge clk);
      if (sb.row_queue.size() < 4) begin
        sb.push_row(8 + pick(8) + 16 * pick(2), pick(16), rng.row("abcd"));
      end
      while (sb.job_queue.size() < 4 && sb.pending.size() < 48) begin
        // Scans bring pops, but hold threads, so they stay rare to keep a report at most edges.
        if (chance(99)) begin
          void'(sb.push_job(pick(8) + 16 * pick(2), FREEZE_SHORT, 0, 64, 10, 0));
        end else begin
          void'(sb.push_job(pick(8) + 16 * pick(2), FREEZE_SCAN, 0, 32 + pick(96), 2000, 0));
        end
      end
    end
    control_traffic_running = 0;
  endtask

  task automatic start_control_traffic();
    control_traffic_on = 1;
    fork
      control_traffic();
    join_none
    wait (control_traffic_running);
  endtask

  task automatic stop_control_traffic();
    control_traffic_on = 0;
    wait (!control_traffic_running);
  endtask

  task automatic load_job_windows();
    for (int w = 0; w < 8; w++) begin
      sb.push_window_text(w, rng.workload_text(chance(50)));
      sb.push_window_text(w + 16, rng.workload_text(chance(50)));
    end
    wait_idle("freeze windows");
  endtask

  // A write to 0x000C under traffic, with the rows, jobs and reports taken at W to W + 3
  task automatic traced_control(logic [31:0] data);
    string counts [3];
    write_control(data);
    foreach (counts[kind]) begin
      counts[kind] = $sformatf("%0d %0d %0d %0d", sb.control_events[kind][0],
                               sb.control_events[kind][1], sb.control_events[kind][2],
                               sb.control_events[kind][3]);
    end
    $display("counter control %h at edge %0d, taken at W to W+3: rows %s, jobs %s, reports %s",
             data[1:0], sb.control_edge, counts[0], counts[1], counts[2]);
    foreach (control_totals[kind, offset]) begin
      control_totals[kind][offset] += sb.control_events[kind][offset];
    end
    control_traced++;
  endtask

  // Every counter read twice while frozen: each pair equal, and the values those of the model
  task automatic frozen_snapshot(string what, output counter_values_t values);
    counter_values_t again;
    read_counters(values);
    read_counters(again);
    foreach (values[i]) begin
      if (again[i] !== values[i]) begin
        fail($sformatf("%s: %s read %0d, then %0d while frozen", what, counter_name(i), values[i],
                       again[i]));
      end
    end
    judge_counters(what, values);
  endtask

  task automatic same_counters(string what, counter_values_t earlier, counter_values_t later);
    foreach (earlier[i]) begin
      if (later[i] !== earlier[i]) begin
        fail($sformatf("%s: %s moved from %0d to %0d", what, counter_name(i), earlier[i],
                       later[i]));
      end
    end
  endtask

  task automatic zero_counters(string what, counter_values_t values);
    foreach (values[i]) begin
      if (values[i] !== 0) begin
        fail($sformatf("%s: %s %0d, expected 0", what, counter_name(i), values[i]));
      end
    end
  endtask

  // The pipe counters of an idle core, once judged, become the model's values, since how many
  // events of a job count when it runs across a freeze is not seen at the pins.
  task automatic adopt_pipe_counts(string what, counter_values_t values);
    if (sb.pending.size() > 0 || !sb.settled()) begin
      fail($sformatf("%s: pipe counters taken while jobs run", what));
    end
    for (int p = 0; p < 2; p++) begin
      pipe_counts_t counts;
      foreach (counts[k]) begin
        counts[k] = values[6 * p + k];
      end
      sb.take_pipe_counts(p, counts);
    end
  endtask

  task automatic freeze_checks();
    counter_values_t first;
    counter_values_t second;
    logic [31:0] value;
    logic [31:0] unused;
    bit completed;
    int seen;
    int reports_before;

    load_program(FREEZE_SHORT, '{match("", 90)});
    load_program(FREEZE_SCAN, '{ins(OP_CMP, "q"), ins(OP_STAR, "abcd", 0, F_C), match("z", 91)});
    load_job_windows();
    pl_gap_percent = 0;
    jd_gap_percent = 0;
    mr_stall_percent = 0;
    start_control_traffic();
    wait_cycles(600);

    // Freeze under traffic, then the jobs run to completion while frozen
    traced_control(2);
    frozen_snapshot("frozen under traffic", first);
    reg_expect(A_CLEAR, 32'h2, "counter control after a write of 0x2");
    wait_cycles(1500);
    stop_control_traffic();
    wait_idle("jobs while frozen");
    frozen_snapshot("frozen after the jobs", second);
    same_counters("jobs while frozen", first, second);
    reg_expect(A_CLEAR, 32'h2, "counter control while frozen");
    adopt_pipe_counts("frozen after the jobs", second);
    write_control(0);
    reg_expect(A_CLEAR, 32'h0, "counter control after a write of 0x0");
    check_counters("unfrozen");

    // Freeze and unfreeze under traffic. Each frozen read holds exactly the rows, jobs and
    // reports taken from W + 1 of the unfreeze to W of the freeze.
    start_control_traffic();
    for (int round = 0; round < 12; round++) begin
      wait_cycles(100 + pick(400));
      traced_control(2);
      frozen_snapshot($sformatf("freeze round %0d", round), first);
      traced_control(0);
    end

    // Clear while frozen, then clear and unfreeze
    traced_control(2);
    frozen_snapshot("frozen before the clear", first);
    traced_control(3);
    frozen_snapshot("cleared while frozen", first);
    zero_counters("cleared while frozen", first);
    reg_expect(A_CLEAR, 32'h2, "counter control after a write of 0x3");
    wait_cycles(1500);
    frozen_snapshot("cleared and frozen under traffic", second);
    zero_counters("cleared and frozen under traffic", second);
    traced_control(1);
    reg_expect(A_CLEAR, 32'h0, "counter control after a write of 0x1");
    wait_cycles(300 + pick(300));
    traced_control(2);
    frozen_snapshot("frozen after a clear and unfreeze", first);

    // Clear while counting, and clear and freeze while counting
    traced_control(0);
    wait_cycles(300 + pick(300));
    traced_control(1);
    wait_cycles(300 + pick(300));
    traced_control(2);
    frozen_snapshot("frozen after a clear while counting", first);
    traced_control(0);
    wait_cycles(300 + pick(300));
    traced_control(3);
    frozen_snapshot("cleared and frozen while counting", first);
    zero_counters("cleared and frozen while counting", first);

    // Register port reset while frozen: the bit stays
    traced_control(2);
    frozen_snapshot("frozen before a register port reset", first);
    reg_reset_pulse(6);
    reg_expect(A_CLEAR, 32'h2, "counter control after a register port reset");
    frozen_snapshot("frozen after a register port reset", second);
    same_counters("register port reset while frozen", first, second);

    // Register port reset during an unfreeze that the core has taken: the write completes.
    seen = sb.control_count;
    fork
      reg_access(1, A_CLEAR, 0, unused, completed);
    join_none
    while (sb.control_count == seen) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n = 0;
    reg_req = 0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1;
    while (reg_busy) @(negedge reg_clk);
    no_late_ack("unfreeze cut by a register port reset");
    reg_expect(A_CLEAR, 32'h0, "counter control after an unfreeze cut by a register port reset");
    wait_cycles(300 + pick(300));
    traced_control(2);
    frozen_snapshot("frozen after an unfreeze cut by a register port reset", first);

    // Core reset while frozen: the bit and the counters clear, and counting resumes
    stop_control_traffic();
    core_reset_enter();
    #200;
    core_reset_leave();
    wait_cycles(60);
    reg_expect(A_CLEAR, 32'h0, "counter control after a core reset while frozen");
    read_counters(first);
    zero_counters("counters after a core reset while frozen", first);
    judge_counters("counters after a core reset while frozen", first);
    load_job_windows();
    reports_before = sb.reports_taken;
    start_control_traffic();
    wait_cycles(1500);
    stop_control_traffic();
    wait_idle("counting after the core reset");
    reg_read32(A_REPORTS, value);
    if (value !== 32'(sb.reports_taken - reports_before)) begin
      fail($sformatf("counting after a core reset: reports sent %0d, %0d taken since the reset",
                     value, sb.reports_taken - reports_before));
    end
    check_counters("counting after a core reset");

    // Last freeze under traffic, then exact counts once idle and unfrozen
    start_control_traffic();
    wait_cycles(300 + pick(300));
    traced_control(2);
    frozen_snapshot("last freeze", first);
    stop_control_traffic();
    wait_idle("jobs while frozen at the end");
    frozen_snapshot("frozen at the end", second);
    same_counters("jobs while frozen at the end", first, second);
    adopt_pipe_counts("frozen at the end", second);
    write_control(0);
    check_counters("counter freeze");

    $display("counter control: %0d writes under traffic, events taken at W, W+1, W+2, W+3: rows %0d %0d %0d %0d, jobs %0d %0d %0d %0d, reports %0d %0d %0d %0d",
             control_traced, control_totals[0][0], control_totals[0][1], control_totals[0][2],
             control_totals[0][3], control_totals[1][0], control_totals[1][1],
             control_totals[1][2], control_totals[1][3], control_totals[2][0],
             control_totals[2][1], control_totals[2][2], control_totals[2][3]);
    foreach (control_totals[kind, offset]) begin
      if (control_totals[kind][offset] == 0) begin
        fail($sformatf("counter control: no %s taken at W+%0d of any write, so the edge rule went unchecked there",
                       (kind == 0) ? "row" : (kind == 1) ? "job" : "report", offset));
      end
    end
  endtask

  initial begin
    string revision_problem;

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
    core_fall_edges = 1000000;
    control_req_seen = 0;
    control_launch_next = 0;
    control_launched = 0;
    control_launch_time = 0;
    control_clk_edges = 0;
    control_wdata = '0;
    control_ack_pending = 0;
    control_done_time = 0;
    control_ack_edges = 0;
    mr_was_waiting = 0;
    mr_held_data = '0;
    reset_acted = 0;
    reg_busy = 0;
    host_keeps_request = 0;
    reg_ack_time = 0;
    reg_ack_realtime = 0;
    reg_ack_edge = 0;
    access_checks = 0;
    access_worst = 0;
    access_worst_bound = 0;
    access_worst_what = "";
    reg_edges = 0;
    reg_rise_edge = 0;
    reg_req_at_rise = 0;
    core_pin_seen = 1'bx;
    core_rise_reg_edge = 0;
    reg_req_at_core_rise = 0;
    core_rise_pending = 0;
    core_high_edge = 0;
    cut_pending = 0;
    cut_closing = 0;
    cut_early = 0;
    cut_ack_edge = 0;
    cut_answer = '0;
    read_sample_edge = 0;
    length_round = 0;
    traffic_on = 0;
    traffic_running = 0;
    control_traffic_on = 0;
    control_traffic_running = 0;
    control_traced = 0;
    foreach (control_totals[kind, offset]) begin
      control_totals[kind][offset] = 0;
    end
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
    $display("access bound %0d reg_clk edges (%0d after a register port reset, %0d after a core reset) with reg_clk at %0.3f ns",
             access_bound(), access_bound_port(), access_bound_core(), reg_period_ns);
    revision_problem = take_revision();
    if (revision_problem != "") begin
      fail(revision_problem);
    end else begin
      $display("expected revision %0d (0x%02h)", revision_value, revision_value[7:0]);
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
        "reset_length": test_reset_length();
        "counter_freeze": test_counter_freeze();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
    end
    conclude();
  end

endmodule
