// Execution pipe: THREADS thread contexts in flops, a round-robin scheduler and a
// seven-stage instruction pipeline (IS AD RD CM NX SP WB) over the payload buffer,
// bytecode store and backtrack stack. A thread has one instruction in flight and may
// issue again seven cycles after its last issue, so no stage needs a bypass. A pending
// payload row or bytecode word makes the scheduler skip one issue, and the write then
// takes the free AD slot.
module rxe_pipe #(
  parameter int THREADS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [3:0]   wr_window,
  input  logic [3:0]   wr_row,
  input  logic [255:0] wr_data,
  output logic         wr_ready,

  input  logic         bc_valid,
  input  logic [8:0]   bc_addr,
  input  logic [63:0]  bc_data,
  output logic         bc_ready,

  input  logic         job_valid,
  input  logic [63:0]  job_desc,
  output logic         job_ready,

  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  output logic [3:0]   rpt_window,
  input  logic         rpt_ready,

  output logic         ev_issue,
  output logic         ev_start,
  output logic         ev_retire,
  output logic         ev_match,
  output logic         ev_pop,
  output logic         ev_bubble
);

  // Stack region of 256 / THREADS entries, rounded down to a power of two
  function automatic int region_size(input int threads);
    int size;
    size = 1;
    for (int shift = 0; shift <= 8; shift++) begin
      if ((1 << shift) * threads <= 256) begin
        size = 1 << shift;
      end
    end
    return size;
  endfunction

  localparam int DEPTH     = region_size(THREADS);
  localparam int DEPTH_LOG = $clog2(DEPTH);
  localparam int DEPTH_W   = DEPTH_LOG + 1;
  localparam int TID_W     = $clog2(THREADS);

  localparam logic [DEPTH_W-1:0] DEPTH_FULL = DEPTH_W'(DEPTH);

  // Opcodes
  localparam logic [3:0] OP_STAR  = 4'd1;
  localparam logic [3:0] OP_STARX = 4'd2;
  localparam logic [3:0] OP_OPT   = 4'd4;
  localparam logic [3:0] OP_OPTX  = 4'd5;
  localparam logic [3:0] OP_ORS   = 4'd6;
  localparam logic [3:0] OP_OR    = 4'd7;
  localparam logic [3:0] OP_ORX   = 4'd8;
  localparam logic [3:0] OP_EREP  = 4'd9;
  localparam logic [3:0] OP_EOR   = 4'd10;
  localparam logic [3:0] OP_MATCH = 4'd11;
  localparam logic [3:0] OP_CMPR  = 4'd12;
  localparam logic [3:0] OP_ORR   = 4'd13;

  // Report status
  localparam logic [1:0] STATUS_MATCH    = 2'd0;
  localparam logic [1:0] STATUS_NO_MATCH = 2'd1;
  localparam logic [1:0] STATUS_OVERFLOW = 2'd2;
  localparam logic [1:0] STATUS_ABORTED  = 2'd3;

  localparam logic [9:0] UNSET = 10'd1023;

  // Inclusive prefix OR towards the higher bits, in log depth
  function automatic logic [THREADS-1:0] prefix_or(input logic [THREADS-1:0] bits);
    logic [THREADS-1:0] prefix;
    prefix = bits;
    for (int span = 1; span < THREADS; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    return prefix;
  endfunction

  function automatic logic [THREADS-1:0] lowest_one(input logic [THREADS-1:0] bits);
    return bits & ~(prefix_or(bits) << 1);
  endfunction

  // Round robin over a request vector: the lowest request above the last grant, else the
  // lowest request. Both halves of one doubled vector share a prefix, so no wide select
  // sits in front of the grant.
  function automatic logic [2*THREADS-1:0] round_robin(input logic [THREADS-1:0] requests,
                                                       input logic [THREADS-1:0] above);
    logic [2*THREADS-1:0] doubled;
    logic [2*THREADS-1:0] prefix;
    logic [2*THREADS-1:0] first;
    logic [THREADS-1:0]   grant;
    logic [THREADS-1:0]   grant_above;
    doubled = {requests, requests & above};
    prefix  = doubled;
    for (int span = 1; span < 2 * THREADS; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    first       = doubled & ~(prefix << 1);
    grant       = first[THREADS-1:0] | first[2*THREADS-1:THREADS];
    grant_above = (prefix[THREADS-1:0] << 1) |
                  ((prefix[2*THREADS-1:THREADS] << 1) & {THREADS{~prefix[THREADS-1]}});
    return {grant_above, grant};
  endfunction

  // Thread states

  logic [THREADS-1:0] running;
  logic [THREADS-1:0] reporting;
  logic [THREADS-1:0] in_flight;
  logic [THREADS-1:0] ready;

  logic [THREADS-1:0] issue_onehot;
  logic [THREADS-1:0] load_onehot;
  logic [THREADS-1:0] retire_onehot;
  logic [THREADS-1:0] done_onehot;
  logic [THREADS-1:0] freed_onehot;

  assign ready = running & ~in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      running   <= '0;
      reporting <= '0;
      in_flight <= '0;
    end else begin
      running   <= (running | load_onehot) & ~retire_onehot;
      reporting <= (reporting | retire_onehot) & ~freed_onehot;
      in_flight <= (in_flight | issue_onehot) & ~done_onehot;
    end
  end

  // Context file

  logic [8:0]         ctx_pc       [THREADS];
  logic [9:0]         ctx_offset   [THREADS];
  logic [9:0]         ctx_restart  [THREADS];
  logic               ctx_multi    [THREADS];
  logic [9:0]         ctx_capture0 [THREADS];
  logic [9:0]         ctx_capture1 [THREADS];
  logic [DEPTH_W-1:0] ctx_depth    [THREADS];
  logic [7:0]         ctx_job      [THREADS];
  logic [3:0]         ctx_window   [THREADS];
  logic [9:0]         ctx_length   [THREADS];
  logic [15:0]        ctx_budget   [THREADS];
  logic [1:0]         ctx_status   [THREADS];
  logic [13:0]        ctx_pattern  [THREADS];

  // Job descriptor fields
  logic [9:0] job_length;
  logic [9:0] job_length_clamped;

  assign job_length         = job_desc[32:23];
  assign job_length_clamped = (job_length[9] & (|job_length[8:0])) ? 10'd512 : job_length;

  // Budget count, written at RD
  logic                 rd_valid;
  logic [THREADS-1:0]   rd_onehot;
  logic [15:0]          rd_budget;

  // Write back at WB
  logic                 wb_valid;
  logic [THREADS-1:0]   wb_onehot;
  logic                 wb_retire;
  logic                 wb_restart_take;
  logic [1:0]           wb_status;
  logic [13:0]          wb_pattern;
  logic [8:0]           wb_pc;
  logic [9:0]           wb_offset;
  logic [9:0]           wb_capture0;
  logic [9:0]           wb_capture1;
  logic                 wb_multi;
  logic [DEPTH_W-1:0]   wb_depth;
  logic                 wb_restart_write;
  logic [9:0]           wb_restart;

  for (genvar t = 0; t < THREADS; t++) begin : g_context
    logic               load;
    logic               budget_write;
    logic               back_write;
    logic               gclk;
    logic [8:0]         pc;
    logic [9:0]         offset;
    logic [9:0]         restart;
    logic               multi;
    logic [9:0]         capture0;
    logic [9:0]         capture1;
    logic [DEPTH_W-1:0] depth;
    logic [7:0]         job;
    logic [3:0]         window;
    logic [9:0]         length;
    logic [8:0]         first_pc;
    logic [15:0]        budget;
    logic [1:0]         status;
    logic [13:0]        pattern;

    assign load         = load_onehot[t];
    assign budget_write = rd_valid & rd_onehot[t];
    assign back_write   = wb_valid & wb_onehot[t];

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | budget_write | back_write | rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    // Job load, budget count and write back
    always_ff @(posedge gclk) begin
      if (load) begin
        pc       <= job_desc[50:42];
        first_pc <= job_desc[50:42];
        offset   <= {1'b0, job_desc[41:33]};
        restart  <= {1'b0, job_desc[41:33]};
        multi    <= 1'b1;
        capture0 <= UNSET;
        capture1 <= UNSET;
        depth    <= '0;
        job      <= job_desc[63:56];
        window   <= job_desc[54:51];
        length   <= job_length_clamped;
        budget   <= job_desc[22:7];
      end

      if (budget_write) begin
        budget <= rd_budget;
      end

      if (back_write) begin
        pc       <= wb_restart_take ? first_pc : wb_pc;
        offset   <= wb_restart_take ? restart : wb_offset;
        multi    <= wb_multi;
        capture0 <= wb_capture0;
        capture1 <= wb_capture1;
        depth    <= wb_depth;
        if (wb_restart_write) begin
          restart <= wb_restart;
        end
        if (wb_retire) begin
          status  <= wb_status;
          pattern <= wb_pattern;
        end
      end
    end

    assign ctx_pc[t]       = pc;
    assign ctx_offset[t]   = offset;
    assign ctx_restart[t]  = restart;
    assign ctx_multi[t]    = multi;
    assign ctx_capture0[t] = capture0;
    assign ctx_capture1[t] = capture1;
    assign ctx_depth[t]    = depth;
    assign ctx_job[t]      = job;
    assign ctx_window[t]   = window;
    assign ctx_length[t]   = length;
    assign ctx_budget[t]   = budget;
    assign ctx_status[t]   = status;
    assign ctx_pattern[t]  = pattern;
  end

  // Job start

  logic               job_ready_q;
  logic [THREADS-1:0] job_onehot;
  logic               job_take;
  logic [THREADS-1:0] free_next;

  assign job_take    = job_valid & job_ready_q;
  assign load_onehot = job_take ? job_onehot : '0;
  assign free_next   = (~running & ~reporting & ~load_onehot) | freed_onehot;

  // The free thread for the next job is picked a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      job_ready_q <= 1'b0;
      job_onehot  <= '0;
    end else begin
      job_ready_q <= |free_next;
      job_onehot  <= lowest_one(free_next);
    end
  end

  assign job_ready = job_ready_q;
  assign ev_start  = job_take;

  // IS: round-robin pick and context read

  logic               bubble;
  logic               bubble_q;
  logic [THREADS-1:0] rr_above;
  logic [THREADS-1:0] pick;
  logic               issue;

  // A pending write takes the next AD slot, so skip one issue
  assign bubble = (wr_valid | bc_valid) & ~bubble_q;

  logic [THREADS-1:0] pick_above;

  assign {pick_above, pick} = round_robin(ready, rr_above);
  assign issue              = (|ready) & ~bubble;
  assign issue_onehot       = issue ? pick : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      bubble_q <= 1'b0;
      rr_above <= '0;
    end else begin
      bubble_q <= bubble;
      if (issue) begin
        rr_above <= pick_above;
      end
    end
  end

  assign wr_ready  = bubble_q;
  assign bc_ready  = bubble_q;
  assign ev_bubble = bubble_q;

  // Context read
  logic [TID_W-1:0]   is_tid;
  logic [8:0]         is_pc;
  logic [9:0]         is_offset;
  logic               is_multi;
  logic [9:0]         is_capture0;
  logic [9:0]         is_capture1;
  logic [DEPTH_W-1:0] is_depth;
  logic [3:0]         is_window;
  logic [9:0]         is_length;
  logic [15:0]        is_budget;

  always_comb begin
    is_tid      = '0;
    is_pc       = '0;
    is_offset   = '0;
    is_multi    = 1'b0;
    is_capture0 = '0;
    is_capture1 = '0;
    is_depth    = '0;
    is_window   = '0;
    is_length   = '0;
    is_budget   = '0;
    for (int t = 0; t < THREADS; t++) begin
      is_tid      = is_tid | ({TID_W{pick[t]}} & TID_W'(t));
      is_pc       = is_pc | ({9{pick[t]}} & ctx_pc[t]);
      is_offset   = is_offset | ({10{pick[t]}} & ctx_offset[t]);
      is_multi    = is_multi | (pick[t] & ctx_multi[t]);
      is_capture0 = is_capture0 | ({10{pick[t]}} & ctx_capture0[t]);
      is_capture1 = is_capture1 | ({10{pick[t]}} & ctx_capture1[t]);
      is_depth    = is_depth | ({DEPTH_W{pick[t]}} & ctx_depth[t]);
      is_window   = is_window | ({4{pick[t]}} & ctx_window[t]);
      is_length   = is_length | ({10{pick[t]}} & ctx_length[t]);
      is_budget   = is_budget | ({16{pick[t]}} & ctx_budget[t]);
    end
  end

  // AD: memory addresses, budget count

  logic               ad_valid;
  logic [THREADS-1:0] ad_onehot;
  logic [TID_W-1:0]   ad_tid;
  logic [8:0]         ad_pc;
  logic [9:0]         ad_offset;
  logic               ad_multi;
  logic [9:0]         ad_capture0;
  logic [9:0]         ad_capture1;
  logic [DEPTH_W-1:0] ad_depth;
  logic [3:0]         ad_window;
  logic [9:0]         ad_length;
  logic [15:0]        ad_budget;

  always_ff @(posedge clk) begin
    if (rst) begin
      ad_valid <= 1'b0;
    end else begin
      ad_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    ad_onehot   <= pick;
    ad_tid      <= is_tid;
    ad_pc       <= is_pc;
    ad_offset   <= is_offset;
    ad_multi    <= is_multi;
    ad_capture0 <= is_capture0;
    ad_capture1 <= is_capture1;
    ad_depth    <= is_depth;
    ad_window   <= is_window;
    ad_length   <= is_length;
    ad_budget   <= is_budget;
  end

  assign ev_issue = ad_valid;

  logic        ad_abort;
  logic [15:0] ad_budget_next;
  logic [10:0] ad_remaining;
  logic [31:0] ad_byte_select;

  assign ad_abort       = ~(|ad_budget);
  assign ad_budget_next = ad_budget - 16'd1;
  assign ad_remaining   = {1'b0, ad_length} - {1'b0, ad_offset};
  assign ad_byte_select = 32'd1 << ad_offset[4:0];

  logic [63:0]  instruction;
  logic [255:0] payload;

  rxe_bytecode_store u_bytecode (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (ad_valid),
    .rd_addr (ad_pc),
    .wr_en   (bubble_q & bc_valid),
    .wr_addr (bc_addr),
    .wr_data (bc_data),
    .rd_data (instruction)
  );

  rxe_payload_buffer u_payload (
    .clk       (clk),
    .scan_en   (scan_en),
    .rd_en     (ad_valid),
    .rd_window (ad_window),
    .rd_offset (ad_offset[8:0]),
    .wr_en     (bubble_q & wr_valid),
    .wr_window (wr_window),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .rd_data   (payload)
  );

  // RD: align seven bytes, decode

  logic [TID_W-1:0]   rd_tid;
  logic               rd_abort;
  logic [8:0]         rd_pc;
  logic [9:0]         rd_offset;
  logic               rd_multi;
  logic [9:0]         rd_capture0;
  logic [9:0]         rd_capture1;
  logic [DEPTH_W-1:0] rd_depth;
  logic [10:0]        rd_remaining;
  logic [31:0]        rd_byte_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= ad_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_onehot      <= ad_onehot;
    rd_budget      <= ad_budget_next;
    rd_tid         <= ad_tid;
    rd_abort       <= ad_abort;
    rd_pc          <= ad_pc;
    rd_offset      <= ad_offset;
    rd_multi       <= ad_multi;
    rd_capture0    <= ad_capture0;
    rd_capture1    <= ad_capture1;
    rd_depth       <= ad_depth;
    rd_remaining   <= ad_remaining;
    rd_byte_select <= ad_byte_select;
  end

  // Seven bytes from the offset. The read holds bytes from the 16-byte boundary
  // in bank order, so byte i of the offset sits at bank byte (offset + i) mod 32.
  logic [7:0] rd_bytes [7];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      rd_bytes[i] = '0;
      for (int j = 0; j < 32; j++) begin
        rd_bytes[i] = rd_bytes[i] | ({8{rd_byte_select[j]}} & payload[8*((i+j)%32) +: 8]);
      end
    end
  end

  // Instruction fields
  logic [3:0] rd_op;
  logic       rd_class;
  logic       rd_negate;
  logic [2:0] rd_len;
  logic [3:0] rd_len_mask;
  logic       rd_range;
  logic       rd_never;
  logic       rd_ors;
  logic       rd_class_form;
  logic [2:0] rd_consumed;
  logic       rd_lane0_only;

  assign rd_op     = instruction[63:60];
  assign rd_class  = instruction[59];
  assign rd_negate = instruction[58];
  assign rd_len    = instruction[57] ? 3'd4 : instruction[57:55];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rd_len_mask[i] = 3'(i) < rd_len;
    end
  end

  assign rd_range      = (rd_op == OP_CMPR) | (rd_op == OP_ORR);
  assign rd_never      = rd_op[3] & rd_op[2] & rd_op[1];
  assign rd_ors        = rd_op == OP_ORS;
  assign rd_class_form = rd_class | rd_negate | rd_range;

  // Consumed bytes, none for a look-ahead class
  always_comb begin
    if (rd_ors) begin
      rd_consumed = 3'd0;
    end else if (rd_class_form) begin
      rd_consumed = {2'd0, rd_class | ~rd_negate};
    end else begin
      rd_consumed = rd_len;
    end
  end

  // Opcodes with a way forward on a miss compare lane 0 alone
  assign rd_lane0_only = (rd_op == OP_STAR) | (rd_op == OP_STARX) | (rd_op == OP_OPT) |
                         (rd_op == OP_OPTX) | (rd_op == OP_ORS) | (rd_op == OP_OR) |
                         (rd_op == OP_ORX) | (rd_op == OP_ORR);

  // Next-state controls
  logic rd_hit_push;
  logic rd_push_target;
  logic rd_push_after;
  logic rd_hit_stay;
  logic rd_hit_target;
  logic rd_miss_fail;
  logic rd_miss_target;
  logic rd_match;
  logic rd_star_loop;

  assign rd_star_loop   = (rd_op == OP_STAR) & (rd_consumed != 3'd0);
  assign rd_hit_push    = (rd_lane0_only & ~rd_ors) | ((rd_op == OP_EREP) & instruction[54]);
  assign rd_push_target = (rd_op == OP_STARX) | (rd_op == OP_OPTX) | (rd_op == OP_ORX);
  assign rd_push_after  = rd_op == OP_EREP;
  assign rd_hit_stay    = rd_star_loop;
  assign rd_hit_target  = (rd_op == OP_OR) | (rd_op == OP_ORR) | (rd_op == OP_EREP) |
                          (rd_op == OP_EOR);
  assign rd_miss_fail   = ~rd_lane0_only;
  assign rd_miss_target = rd_push_target;
  assign rd_match       = rd_op == OP_MATCH;

  // Branch targets, modulo 512
  logic [8:0] rd_pc_next;
  logic [8:0] rd_pc_target;

  assign rd_pc_next   = rd_pc + 9'd1;
  assign rd_pc_target = rd_pc + instruction[50:42];

  // Bytes inside the job's length
  logic [6:0] rd_in_length;
  logic       rd_lanes_past;

  always_comb begin
    for (int m = 0; m < 7; m++) begin
      rd_in_length[m] = $signed(rd_remaining) > $signed(11'(m));
    end
  end

  assign rd_lanes_past = rd_multi & ~rd_in_length[0];

  // Offsets of the lanes and of their ends
  logic [9:0] rd_offset_plus [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rd_offset_plus[j] = rd_offset + 10'(j);
    end
  end

  // Stack depth
  logic [DEPTH_W-1:0] rd_depth_up;
  logic [DEPTH_W-1:0] rd_depth_down;
  logic               rd_depth_empty;
  logic               rd_depth_full;

  assign rd_depth_up    = rd_depth + DEPTH_W'(1);
  assign rd_depth_down  = rd_depth - DEPTH_W'(1);
  assign rd_depth_empty = rd_depth == '0;
  assign rd_depth_full  = rd_depth == DEPTH_FULL;

  // CM: four-lane compare

  logic               cm_valid;
  logic [TID_W-1:0]   cm_tid;
  logic               cm_abort;
  logic [7:0]         cm_bytes [7];
  logic [7:0]         cm_chars [4];
  logic [3:0]         cm_len_mask;
  logic [2:0]         cm_len;
  logic               cm_negate;
  logic               cm_range;
  logic               cm_never;
  logic               cm_ors;
  logic               cm_class_form;
  logic [2:0]         cm_consumed;
  logic               cm_lane0_only;
  logic               cm_hit_push;
  logic               cm_push_target;
  logic               cm_push_after;
  logic               cm_hit_stay;
  logic               cm_hit_target;
  logic               cm_miss_fail;
  logic               cm_miss_target;
  logic               cm_match;
  logic               cm_keep0;
  logic               cm_keep1;
  logic [13:0]        cm_pattern;
  logic [8:0]         cm_pc;
  logic [8:0]         cm_pc_next;
  logic [8:0]         cm_pc_target;
  logic [9:0]         cm_offset_plus [8];
  logic [6:0]         cm_in_length;
  logic               cm_multi;
  logic               cm_lanes_past;
  logic [9:0]         cm_capture0;
  logic [9:0]         cm_capture1;
  logic [DEPTH_W-1:0] cm_depth;
  logic [DEPTH_W-1:0] cm_depth_up;
  logic [DEPTH_W-1:0] cm_depth_down;
  logic               cm_depth_empty;
  logic               cm_depth_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      cm_valid <= 1'b0;
    end else begin
      cm_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cm_tid         <= rd_tid;
    cm_abort       <= rd_abort;
    for (int i = 0; i < 7; i++) begin
      cm_bytes[i] <= rd_bytes[i];
    end
    for (int i = 0; i < 4; i++) begin
      cm_chars[i] <= instruction[8*i +: 8];
    end
    cm_len_mask    <= rd_len_mask;
    cm_len         <= rd_len;
    cm_negate      <= rd_negate;
    cm_range       <= rd_range;
    cm_never       <= rd_never;
    cm_ors         <= rd_ors;
    cm_class_form  <= rd_class_form;
    cm_consumed    <= rd_consumed;
    cm_lane0_only  <= rd_lane0_only;
    cm_hit_push    <= rd_hit_push;
    cm_push_target <= rd_push_target;
    cm_push_after  <= rd_push_after;
    cm_hit_stay    <= rd_hit_stay;
    cm_hit_target  <= rd_hit_target;
    cm_miss_fail   <= rd_miss_fail;
    cm_miss_target <= rd_miss_target;
    cm_match       <= rd_match;
    cm_keep0       <= instruction[53];
    cm_keep1       <= instruction[52];
    cm_pattern     <= instruction[51:38];
    cm_pc          <= rd_pc;
    cm_pc_next     <= rd_pc_next;
    cm_pc_target   <= rd_pc_target;
    for (int j = 0; j < 8; j++) begin
      cm_offset_plus[j] <= rd_offset_plus[j];
    end
    cm_in_length   <= rd_in_length;
    cm_multi       <= rd_multi;
    cm_lanes_past  <= rd_lanes_past;
    cm_capture0    <= rd_capture0;
    cm_capture1    <= rd_capture1;
    cm_depth       <= rd_depth;
    cm_depth_up    <= rd_depth_up;
    cm_depth_down  <= rd_depth_down;
    cm_depth_empty <= rd_depth_empty;
    cm_depth_full  <= rd_depth_full;
  end

  // Byte equality, byte m against character i
  logic [3:0] cm_equal [7];

  always_comb begin
    for (int m = 0; m < 7; m++) begin
      for (int i = 0; i < 4; i++) begin
        cm_equal[m][i] = cm_bytes[m] == cm_chars[i];
      end
    end
  end

  // Lane results
  logic [3:0] cm_lane_hit;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic string_equal;
      logic string_fits;
      logic in_set;
      logic in_range;
      logic member;
      logic class_hit;

      string_equal = 1'b1;
      for (int i = 0; i < 4; i++) begin
        string_equal = string_equal & (~cm_len_mask[i] | cm_equal[k+i][i]);
      end

      case (cm_len)
        3'd1:    string_fits = cm_in_length[k];
        3'd2:    string_fits = cm_in_length[k+1];
        3'd3:    string_fits = cm_in_length[k+2];
        3'd4:    string_fits = cm_in_length[k+3];
        default: string_fits = 1'b1;
      endcase

      in_set = |(cm_len_mask & cm_equal[k]);
      in_range = ((cm_bytes[k] >= cm_chars[0]) & (cm_bytes[k] <= cm_chars[1])) |
                 (cm_len_mask[2] & cm_equal[k][2]);
      member = cm_range ? in_range : in_set;
      class_hit = cm_in_length[k] & (member ^ cm_negate);

      if (cm_never) begin
        cm_lane_hit[k] = 1'b0;
      end else if (cm_ors) begin
        cm_lane_hit[k] = 1'b1;
      end else if (cm_class_form) begin
        cm_lane_hit[k] = class_hit;
      end else begin
        cm_lane_hit[k] = string_equal & string_fits;
      end
    end
  end

  // Winning lane, lane 0 when none hits
  logic [3:0] cm_lanes_on;
  logic [3:0] cm_hits;
  logic       cm_any_hit;
  logic [3:0] cm_lane;

  assign cm_lanes_on = (cm_multi & ~cm_lane0_only) ? 4'b1111 : 4'b0001;
  assign cm_hits     = cm_lane_hit & cm_lanes_on;
  assign cm_any_hit  = |cm_hits;
  assign cm_lane[0]  = cm_hits[0] | ~cm_any_hit;
  assign cm_lane[1]  = cm_hits[1] & ~cm_hits[0];
  assign cm_lane[2]  = cm_hits[2] & ~(|cm_hits[1:0]);
  assign cm_lane[3]  = cm_hits[3] & ~(|cm_hits[2:0]);

  // Outcome
  logic cm_hit;
  logic cm_advance;
  logic cm_fail;
  logic cm_multi_end;

  assign cm_hit       = cm_any_hit & ~cm_lanes_past;
  assign cm_advance   = cm_multi & ~cm_lane0_only & ~cm_any_hit & ~cm_lanes_past;
  assign cm_fail      = cm_lanes_past | (~cm_any_hit & ~cm_advance & cm_miss_fail);
  assign cm_multi_end = cm_multi & ~cm_lanes_past & (cm_any_hit | cm_lane0_only);

  // Offsets at and after the winning lane
  logic [9:0] cm_lane_after  [4];
  logic [9:0] cm_start;
  logic [9:0] cm_end;
  logic [9:0] cm_restart;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (cm_consumed)
        3'd1:    cm_lane_after[k] = cm_offset_plus[k+1];
        3'd2:    cm_lane_after[k] = cm_offset_plus[k+2];
        3'd3:    cm_lane_after[k] = cm_offset_plus[k+3];
        3'd4:    cm_lane_after[k] = cm_offset_plus[k+4];
        default: cm_lane_after[k] = cm_offset_plus[k];
      endcase
    end
    cm_start   = '0;
    cm_end     = '0;
    cm_restart = '0;
    for (int k = 0; k < 4; k++) begin
      cm_start   = cm_start | ({10{cm_lane[k]}} & cm_offset_plus[k]);
      cm_end     = cm_end | ({10{cm_lane[k]}} & cm_lane_after[k]);
      cm_restart = cm_restart | ({10{cm_lane[k]}} & cm_offset_plus[k+1]);
    end
  end

  // NX: next state, stack push or pop

  logic               nx_valid;
  logic [TID_W-1:0]   nx_tid;
  logic               nx_abort;
  logic               nx_hit;
  logic               nx_advance;
  logic               nx_fail;
  logic               nx_multi_end;
  logic               nx_hit_push;
  logic               nx_push_target;
  logic               nx_push_after;
  logic               nx_hit_stay;
  logic               nx_hit_target;
  logic               nx_miss_target;
  logic               nx_match;
  logic               nx_keep0;
  logic               nx_keep1;
  logic [13:0]        nx_pattern;
  logic [8:0]         nx_pc;
  logic [8:0]         nx_pc_next;
  logic [8:0]         nx_pc_target;
  logic [9:0]         nx_start;
  logic [9:0]         nx_end;
  logic [9:0]         nx_restart;
  logic [9:0]         nx_offset_advance;
  logic               nx_multi;
  logic [9:0]         nx_capture0;
  logic [9:0]         nx_capture1;
  logic [DEPTH_W-1:0] nx_depth;
  logic [DEPTH_W-1:0] nx_depth_up;
  logic [DEPTH_W-1:0] nx_depth_down;
  logic               nx_depth_empty;
  logic               nx_depth_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      nx_valid <= 1'b0;
    end else begin
      nx_valid <= cm_valid;
    end
  end

  always_ff @(posedge clk) begin
    nx_tid            <= cm_tid;
    nx_abort          <= cm_abort;
    nx_hit            <= cm_hit;
    nx_advance        <= cm_advance;
    nx_fail           <= cm_fail;
    nx_multi_end      <= cm_multi_end;
    nx_hit_push       <= cm_hit_push;
    nx_push_target    <= cm_push_target;
    nx_push_after     <= cm_push_after;
    nx_hit_stay       <= cm_hit_stay;
    nx_hit_target     <= cm_hit_target;
    nx_miss_target    <= cm_miss_target;
    nx_match          <= cm_match;
    nx_keep0          <= cm_keep0;
    nx_keep1          <= cm_keep1;
    nx_pattern        <= cm_pattern;
    nx_pc             <= cm_pc;
    nx_pc_next        <= cm_pc_next;
    nx_pc_target      <= cm_pc_target;
    nx_start          <= cm_start;
    nx_end            <= cm_end;
    nx_restart        <= cm_restart;
    nx_offset_advance <= cm_offset_plus[4];
    nx_multi          <= cm_multi;
    nx_capture0       <= cm_capture0;
    nx_capture1       <= cm_capture1;
    nx_depth          <= cm_depth;
    nx_depth_up       <= cm_depth_up;
    nx_depth_down     <= cm_depth_down;
    nx_depth_empty    <= cm_depth_empty;
    nx_depth_full     <= cm_depth_full;
  end

  // Stack and retirement decisions
  logic nx_push_wanted;
  logic nx_push;
  logic nx_pop;
  logic nx_overflow;
  logic nx_restart_take;
  logic nx_no_match;
  logic nx_matched;
  logic nx_retire;

  assign nx_push_wanted  = ~nx_abort & nx_hit & nx_hit_push;
  assign nx_push         = nx_valid & nx_push_wanted & ~nx_depth_full;
  assign nx_overflow     = nx_push_wanted & nx_depth_full;
  assign nx_pop          = nx_valid & ~nx_abort & nx_fail & ~nx_depth_empty;
  assign nx_restart_take = ~nx_abort & nx_fail & nx_depth_empty & ~nx_multi;
  assign nx_no_match     = ~nx_abort & nx_fail & nx_depth_empty & nx_multi;
  assign nx_matched      = ~nx_abort & nx_hit & nx_match;
  assign nx_retire       = nx_abort | nx_overflow | nx_no_match | nx_matched;

  logic [1:0] nx_status;

  always_comb begin
    if (nx_abort) begin
      nx_status = STATUS_ABORTED;
    end else if (nx_overflow) begin
      nx_status = STATUS_OVERFLOW;
    end else if (nx_no_match) begin
      nx_status = STATUS_NO_MATCH;
    end else begin
      nx_status = STATUS_MATCH;
    end
  end

  // Captures after the instruction
  logic [9:0] nx_capture0_next;
  logic [9:0] nx_capture1_next;

  assign nx_capture0_next = (nx_hit & nx_keep0) ? nx_start : nx_capture0;
  assign nx_capture1_next = (nx_hit & nx_keep1) ? nx_end : nx_capture1;

  // Next pc and offset
  logic [8:0] nx_pc_new;
  logic [9:0] nx_offset_new;

  always_comb begin
    if (nx_hit) begin
      if (nx_hit_stay) begin
        nx_pc_new = nx_pc;
      end else if (nx_hit_target) begin
        nx_pc_new = nx_pc_target;
      end else begin
        nx_pc_new = nx_pc_next;
      end
      nx_offset_new = nx_end;
    end else if (nx_advance) begin
      nx_pc_new     = nx_pc;
      nx_offset_new = nx_offset_advance;
    end else begin
      nx_pc_new     = nx_miss_target ? nx_pc_target : nx_pc_next;
      nx_offset_new = nx_start;
    end
  end

  // Stack access
  logic [DEPTH_LOG-1:0] nx_slot;
  logic [7:0]           nx_stack_addr;
  logic [8:0] nx_push_pc;
  logic [9:0] nx_push_offset;
  logic [8:0] pop_pc;
  logic [9:0] pop_offset;
  logic [9:0] pop_capture0;
  logic [9:0] pop_capture1;

  // Region of thread t starts at t * DEPTH
  assign nx_slot        = nx_push ? nx_depth[DEPTH_LOG-1:0] : nx_depth_down[DEPTH_LOG-1:0];
  assign nx_stack_addr  = 8'({nx_tid, nx_slot});
  assign nx_push_pc     = nx_push_target ? nx_pc_target : nx_pc_next;
  assign nx_push_offset = nx_push_after ? nx_end : nx_start;

  // A choice point holds the captures that go with its offset: those before this instruction with e, those
  // after it with E_REP's e'
  logic [9:0] nx_push_capture0;
  logic [9:0] nx_push_capture1;

  assign nx_push_capture0 = nx_push_after ? nx_capture0_next : nx_capture0;
  assign nx_push_capture1 = nx_push_after ? nx_capture1_next : nx_capture1;

  rxe_backtrack_stack u_stack (
    .clk           (clk),
    .scan_en       (scan_en),
    .push          (nx_push),
    .pop           (nx_pop),
    .addr          (nx_stack_addr),
    .push_pc       (nx_push_pc),
    .push_offset   (nx_push_offset),
    .push_capture0 (nx_push_capture0),
    .push_capture1 (nx_push_capture1),
    .pop_pc        (pop_pc),
    .pop_offset    (pop_offset),
    .pop_capture0  (pop_capture0),
    .pop_capture1  (pop_capture1)
  );

  // SP: popped choice point

  logic               sp_valid;
  logic [TID_W-1:0]   sp_tid;
  logic               sp_pop;
  logic               sp_retire;
  logic               sp_restart_take;
  logic [1:0]         sp_status;
  logic [13:0]        sp_pattern;
  logic [8:0]         sp_pc;
  logic [9:0]         sp_offset;
  logic [9:0]         sp_capture0;
  logic [9:0]         sp_capture1;
  logic               sp_multi;
  logic [DEPTH_W-1:0] sp_depth;
  logic               sp_restart_write;
  logic [9:0]         sp_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_valid <= 1'b0;
    end else begin
      sp_valid <= nx_valid;
    end
  end

  always_ff @(posedge clk) begin
    sp_tid           <= nx_tid;
    sp_pop           <= nx_pop;
    sp_retire        <= nx_retire;
    sp_restart_take  <= nx_restart_take;
    sp_status        <= nx_status;
    sp_pattern       <= nx_pattern;
    sp_pc            <= nx_pc_new;
    sp_offset        <= nx_offset_new;
    sp_capture0      <= nx_capture0_next;
    sp_capture1      <= nx_capture1_next;
    sp_multi         <= (nx_multi & ~nx_multi_end) | nx_restart_take;
    sp_depth         <= nx_push ? nx_depth_up : (nx_pop ? nx_depth_down : nx_depth);
    sp_restart_write <= nx_multi_end;
    sp_restart       <= nx_restart;
  end

  assign ev_pop = sp_valid & sp_pop;

  logic [THREADS-1:0] sp_onehot;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      sp_onehot[t] = sp_tid == TID_W'(t);
    end
  end

  // WB: context write

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= sp_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_onehot        <= sp_onehot;
    wb_retire        <= sp_retire;
    wb_restart_take  <= sp_restart_take;
    wb_status        <= sp_status;
    wb_pattern       <= sp_pattern;
    wb_pc            <= sp_pop ? pop_pc : sp_pc;
    wb_offset        <= sp_pop ? pop_offset : sp_offset;
    wb_capture0      <= sp_pop ? pop_capture0 : (sp_restart_take ? UNSET : sp_capture0);
    wb_capture1      <= sp_pop ? pop_capture1 : (sp_restart_take ? UNSET : sp_capture1);
    wb_multi         <= sp_multi & ~sp_pop;
    wb_depth         <= sp_depth;
    wb_restart_write <= sp_restart_write;
    wb_restart       <= sp_restart;
  end

  assign done_onehot   = wb_valid ? wb_onehot : '0;
  assign retire_onehot = (wb_valid & wb_retire) ? wb_onehot : '0;

  // Reports

  logic               rpt_valid_q;
  logic [THREADS-1:0] rpt_onehot;
  logic               rpt_taken;
  logic               rpt_load;
  logic               next_valid;
  logic [THREADS-1:0] next_onehot;
  logic [THREADS-1:0] next_above;
  logic [THREADS-1:0] next_pool;
  logic [THREADS-1:0] next_grant;
  logic [THREADS-1:0] next_grant_above;

  assign rpt_taken    = rpt_valid_q & rpt_ready;
  assign rpt_load     = next_valid & (~rpt_valid_q | rpt_ready);
  assign freed_onehot = rpt_taken ? rpt_onehot : '0;

  // The next report is picked a cycle ahead and held until it moves onto the offer,
  // so the report word is muxed by a register.
  assign next_pool = reporting & ~(rpt_valid_q ? rpt_onehot : '0) &
                     ~(next_valid ? next_onehot : '0);
  assign {next_grant_above, next_grant} = round_robin(next_pool, next_above);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid  <= 1'b0;
      next_onehot <= '0;
      next_above  <= '0;
    end else if (~next_valid | rpt_load) begin
      next_valid <= |next_pool;
      if (|next_pool) begin
        next_onehot <= next_grant;
        next_above  <= next_grant_above;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid_q <= 1'b0;
      rpt_onehot  <= '0;
    end else if (rpt_load) begin
      rpt_valid_q <= 1'b1;
      rpt_onehot  <= next_onehot;
    end else if (rpt_taken) begin
      rpt_valid_q <= 1'b0;
    end
  end

  // Report word of the next thread
  logic [7:0]  pick_job;
  logic [1:0]  pick_status;
  logic [13:0] pick_pattern;
  logic [9:0]  pick_restart;
  logic [9:0]  pick_end;
  logic [9:0]  pick_capture0;
  logic [9:0]  pick_capture1;
  logic [3:0]  pick_window;
  logic [8:0]  pick_start;
  logic        pick_matched;

  always_comb begin
    pick_job      = '0;
    pick_status   = '0;
    pick_pattern  = '0;
    pick_restart  = '0;
    pick_end      = '0;
    pick_capture0 = '0;
    pick_capture1 = '0;
    pick_window   = '0;
    for (int t = 0; t < THREADS; t++) begin
      pick_job      = pick_job | ({8{next_onehot[t]}} & ctx_job[t]);
      pick_status   = pick_status | ({2{next_onehot[t]}} & ctx_status[t]);
      pick_pattern  = pick_pattern | ({14{next_onehot[t]}} & ctx_pattern[t]);
      pick_restart  = pick_restart | ({10{next_onehot[t]}} & ctx_restart[t]);
      pick_end      = pick_end | ({10{next_onehot[t]}} & ctx_offset[t]);
      pick_capture0 = pick_capture0 | ({10{next_onehot[t]}} & ctx_capture0[t]);
      pick_capture1 = pick_capture1 | ({10{next_onehot[t]}} & ctx_capture1[t]);
      pick_window   = pick_window | ({4{next_onehot[t]}} & ctx_window[t]);
    end
  end

  assign pick_start   = 9'(pick_restart - 10'd1);
  assign pick_matched = pick_status == STATUS_MATCH;

  // The report word is clocked only when it is loaded.
  logic rpt_clk;

  rxe_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (rpt_load),
    .test_enable (scan_en),
    .gclk        (rpt_clk)
  );

  always_ff @(posedge rpt_clk) begin
    rpt_data[63:56] <= pick_job;
    rpt_data[55:54] <= pick_status;
    rpt_data[53:40] <= pick_matched ? pick_pattern : '0;
    rpt_data[39:31] <= pick_matched ? pick_start : '0;
    rpt_data[30:21] <= pick_matched ? pick_end : '0;
    rpt_data[20:11] <= pick_matched ? pick_capture0 : '0;
    rpt_data[10:1]  <= pick_matched ? pick_capture1 : '0;
    rpt_data[0]     <= 1'b0;
    rpt_window      <= pick_window;
  end

  assign rpt_valid = rpt_valid_q;
  assign ev_retire = rpt_taken;
  assign ev_match  = rpt_taken & (rpt_data[55:54] == STATUS_MATCH);

  // Unused descriptor and instruction bits
  logic unused_fields;
  assign unused_fields = ^{job_desc[55], job_desc[6:0], instruction[37:32]};

endmodule
