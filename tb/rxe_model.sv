// Reference model of rxe: bytecode and payload images and the job semantics
package rxe_model_pkg;
  import rxe_program_pkg::*;

  typedef struct {
    logic [63:0] report;
    int          issues;
    int          pops;
    int          restarts;
    bit          unknown_read;
  } job_result_t;

  class rxe_model;
    logic [63:0] bytecode [2][512];
    bit          code_known [2][512];
    logic [7:0]  payload [32][512];
    bit          byte_known [32][512];
    int          depth;

    // Thread state of the job being run
    local int pipe;
    local int window;
    local int length;
    local int first_pc;
    local int pc;
    local int offset;
    local int restart;
    local bit multi_lane;
    local int capture0;
    local int capture1;
    local int stack_pc [$];
    local int stack_offset [$];
    local int stack_capture0 [$];
    local int stack_capture1 [$];
    local bit unknown_read;

    // D: 256 / THREADS rounded down to a power of two
    static function int depth_for(int threads);
      int share;
      int result;
      share = 256 / threads;
      result = 1;
      while (result * 2 <= share) begin
        result = result * 2;
      end
      return result;
    endfunction

    function new(int threads);
      depth = depth_for(threads);
      for (int p = 0; p < 2; p++) begin
        for (int n = 0; n < 512; n++) begin
          bytecode[p][n] = '0;
          code_known[p][n] = 0;
        end
      end
      forget_payload();
    endfunction

    function void forget_payload();
      for (int w = 0; w < 32; w++) begin
        for (int i = 0; i < 512; i++) begin
          payload[w][i] = '0;
          byte_known[w][i] = 0;
        end
      end
    endfunction

    function void write_row(int win, int row, logic [255:0] data);
      for (int i = 0; i < 32; i++) begin
        payload[win][32*row + i] = data[8*i +: 8];
        byte_known[win][32*row + i] = 1;
      end
    endfunction

    // pipes: bit 0 pipe 0, bit 1 pipe 1
    function void write_word(int pipes, int n, logic [63:0] word);
      for (int p = 0; p < 2; p++) begin
        if (pipes[p]) begin
          bytecode[p][n] = word;
          code_known[p][n] = 1;
        end
      end
    endfunction

    local function logic [7:0] byte_at(int position);
      if (!byte_known[window][position]) begin
        unknown_read = 1;
      end
      return payload[window][position];
    endfunction

    // Compare forms
    local function void compare(logic [63:0] word, int at, output bit hit, output int consumed);
      int op;
      bit class_flag;
      bit negate;
      int count;
      bit is_range;
      bit in_set;
      logic [7:0] value;
      op = int'(word[63:60]);
      class_flag = word[59];
      negate = word[58];
      count = (word[57:55] > 3'd4) ? 4 : int'(word[57:55]);
      is_range = (op == OP_CMPR) || (op == OP_ORR);
      hit = 0;
      consumed = 0;
      if (op == OP_ORS) begin
        hit = 1;
        return;
      end
      if (op >= 14) begin
        return;
      end

      // String
      if (!class_flag && !negate && !is_range) begin
        consumed = count;
        if (count == 0) begin
          hit = 1;
        end else if (at + count <= length) begin
          hit = 1;
          for (int i = 0; i < count; i++) begin
            if (byte_at(at + i) != word[8*i +: 8]) begin
              hit = 0;
            end
          end
        end
        return;
      end

      // Class, range and look-ahead
      consumed = (!class_flag && negate) ? 0 : 1;
      if (at >= length) begin
        return;
      end
      value = byte_at(at);
      in_set = 0;
      if (is_range) begin
        in_set = (value >= word[7:0]) && (value <= word[15:8]);
        if (count >= 3 && value == word[23:16]) begin
          in_set = 1;
        end
      end else begin
        for (int i = 0; i < count; i++) begin
          if (value == word[8*i +: 8]) begin
            in_set = 1;
          end
        end
      end
      hit = negate ? !in_set : in_set;
    endfunction

    local function bit way_forward(int op);
      return op == OP_STAR || op == OP_OPT || op == OP_STARX || op == OP_OPTX ||
             op == OP_ORS || op == OP_OR || op == OP_ORR || op == OP_ORX;
    endfunction

    // Push a choice point with the captures that go with its offset; 0 when the stack is full
    local function bit push(int target_pc, int target_offset, int target_capture0,
                            int target_capture1);
      if (stack_pc.size() >= depth) begin
        return 0;
      end
      stack_pc.push_back(target_pc);
      stack_offset.push_back(target_offset);
      stack_capture0.push_back(target_capture0);
      stack_capture1.push_back(target_capture1);
      return 1;
    endfunction

    function job_result_t run(logic [63:0] desc);
      job_result_t result;
      int budget;
      int status;
      int stop;
      int pid;
      logic [63:0] word;
      int op;
      int target;
      bit hit;
      int consumed;
      int lane;
      int from_offset;
      int to_offset;
      bit fail;
      bit retire;
      bit pushed;
      int before_capture0;
      int before_capture1;

      window = desc_window(desc);
      pipe = window / 16;
      first_pc = int'(desc[50:42]);
      offset = int'(desc[41:33]);
      length = (desc[32:23] > 10'd512) ? 512 : int'(desc[32:23]);
      budget = int'(desc[22:7]);
      pc = first_pc;
      restart = 0;
      multi_lane = 1;
      capture0 = UNSET;
      capture1 = UNSET;
      stack_pc.delete();
      stack_offset.delete();
      stack_capture0.delete();
      stack_capture1.delete();
      unknown_read = 0;
      result.issues = 0;
      result.pops = 0;
      result.restarts = 0;
      status = ST_NO_MATCH;
      stop = 0;
      pid = 0;

      forever begin
        result.issues++;
        if (budget == 0) begin
          status = ST_ABORTED;
          break;
        end
        budget--;

        if (!code_known[pipe][pc]) begin
          unknown_read = 1;
        end
        word = bytecode[pipe][pc];
        op = int'(word[63:60]);
        target = (pc + int'($signed(word[51:42]))) & 511;
        fail = 0;
        retire = 0;
        hit = 0;
        consumed = 0;
        from_offset = offset;

        // Multi-lane start
        if (multi_lane) begin
          if (offset >= length) begin
            status = ST_NO_MATCH;
            break;
          end
          if (way_forward(op)) begin
            restart = offset + 1;
            multi_lane = 0;
            compare(word, offset, hit, consumed);
          end else begin
            lane = -1;
            for (int k = 0; k < 4; k++) begin
              bit lane_hit;
              int lane_consumed;
              compare(word, offset + k, lane_hit, lane_consumed);
              if (lane_hit && lane < 0) begin
                lane = k;
                consumed = lane_consumed;
              end
            end
            if (lane < 0) begin
              offset = offset + 4;
              continue;
            end
            from_offset = offset + lane;
            restart = from_offset + 1;
            multi_lane = 0;
            hit = 1;
          end
        end else begin
          compare(word, offset, hit, consumed);
        end
        to_offset = from_offset + consumed;

        // Captures
        before_capture0 = capture0;
        before_capture1 = capture1;
        if (hit) begin
          if (word[53]) begin
            capture0 = from_offset;
          end
          if (word[52]) begin
            capture1 = to_offset;
          end
        end

        // Next state
        pushed = 1;
        case (op)
          OP_CMP, OP_CMPR, OP_PLUSX: begin
            if (hit) begin
              pc = (pc + 1) & 511;
              offset = to_offset;
            end else begin
              fail = 1;
            end
          end
          OP_STAR: begin
            if (hit) begin
              pushed = push((pc + 1) & 511, from_offset, before_capture0, before_capture1);
              if (consumed == 0) begin
                pc = (pc + 1) & 511;
              end
              offset = to_offset;
            end else begin
              pc = (pc + 1) & 511;
              offset = from_offset;
            end
          end
          OP_OPT: begin
            if (hit) begin
              pushed = push((pc + 1) & 511, from_offset, before_capture0, before_capture1);
              offset = to_offset;
            end else begin
              offset = from_offset;
            end
            pc = (pc + 1) & 511;
          end
          OP_STARX, OP_OPTX, OP_ORX: begin
            if (hit) begin
              pushed = push(target, from_offset, before_capture0, before_capture1);
              pc = (pc + 1) & 511;
              offset = to_offset;
            end else begin
              pc = target;
              offset = from_offset;
            end
          end
          OP_ORS: begin
            pc = (pc + 1) & 511;
            offset = from_offset;
          end
          OP_OR, OP_ORR: begin
            if (hit) begin
              pushed = push((pc + 1) & 511, from_offset, before_capture0, before_capture1);
              pc = target;
              offset = to_offset;
            end else begin
              pc = (pc + 1) & 511;
              offset = from_offset;
            end
          end
          OP_E_REP: begin
            if (hit) begin
              if (word[54]) begin
                pushed = push((pc + 1) & 511, to_offset, capture0, capture1);
              end
              pc = target;
              offset = to_offset;
            end else begin
              fail = 1;
            end
          end
          OP_E_OR: begin
            if (hit) begin
              pc = target;
              offset = to_offset;
            end else begin
              fail = 1;
            end
          end
          OP_MATCH: begin
            if (hit) begin
              retire = 1;
              status = ST_MATCH;
              stop = to_offset;
              pid = int'(word[51:38]);
            end else begin
              fail = 1;
            end
          end
          default: begin
            fail = 1;
          end
        endcase

        if (!pushed) begin
          status = ST_OVERFLOW;
          break;
        end
        if (retire) begin
          break;
        end

        // Backtracking
        if (fail) begin
          if (stack_pc.size() > 0) begin
            pc = stack_pc.pop_back();
            offset = stack_offset.pop_back();
            capture0 = stack_capture0.pop_back();
            capture1 = stack_capture1.pop_back();
            result.pops++;
          end else if (!multi_lane) begin
            pc = first_pc;
            offset = restart;
            capture0 = UNSET;
            capture1 = UNSET;
            multi_lane = 1;
            result.restarts++;
          end else begin
            status = ST_NO_MATCH;
            break;
          end
        end
      end

      result.report = report(desc_id(desc), status, pid, restart - 1, stop, capture0, capture1);
      result.unknown_read = unknown_read;
      return result;
    endfunction

    // Run with one word of one pipe replaced, image unchanged afterwards
    function job_result_t run_with_word(logic [63:0] desc, int n, logic [63:0] word);
      job_result_t result;
      logic [63:0] kept;
      bit kept_known;
      int p;
      p = desc_window(desc) / 16;
      kept = bytecode[p][n];
      kept_known = code_known[p][n];
      bytecode[p][n] = word;
      code_known[p][n] = 1;
      result = run(desc);
      bytecode[p][n] = kept;
      code_known[p][n] = kept_known;
      return result;
    endfunction

  endclass

endpackage
