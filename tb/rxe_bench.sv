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

  // Pipe counters of the model: issued, started, retired, matched and popped, at offsets
  // 0x00 to 0x10 of a pipe's counters
  localparam int PIPE_COUNTS = 5;

  typedef longint pipe_counts_t [PIPE_COUNTS];

  // A reported job, kept until every edge at which its pipe events can be taken has passed
  typedef struct {
    int           pipe;
    longint       accept_cycle;
    longint       last_edge;
    pipe_counts_t counts;
  } finished_t;

  // Rows, jobs and reports taken at W to W + 3 of a write to 0x000C
  typedef int control_edges_t [3][4];

  // A job's pipe events are all taken within a few edges of its report.
  localparam int SETTLE_EDGES = 4;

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

    // Counter expectations since the last clear or core reset. A pipe counter is known between
    // two bounds, since a job that runs across an edge at which counting stops or starts counts
    // only some of its events.
    pipe_counts_t pipe_low [2];
    pipe_counts_t pipe_high [2];
    longint    writes [2];
    longint    rows_since_idle [2];
    longint    rows;
    longint    jobs;
    longint    reports;

    // Counter control
    bit             freeze;
    int             control_count;
    longint         control_edge;
    logic [1:0]     control_data;
    control_edges_t control_events;
    longint         change_edges [$];
    longint         freeze_edges [$];
    bit             freeze_values [$];
    int             rows_due;
    int             jobs_due;
    finished_t      finished [$];

    function new(rxe_model model);
      this.model = model;
      rows_pushed = 0;
      rows_accepted = 0;
      jobs_accepted = 0;
      reports_taken = 0;
      next_tag = 0;
      next_id = 0;
      freeze = 0;
      control_count = 0;

      // No write yet, so that W to W + 4 lie before the first edge
      control_edge = -10;
      control_data = 2'b00;
      foreach (control_events[kind, offset]) begin
        control_events[kind][offset] = 0;
      end
      rows_due = 0;
      jobs_due = 0;
      rows_since_idle[0] = 0;
      rows_since_idle[1] = 0;
      clear_expectations();
    endfunction

    function void clear_expectations();
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < PIPE_COUNTS; k++) begin
          pipe_low[p][k] = 0;
          pipe_high[p][k] = 0;
        end
        writes[p] = 0;
      end
      rows = 0;
      jobs = 0;
      reports = 0;
    endfunction

    // Counter control, as the interface specification gives it in "Counter control": an event
    // taken at edge C counts when the freeze bit is 0 after C. A write taken at W sets the bit
    // at W + 1, and its clear makes every counter 0 at W + 3.
    function void take_control(longint taken, logic [1:0] data);
      control_count++;
      control_edge = taken;
      control_data = data;
      foreach (control_events[kind, offset]) begin
        control_events[kind][offset] = 0;
      end
    endfunction

    function bit freeze_at(longint edge_number);
      bit value;
      value = 0;
      foreach (freeze_edges[i]) begin
        if (freeze_edges[i] <= edge_number) begin
          value = freeze_values[i];
        end
      end
      return value;
    endfunction

    local function void tally(int kind, longint edge_number, int count);
      if (edge_number >= control_edge && edge_number <= control_edge + 3) begin
        control_events[kind][edge_number - control_edge] += count;
      end
    endfunction

    // One rising edge of clk, before the transfers at it
    function void take_edge(longint edge_number);
      if (edge_number == control_edge + 1 && control_data[1] != freeze) begin
        freeze = control_data[1];
        change_edges.push_back(edge_number);
        freeze_edges.push_back(edge_number);
        freeze_values.push_back(freeze);
      end
      // A row accepted since the core was last idle may still be waiting for its write bubble.
      if (edge_number == control_edge + 3 && control_data[0]) begin
        clear_expectations();
        writes = rows_since_idle;
        change_edges.push_back(edge_number);
      end

      // Rows and jobs are taken at the edge after their transfer.
      tally(0, edge_number, rows_due);
      tally(1, edge_number, jobs_due);
      if (!freeze) begin
        rows += rows_due;
        jobs += jobs_due;
      end
      rows_due = 0;
      jobs_due = 0;

      while (finished.size() > 0 && finished[0].last_edge <= edge_number) begin
        settle(finished.pop_front());
      end
    endfunction

    // A job's pipe events count whole when counting neither stopped nor started while it ran,
    // and between none and all of them otherwise.
    local function void settle(finished_t job);
      bit steady;
      steady = 1;
      foreach (change_edges[i]) begin
        if (change_edges[i] > job.accept_cycle && change_edges[i] <= job.last_edge) begin
          steady = 0;
        end
      end
      for (int k = 0; k < PIPE_COUNTS; k++) begin
        if (!steady) begin
          pipe_high[job.pipe][k] += job.counts[k];
        end else if (!freeze_at(job.accept_cycle)) begin
          pipe_low[job.pipe][k] += job.counts[k];
          pipe_high[job.pipe][k] += job.counts[k];
        end
      end
    endfunction

    function bit settled();
      return finished.size() == 0;
    endfunction

    function void mark_idle();
      rows_since_idle[0] = 0;
      rows_since_idle[1] = 0;
    endfunction

    // Upper bound of a pipe counter now: jobs still running or settling may add all of theirs.
    function longint pipe_bound(int p, int k);
      longint bound;
      bound = pipe_high[p][k];
      foreach (finished[i]) begin
        if (finished[i].pipe == p) begin
          bound += finished[i].counts[k];
        end
      end
      foreach (pending[id]) begin
        if (pending[id].pipe == p) begin
          pipe_counts_t a;
          pipe_counts_t b;
          a = job_counts(pending[id].result_a);
          b = job_counts(pending[id].result_b);
          bound += (a[k] > b[k]) ? a[k] : b[k];
        end
      end
      return bound;
    endfunction

    // Pipe counters read with the core idle and every job settled become the model's values.
    function void take_pipe_counts(int p, pipe_counts_t values);
      pipe_low[p] = values;
      pipe_high[p] = values;
    endfunction

    local function pipe_counts_t job_counts(job_result_t result);
      pipe_counts_t counts;
      counts[0] = result.issues;
      counts[1] = 1;
      counts[2] = 1;
      counts[3] = (result.report[55:54] == 2'd0) ? 1 : 0;
      counts[4] = result.pops;
      return counts;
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
      rows_due++;
      writes[window[4]]++;
      rows_since_idle[window[4]]++;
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
      jobs_due++;
    endfunction

    function void take_report(logic [63:0] word, longint cycle);
      pending_t entry;
      done_t record;
      job_result_t result;
      finished_t job;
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

      // A report is taken at the edge of its transfer.
      tally(2, cycle, 1);
      if (!freeze) begin
        reports++;
      end
      job.pipe = entry.pipe;
      job.accept_cycle = entry.accept_cycle;
      job.last_edge = cycle + SETTLE_EDGES;
      job.counts = job_counts(result);
      finished.push_back(job);
    endfunction

    // A core reset drops every job in the core, the payload rows become unknown, and the
    // counters and the freeze bit clear.
    function void drop_core_state(longint edge_number);
      foreach (pending[id]) begin
        dropped[id] = 1;
      end
      pending.delete();
      finished.delete();
      model.forget_payload();
      clear_expectations();
      rows_due = 0;
      jobs_due = 0;
      mark_idle();
      control_edge = -10;
      freeze = 0;
      freeze_edges.push_back(edge_number);
      freeze_values.push_back(0);
    endfunction
  endclass

endpackage
