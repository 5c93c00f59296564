// Compare reads of the payload banks at every offset of a row, checked at the ports and in the CM stage
`timescale 1ns/1ps
module payload_reads_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real REG_HALF = 5.0;
  localparam int PIPES = 2;
  localparam int SETS = 8;
  localparam int FIRST_PROBED = 2;
  localparam int WINDOW_BYTES = 512;
  localparam int PROBE_WORDS = 35;
  localparam logic [7:0] SENTINEL = 8'hA5;
  localparam int SCAN_WORD = 0;
  localparam int SCAN_PATTERN = 14'h3FFF;
  localparam int CMP_OP = 0;
  localparam int MATCH_OP = 11;
  localparam int REPORTED_FAILURES = 20;
  localparam realtime TIME_LIMIT = 400us;
  localparam realtime STALL_LIMIT = 20us;

  logic         clk = 0;
  logic         reg_clk = 0;
  logic         rst_n = 0;
  logic         reg_rst_n = 0;
  logic         pl_valid = 0;
  logic         pl_ready;
  logic [4:0]   pl_window = 0;
  logic [3:0]   pl_row = 0;
  logic [255:0] pl_data = 0;
  logic         jd_valid = 0;
  logic         jd_ready;
  logic [63:0]  jd_data = 0;
  logic         mr_valid;
  logic [63:0]  mr_data;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [15:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  always #(CLK_HALF) clk = ~clk;
  initial begin
    #3.3;
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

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
    .mr_ready  (1'b1),
    .mr_data   (mr_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // Compare stage taps
  // The runner writes payload_taps for the RTL or the netlist at hand. CM holds an issue two cycles
  // after AD, and the window comes from AD since the CM stage keeps none.
  logic [PIPES-1:0]             cm_valid;
  logic [PIPES-1:0][9:0]        cm_offset;
  logic [PIPES-1:0][6:0][7:0]   cm_bytes;
  logic [PIPES-1:0]             ad_valid;
  logic [PIPES-1:0][3:0]        ad_window;
  logic [PIPES-1:0][9:0]        ad_offset;

  payload_taps taps (
    .cm_valid  (cm_valid),
    .cm_offset (cm_offset),
    .cm_bytes  (cm_bytes),
    .ad_valid  (ad_valid),
    .ad_window (ad_window),
    .ad_offset (ad_offset)
  );

  // Payload of each pipe and set
  // Set k of a pipe uses window A for even k and window B for odd k, and is packet k / 2 of that window.
  // The first two sets only fill the windows, so that every bank output holds written data before the
  // first compare; a macro that was never read gives X, which would hide a stale byte. Each later set is
  // probed end to end at one row.
  int window_of [PIPES][2] = '{'{0, 15}, '{5, 10}};
  int probe_row [PIPES][SETS] = '{'{-1, -1, 0, 15, 1, 8, 15, 7}, '{-1, -1, 15, 0, 14, 1, 9, 15}};

  logic [7:0]  payload [PIPES][SETS][WINDOW_BYTES];
  logic [63:0] program_word [PIPES][512];
  int          words_used [PIPES];
  int          probe_word [PIPES][SETS][WINDOW_BYTES];
  int          walk_word [PIPES][SETS][4];
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [63:0] string_word(input int op, input int p, input int k, input int position,
                                             input int length, input int pattern);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'(op);
    word[57:55] = 3'(length);
    word[51:38] = 14'(pattern);
    for (int i = 0; i < length; i++) begin
      word[8*i +: 8] = payload[p][k][position + i];
    end
    return word;
  endfunction

  // Each byte differs from the same byte of the window's previous packet, so a bank output left over from
  // that packet is wrong wherever a compare takes it. No byte takes the scan's sentinel value.
  task automatic make_payload();
    logic [7:0] value;
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < SETS; k++) begin
        for (int position = 0; position < WINDOW_BYTES; position++) begin
          do begin
            value = 8'(next_random() >> 11);
          end while (value == SENTINEL || (k >= 2 && value == payload[p][k-2][position]));
          payload[p][k][position] = value;
        end
      end
    end
  endtask

  // Programs
  // A probe is one MATCH of the bytes from its position, up to four and within the window. A walk starts
  // at offset 32r + s and steps through the row and into the next one with string compares of four bytes,
  // in single-lane mode after the first, and ends in an empty MATCH.
  task automatic make_programs();
    int base;
    int steps;
    int length;
    for (int p = 0; p < PIPES; p++) begin
      program_word[p][SCAN_WORD] = {4'(MATCH_OP), 2'b00, 3'd4, 3'b000, 14'(SCAN_PATTERN), 6'd0, {4{SENTINEL}}};
      words_used[p] = 1;
      for (int k = FIRST_PROBED; k < SETS; k++) begin
        base = 32 * probe_row[p][k];
        for (int position = base; position < base + PROBE_WORDS && position < WINDOW_BYTES; position++) begin
          length = WINDOW_BYTES - position;
          if (length > 4) length = 4;
          probe_word[p][k][position] = words_used[p];
          program_word[p][words_used[p]] = string_word(MATCH_OP, p, k, position, length, 512 * p + words_used[p]);
          words_used[p]++;
        end
        for (int s = 0; s < 4; s++) begin
          steps = (WINDOW_BYTES - base - s) / 4;
          if (steps > 8) steps = 8;
          walk_word[p][k][s] = words_used[p];
          for (int step = 0; step < steps; step++) begin
            program_word[p][words_used[p]] = string_word(CMP_OP, p, k, base + s + 4 * step, 4, 0);
            words_used[p]++;
          end
          program_word[p][words_used[p]] = string_word(MATCH_OP, p, k, 0, 0, 512 * p + words_used[p]);
          words_used[p]++;
        end
      end
    end
  endtask

  // Reference
  // Programs are string compares ending in a MATCH, with no choice points. Multi-lane mode tries the first
  // word at every offset from the restart offset upwards, lowest first. After a hit the thread runs in
  // single-lane mode, and a miss sends it back to multi-lane mode one byte past the lane that hit.
  function automatic bit string_hit(input int p, input int k, input logic [63:0] instruction, input int offset,
                                    input int length);
    int literal_length;
    literal_length = instruction[57:55];
    if (offset + literal_length > length) return 0;
    for (int i = 0; i < literal_length; i++) begin
      if (payload[p][k][offset + i] != instruction[8*i +: 8]) return 0;
    end
    return 1;
  endfunction

  function automatic logic [63:0] expected_report(input int p, input int k, input int id, input int start,
                                                  input int first_word, input int length);
    logic [63:0] instruction;
    int restart;
    int offset;
    int lane;
    int pc;
    restart = start;
    while (1) begin
      offset = restart;
      lane = -1;
      while (lane < 0) begin
        if (offset >= length) return {8'(id), 2'd1, 54'd0};
        for (int j = 0; j < 4 && lane < 0; j++) begin
          if (string_hit(p, k, program_word[p][first_word], offset + j, length)) lane = j;
        end
        if (lane < 0) offset += 4;
      end
      restart = offset + lane + 1;
      offset = offset + lane;
      pc = first_word;
      while (string_hit(p, k, program_word[p][pc], offset, length)) begin
        instruction = program_word[p][pc];
        if (instruction[63:60] == MATCH_OP) begin
          return {8'(id), 2'd0, instruction[51:38], 9'(restart - 1), 10'(offset + instruction[57:55]),
                  10'd1023, 10'd1023, 1'b0};
        end
        offset += instruction[57:55];
        pc++;
      end
    end
  endfunction

  // Failures
  int failures = 0;
  int report_failures = 0;
  int byte_failures = 0;
  int stage_failures = 0;
  int other_failures = 0;

  task automatic fail(input string kind, input string message);
    failures++;
    case (kind)
      "report": report_failures++;
      "byte":   byte_failures++;
      "stage":  stage_failures++;
      default:  other_failures++;
    endcase
    if (failures <= REPORTED_FAILURES) begin
      $display("FAIL %s at %0t: %s", kind, $realtime, message);
    end
  endtask

  // Register port
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    @(posedge reg_clk);
    #1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    #1;
    reg_req = 0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  task automatic register_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1, addr, data, unused);
  endtask

  task automatic register_read(input logic [15:0] addr, output logic [31:0] value);
    access(0, addr, 0, value);
  endtask

  task automatic write_programs();
    register_write(16'h1000 + 16'(8 * SCAN_WORD), program_word[0][SCAN_WORD][31:0]);
    register_write(16'h3004 + 16'(8 * SCAN_WORD), program_word[0][SCAN_WORD][63:32]);
    for (int p = 0; p < PIPES; p++) begin
      for (int n = 1; n < words_used[p]; n++) begin
        register_write(16'h1000 + 16'(8 * n), program_word[p][n][31:0]);
        register_write((p == 0 ? 16'h1004 : 16'h2004) + 16'(8 * n), program_word[p][n][63:32]);
      end
    end
  endtask

  // Row and job ports
  // Offers change just after a rising edge, and a transfer is seen at the falling edge before it.
  typedef struct {
    logic [4:0]   window;
    logic [3:0]   row;
    logic [255:0] data;
  } row_item_t;

  row_item_t   row_queue [$];
  logic [63:0] job_queue [$];
  int rows_queued = 0;
  int rows_taken = 0;
  int jobs_queued = 0;
  int jobs_taken = 0;
  logic row_transfer = 0;
  logic job_transfer = 0;

  always @(negedge clk) begin
    row_transfer = (pl_valid === 1'b1) && (pl_ready === 1'b1);
    job_transfer = (jd_valid === 1'b1) && (jd_ready === 1'b1);
  end

  always @(posedge clk) begin
    #0.2;
    if (row_transfer) begin
      count_row(row_queue[0].window);
      void'(row_queue.pop_front());
      rows_taken++;
      row_transfer = 0;
    end
    if (row_queue.size() > 0) begin
      pl_valid = 1;
      pl_window = row_queue[0].window;
      pl_row = row_queue[0].row;
      pl_data = row_queue[0].data;
    end else begin
      pl_valid = 0;
    end

    if (job_transfer) begin
      void'(job_queue.pop_front());
      jobs_taken++;
      job_transfer = 0;
    end
    if (job_queue.size() > 0) begin
      jd_valid = 1;
      jd_data = job_queue[0];
    end else begin
      jd_valid = 0;
    end
  end

  // Jobs in flight
  bit          id_busy [256];
  logic [63:0] id_expected [256];
  int          id_pipe [256];
  int          id_set [256];
  int          id_start [256];
  int          id_word [256];
  int          pending [PIPES][SETS];
  int          jobs_sent = 0;
  int          reports = 0;
  int          matched_jobs = 0;
  int          probe_jobs = 0;
  int          scan_jobs = 0;
  int          walk_jobs = 0;
  int          live_set [PIPES][16];
  int          next_id = 0;

  // Rows taken while another window of the pipe has jobs in flight go into the buffer between their
  // compares. Rows taken while their own window has jobs in flight wait in the loader until those retire.
  int rows_beside_jobs = 0;
  int rows_behind_jobs = 0;

  task automatic count_row(input logic [4:0] row_window);
    int p;
    bit beside;
    bit behind;
    p = row_window[4];
    beside = 0;
    behind = 0;
    for (int k = FIRST_PROBED; k < SETS; k++) begin
      if (pending[p][k] > 0 && window_of[p][k % 2] == row_window[3:0]) behind = 1;
      if (pending[p][k] > 0 && window_of[p][k % 2] != row_window[3:0]) beside = 1;
    end
    if (beside) rows_beside_jobs++;
    if (behind) rows_behind_jobs++;
  endtask

  task automatic send_rows(input int p, input int k);
    row_item_t item;
    int target;
    for (int row = 0; row < 16; row++) begin
      item.window = {1'(p), 4'(window_of[p][k % 2])};
      item.row = 4'(row);
      for (int i = 0; i < 32; i++) begin
        item.data[8*i +: 8] = payload[p][k][32 * row + i];
      end
      row_queue.push_back(item);
      rows_queued++;
    end
    target = rows_queued;
    wait (rows_taken >= target);
  endtask

  task automatic queue_job(input int p, input int k, input int start, input int word);
    int id;
    while (id_busy[next_id]) begin
      @(negedge clk);
    end
    id = next_id;
    next_id = (next_id + 1) % 256;
    id_busy[id] = 1;
    id_pipe[id] = p;
    id_set[id] = k;
    id_start[id] = start;
    id_word[id] = word;
    id_expected[id] = expected_report(p, k, id, start, word, WINDOW_BYTES);
    pending[p][k]++;
    jobs_sent++;
    job_queue.push_back({8'(id), 1'(p), 4'(window_of[p][k % 2]), 9'(word), 9'(start), 10'(WINDOW_BYTES),
                         16'hFFFF, 7'd0});
    jobs_queued++;
  endtask

  // Probes come first, in offset order, then walks and the four scans. Probe (o, o) makes bytes o to o+3
  // decide the result through lane 0, and probe (o, o+3) bytes o+3 to o+6 through lane 3.
  task automatic send_jobs(input int p, input int k);
    int base;
    int target;
    base = 32 * probe_row[p][k];
    for (int start = base; start < base + 32; start++) begin
      queue_job(p, k, start, probe_word[p][k][start]);
      probe_jobs++;
      if (start + 3 < WINDOW_BYTES) begin
        queue_job(p, k, start, probe_word[p][k][start + 3]);
        probe_jobs++;
      end
    end
    for (int s = 0; s < 4; s++) begin
      queue_job(p, k, base + s, walk_word[p][k][s]);
      walk_jobs++;
      if (base + s >= 3) begin
        queue_job(p, k, base + s - 3, walk_word[p][k][s]);
        walk_jobs++;
      end
    end
    for (int start = 0; start < 4; start++) begin
      queue_job(p, k, start, SCAN_WORD);
      scan_jobs++;
    end
    target = jobs_queued;
    wait (jobs_taken >= target);
  endtask

  // The next packet's rows are accepted right after the window's jobs, so the loader writes them as soon
  // as those jobs retire. The next packet's jobs follow once every report of the last packet is in, so
  // each compare on a window belongs to the set that is live on it.
  task automatic pipe_sequence(input int p);
    for (int k = 0; k < SETS; k++) begin
      send_rows(p, k);
      if (k >= FIRST_PROBED) begin
        wait (pending[p][k-2] == 0);
        live_set[p][window_of[p][k % 2]] = k;
        send_jobs(p, k);
      end
    end
  endtask

  // Reports
  always @(negedge clk) begin
    int id;
    if (mr_valid === 1'b1) begin
      id = mr_data[63:56];
      reports++;
      if (^mr_data === 1'bx) begin
        fail("report", $sformatf("report %h has unknown bits", mr_data));
      end else if (!id_busy[id]) begin
        fail("report", $sformatf("report %h names no job in flight", mr_data));
      end else begin
        if (mr_data !== id_expected[id]) begin
          fail("report", $sformatf("pipe %0d set %0d window %0d start %0d word %0d: report %h, expected %h",
                                   id_pipe[id], id_set[id], window_of[id_pipe[id]][id_set[id] % 2],
                                   id_start[id], id_word[id], mr_data, id_expected[id]));
        end
        if (mr_data[55:54] == 2'd0) matched_jobs++;
        pending[id_pipe[id]][id_set[id]]--;
        id_busy[id] = 0;
      end
    end
  end

  // Compare stage check
  // Bytes past the end of the window have no defined value and are not checked, nor are compares at
  // offsets of 512 and above, which the scans reach on their last, failing issue.
  bit         checking = 0;
  logic       ad_valid_before [PIPES][2];
  logic [3:0] ad_window_before [PIPES][2];
  logic [9:0] ad_offset_before [PIPES][2];
  int         compares_checked = 0;
  int         compares_past_end = 0;
  int         bytes_checked = 0;
  int         bytes_past_end = 0;
  bit         covered [PIPES][WINDOW_BYTES];

  always @(negedge clk) begin
    int offset;
    int window;
    int k;
    logic [7:0] expected;
    for (int p = 0; p < PIPES; p++) begin
      if (checking && cm_valid[p] !== ad_valid_before[p][1]) begin
        fail("stage", $sformatf("pipe %0d: CM valid %b, AD valid two cycles before %b", p, cm_valid[p],
                                ad_valid_before[p][1]));
      end else if (checking && cm_valid[p] === 1'b1) begin
        offset = cm_offset[p];
        window = ad_window_before[p][1];
        if (cm_offset[p] !== ad_offset_before[p][1] || $isunknown(ad_window_before[p][1])) begin
          fail("stage", $sformatf("pipe %0d: CM offset %h, AD offset two cycles before %h, window %h", p,
                                  cm_offset[p], ad_offset_before[p][1], ad_window_before[p][1]));
        end else if (live_set[p][window] < 0) begin
          fail("stage", $sformatf("pipe %0d: compare on window %0d, which runs no job", p, window));
        end else if (offset >= WINDOW_BYTES) begin
          compares_past_end++;
        end else begin
          k = live_set[p][window];
          compares_checked++;
          covered[p][offset] = 1;
          for (int i = 0; i < 7; i++) begin
            if (offset + i >= WINDOW_BYTES) begin
              bytes_past_end++;
            end else begin
              expected = payload[p][k][offset + i];
              bytes_checked++;
              if (cm_bytes[p][i] !== expected) begin
                fail("byte", $sformatf("pipe %0d window %0d set %0d offset %0d (row %0d, byte %0d): CM byte %0d is %h, written %h",
                                       p, window, k, offset, offset / 32, offset % 32, i, cm_bytes[p][i], expected));
              end
            end
          end
        end
      end
      ad_valid_before[p][1] = ad_valid_before[p][0];
      ad_window_before[p][1] = ad_window_before[p][0];
      ad_offset_before[p][1] = ad_offset_before[p][0];
      ad_valid_before[p][0] = ad_valid[p];
      ad_window_before[p][0] = ad_window[p];
      ad_offset_before[p][0] = ad_offset[p];
    end
  end

  // Verdict
  task automatic verdict(input string stop);
    int offsets_covered [PIPES];
    int lower_covered [PIPES];
    int upper_covered [PIPES];
    bit in_row [PIPES][32];

    for (int p = 0; p < PIPES; p++) begin
      offsets_covered[p] = 0;
      for (int o = 0; o < 32; o++) begin
        in_row[p][o] = 1;
      end
      for (int o = 0; o < WINDOW_BYTES; o++) begin
        if (covered[p][o]) begin
          offsets_covered[p]++;
        end else begin
          in_row[p][o % 32] = 0;
        end
      end
      lower_covered[p] = 0;
      upper_covered[p] = 0;
      for (int o = 0; o < 32; o++) begin
        if (in_row[p][o] && o < 16) lower_covered[p]++;
        if (in_row[p][o] && o >= 16) upper_covered[p]++;
      end
      $display("pipe %0d: %0d of %0d window offsets compared, offsets 0-15 in every row %0d of 16, offsets 16-31 %0d of 16",
               p, offsets_covered[p], WINDOW_BYTES, lower_covered[p], upper_covered[p]);
    end

    if (stop != "") begin
      fail("other", stop);
    end else begin
      if (offsets_covered[0] != WINDOW_BYTES || offsets_covered[1] != WINDOW_BYTES) begin
        fail("other", "not every offset of every row was compared on both pipes");
      end
      if (compares_checked == 0 || bytes_checked == 0) begin
        fail("other", "no compare was checked");
      end
      if (reports != jobs_sent) begin
        fail("other", $sformatf("%0d reports for %0d jobs", reports, jobs_sent));
      end
    end

    $display("%0d of %0d rows and %0d of %0d jobs taken (%0d probes, %0d walks, %0d scans), %0d reports, %0d matches, at %0.1f us",
             rows_taken, rows_queued, jobs_taken, jobs_queued, probe_jobs, walk_jobs, scan_jobs, reports, matched_jobs,
             $realtime / 1us);
    $display("rows taken while another window of the pipe had jobs in flight: %0d, while their own window had: %0d",
             rows_beside_jobs, rows_behind_jobs);
    if (failures == 0) begin
      $display("PAYLOAD READS PASS, %0d jobs reported, %0d compares checked, offsets 0-15 %0d/%0d and 16-31 %0d/%0d of every row on pipes 0/1, %0d bytes checked, %0d bytes past the window end and %0d compares past it not checked",
               reports, compares_checked, lower_covered[0], lower_covered[1], upper_covered[0], upper_covered[1],
               bytes_checked, bytes_past_end, compares_past_end);
    end else begin
      $display("PAYLOAD READS FAIL, %0d failures (%0d reports, %0d bytes, %0d stage, %0d other), %0d of %0d jobs reported, %0d compares checked, offsets 0-15 %0d/%0d and 16-31 %0d/%0d of every row on pipes 0/1, %0d bytes checked",
               failures, report_failures, byte_failures, stage_failures, other_failures, reports, jobs_sent,
               compares_checked, lower_covered[0], lower_covered[1], upper_covered[0], upper_covered[1],
               bytes_checked);
      $error("%0d failures", failures);
    end
    $finish;
  endtask

  // Time limits
  // The whole run takes under 100 us. A stall of 20 us with work outstanding stops it early, since an X
  // in a thread's state can hold a pipe for good.
  bit  traffic = 0;
  int  progress = 0;
  int  progress_seen = -1;

  always @(negedge clk) begin
    progress = rows_taken + jobs_taken + reports;
  end

  initial begin
    #(TIME_LIMIT);
    verdict($sformatf("time limit of %0.0f us reached", TIME_LIMIT / 1us));
  end

  initial begin
    wait (traffic);
    forever begin
      #(STALL_LIMIT);
      if (progress == progress_seen && reports != jobs_sent) begin
        verdict($sformatf("no row, job or report moved for %0.0f us", STALL_LIMIT / 1us));
      end
      progress_seen = progress;
    end
  end

  initial begin
    logic [31:0] value;

    for (int p = 0; p < PIPES; p++) begin
      for (int w = 0; w < 16; w++) begin
        live_set[p][w] = -1;
      end
    end
    make_payload();
    make_programs();

    // reset
    repeat (4) @(posedge reg_clk);
    #1;
    rst_n = 1;
    reg_rst_n = 1;
    repeat (8) @(posedge reg_clk);

    register_read(16'h0000, value);
    if (value !== 32'h5258_4531) begin
      fail("other", $sformatf("ID reads %h", value));
    end
    register_read(16'h0010, value);
    $display("revision 0x%02h", value[7:0]);

    write_programs();
    $display("%0d and %0d program words written at %0.1f us", words_used[0], words_used[1], $realtime / 1us);

    @(negedge clk);
    checking = 1;
    traffic = 1;
    fork
      pipe_sequence(0);
      pipe_sequence(1);
    join
    wait (reports == jobs_sent);
    repeat (20) @(negedge clk);
    checking = 0;
    verdict("");
  end

endmodule
