// Stimulus, stream bookkeeping and scoreboard of the rxe bench
package rxe_bench_pkg;
  import rxe_program_pkg::*;
  import rxe_model_pkg::*;

  typedef logic [63:0] code_t [$];

  class rxe_log;
    static int    errors = 0;
    static string first_error = "";

    static function void fail(string text);
      errors++;
      if (errors == 1) begin
        first_error = text;
      end
      if (errors <= 30) begin
        $display("[%0t] ERROR %s", $time, text);
      end
    endfunction
  endclass

  function automatic string dots(int count);
    string text;
    text = "";
    for (int i = 0; i < count; i++) begin
      text = {text, "."};
    end
    return text;
  endfunction

  // Random numbers of our own, so that every simulator draws the same sequence
  class rxe_random;
    longint unsigned state;

    function new(int seed);
      state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int pick(int count);
      if (count <= 1) begin
        return 0;
      end
      return int'(next() % count);
    endfunction

    function bit chance(int percent);
      return pick(100) < percent;
    endfunction

    function logic [255:0] row(string alphabet);
      logic [255:0] data;
      for (int i = 0; i < 32; i++) begin
        data[8*i +: 8] = alphabet[pick(alphabet.len())];
      end
      return data;
    endfunction

    // Bytes of the alphabet, a quarter of them with bit 7 set
    function logic [255:0] high_row(string alphabet);
      logic [255:0] data;
      data = row(alphabet);
      for (int i = 0; i < 32; i++) begin
        if (pick(4) == 0) begin
          data[8*i + 7] = 1'b1;
        end
      end
      return data;
    endfunction

    function logic [255:0] noise();
      logic [255:0] data;
      for (int i = 0; i < 8; i++) begin
        data[32*i +: 32] = next();
      end
      return data;
    endfunction

    function logic [31:0] chars(string alphabet);
      logic [31:0] value;
      for (int i = 0; i < 4; i++) begin
        value[8*i +: 8] = alphabet[pick(alphabet.len())];
      end
      return value;
    endfunction

    // Branch targets stay inside the program and the last word is a MATCH.
    function code_t random_code(int size);
      code_t words;
      int op;
      int flags;
      int len;
      logic [31:0] operand;
      logic [63:0] word;
      for (int i = 0; i < size - 1; i++) begin
        op = pick(16);
        if (op >= 14 && chance(70)) begin
          op = OP_CMP;
        end
        flags = 0;
        if (chance(25)) flags |= F_C;
        if (chance(20)) flags |= F_N;
        if (chance(50)) flags |= F_P;
        if (chance(20)) flags |= F_K0;
        if (chance(20)) flags |= F_K1;
        len = chance(10) ? 5 + pick(3) : pick(5);
        operand = chars("abcd");
        if (chance(15)) begin
          operand[8*pick(4) + 7] = 1'b1;
        end
        if (op == OP_CMPR || op == OP_ORR) begin
          operand[7:0] = 8'h61 + 8'(pick(3));
          operand[15:8] = operand[7:0] + 8'(pick(3));
          if (chance(20)) begin
            operand[15:8] = 8'hFF;
          end
        end
        words.push_back(instr(op, flags, len, pick(size) - i, operand));
      end
      word = match("", pick(16384), (chance(30) ? F_K0 : 0) | (chance(30) ? F_K1 : 0));
      word[57:55] = 3'(pick(3));
      word[31:0] = chars("abcd");
      words.push_back(word);
      return words;
    endfunction

    // Workload payload: q, a run of [a-d] and a terminator; a z terminator makes a match.
    // Runs stay at six bytes or fewer, so that q[a-d]*z holds at most six choice points,
    // within the smallest stack depth of 8.
    function string workload_text(bit matching);
      string filler;
      string runner;
      string text;
      int ends [$];
      int run;
      filler = "efghijklmnoprstuvwxy";
      runner = "abcd";
      text = dots(512);
      for (int i = 0; i < 512; i++) begin
        text[i] = filler[pick(filler.len())];
      end
      for (int position = pick(48); position < 496; position += 24 + pick(72)) begin
        run = pick(7);
        text[position] = "q";
        for (int i = 1; i <= run; i++) begin
          text[position + i] = runner[pick(4)];
        end
        ends.push_back(position + run + 1);
      end
      if (matching && ends.size() > 0) begin
        text[ends[pick(ends.size())]] = "z";
      end
      return text;
    endfunction
  endclass

  // Stream items and job records
  typedef struct {
    logic [4:0]   window;
    logic [3:0]   row;
    logic [255:0] data;
  } row_item_t;

  typedef struct {
    logic [63:0] desc;
    int          rows_before;
    int          tag;
    bit          has_variant;
    int          variant_word;
    logic [63:0] variant_data;
  } job_item_t;

  typedef struct {
    logic [63:0] expect_a;
    logic [63:0] expect_b;
    job_result_t result_a;
    job_result_t result_b;
    int          tag;
    int          pipe;
    bit          has_variant;
    longint      accept_cycle;
  } pending_t;

  typedef struct {
    logic [63:0] report;
    logic [63:0] expected;
    longint      accept_cycle;
    longint      done_cycle;
    int          issues;
    int          pops;
    int          restarts;
    int          variant;
  } done_t;

  class rxe_scoreboard;
    rxe_model  model;
    row_item_t row_queue [$];
    job_item_t job_queue [$];
    pending_t  pending [int];
    done_t     done [int];
    bit        dropped [int];
    int        rows_pushed;
    int        rows_accepted;
    int        jobs_accepted;
    int        reports_taken;
    int        next_tag;
    int        next_id;

    // Counter expectations since the last clear or core reset
    longint    issues [2];
    longint    pops [2];
    longint    started [2];
    longint    retired [2];
    longint    match_count [2];
    longint    writes [2];
    longint    rows;
    longint    jobs;
    longint    reports;

    function new(rxe_model model);
      this.model = model;
      rows_pushed = 0;
      rows_accepted = 0;
      jobs_accepted = 0;
      reports_taken = 0;
      next_tag = 0;
      next_id = 0;
      clear_expectations();
    endfunction

    function void clear_expectations();
      for (int p = 0; p < 2; p++) begin
        issues[p] = 0;
        pops[p] = 0;
        started[p] = 0;
        retired[p] = 0;
        match_count[p] = 0;
        writes[p] = 0;
      end
      rows = 0;
      jobs = 0;
      reports = 0;
    endfunction

    // Queues of the bench
    function void push_row(int window, int row, logic [255:0] data);
      row_item_t item;
      item.window = 5'(window);
      item.row = 4'(row);
      item.data = data;
      row_queue.push_back(item);
      rows_pushed++;
    endfunction

    function void push_window_text(int window, string text);
      string padded;
      padded = {text, dots(512 - text.len())};
      for (int r = 0; r < 16; r++) begin
        push_row(window, r, row_from_text(padded, 32 * r));
      end
    endfunction

    function int push_job(int window, int pc, int start, int length, int budget,
                          int rows_before = -1);
      job_item_t item;
      item.desc = descriptor(0, window, pc, start, length, budget);
      item.rows_before = (rows_before < 0) ? rows_pushed : rows_before;
      item.tag = next_tag++;
      item.has_variant = 0;
      item.variant_word = 0;
      item.variant_data = '0;
      job_queue.push_back(item);
      return item.tag;
    endfunction

    // A job whose report may follow either the current word or other_word
    function int push_variant_job(int window, int pc, int start, int length, int word_number,
                                  logic [63:0] other_word);
      int tag;
      tag = push_job(window, pc, start, length, 100);
      job_queue[job_queue.size() - 1].has_variant = 1;
      job_queue[job_queue.size() - 1].variant_word = word_number;
      job_queue[job_queue.size() - 1].variant_data = other_word;
      return tag;
    endfunction

    function void clear_queues();
      row_queue.delete();
      job_queue.delete();
      rows_pushed = rows_accepted;
    endfunction

    function int free_id();
      int id;
      for (int tries = 0; tries < 256; tries++) begin
        id = next_id;
        next_id = (next_id + 1) % 256;
        if (!pending.exists(id) && !dropped.exists(id)) begin
          return id;
        end
      end
      return -1;
    endfunction

    function bit idle();
      return row_queue.size() == 0 && job_queue.size() == 0 && pending.size() == 0;
    endfunction

    // Transfers seen at the ports
    function void accept_row(logic [4:0] window, logic [3:0] row, logic [255:0] data);
      if ($isunknown({window, row, data})) begin
        rxe_log::fail("payload row accepted with unknown bits");
      end
      model.write_row(int'(window), int'(row), data);
      rows_accepted++;
      rows++;
      writes[window[4]]++;
    endfunction

    function void accept_job(logic [63:0] desc, job_item_t item, longint cycle);
      pending_t entry;
      int id;
      id = desc_id(desc);
      if (pending.exists(id)) begin
        rxe_log::fail($sformatf("bench reused job ID %0d", id));
      end
      entry.result_a = model.run(desc);
      entry.result_b = entry.result_a;
      entry.has_variant = item.has_variant;
      if (item.has_variant) begin
        entry.result_b = model.run_with_word(desc, item.variant_word, item.variant_data);
      end
      if (entry.result_a.unknown_read || entry.result_b.unknown_read) begin
        rxe_log::fail($sformatf("bench reads payload or bytecode never loaded: job %h", desc));
      end
      entry.expect_a = entry.result_a.report;
      entry.expect_b = entry.result_b.report;
      entry.tag = item.tag;
      entry.pipe = desc_window(desc) / 16;
      entry.accept_cycle = cycle;
      pending[id] = entry;
      jobs_accepted++;
      jobs++;
      started[entry.pipe]++;
    endfunction

    function void take_report(logic [63:0] word, longint cycle);
      pending_t entry;
      done_t record;
      job_result_t result;
      int id;
      if ($isunknown(word)) begin
        rxe_log::fail($sformatf("report with unknown bits %h", word));
        return;
      end
      id = int'(word[63:56]);
      if (!pending.exists(id)) begin
        if (dropped.exists(id)) begin
          rxe_log::fail($sformatf("R8: report for job %0d, dropped by the core reset: %s", id,
                                  report_text(word)));
        end else begin
          rxe_log::fail($sformatf("report for a job never accepted: %s", report_text(word)));
        end
        return;
      end
      entry = pending[id];
      pending.delete(id);
      record.variant = -1;
      result = entry.result_a;
      if (word === entry.expect_a) begin
        record.variant = 0;
      end else if (entry.has_variant && word === entry.expect_b) begin
        record.variant = 1;
        result = entry.result_b;
      end else begin
        rxe_log::fail($sformatf("MISMATCH job %0d (tag %0d): expected %s, got %s", id, entry.tag,
                                report_text(entry.expect_a), report_text(word)));
        if (entry.has_variant) begin
          $display("         or expected %s", report_text(entry.expect_b));
        end
      end
      record.report = word;
      record.expected = (record.variant == 1) ? entry.expect_b : entry.expect_a;
      record.accept_cycle = entry.accept_cycle;
      record.done_cycle = cycle;
      record.issues = result.issues;
      record.pops = result.pops;
      record.restarts = result.restarts;
      done[entry.tag] = record;
      reports_taken++;
      reports++;
      retired[entry.pipe]++;
      issues[entry.pipe] += result.issues;
      pops[entry.pipe] += result.pops;
      if (word[55:54] == 2'd0) begin
        match_count[entry.pipe]++;
      end
    endfunction

    // A core reset drops every job in the core, and the payload rows become unknown.
    function void drop_core_state();
      foreach (pending[id]) begin
        dropped[id] = 1;
      end
      pending.delete();
      model.forget_payload();
      clear_expectations();
    endfunction
  endclass

endpackage
