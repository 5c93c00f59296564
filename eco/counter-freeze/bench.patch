Counter freeze (release 2.2): the counter model takes the freeze bit at its edges; test counter_freeze
--- a/tb/rxe_bench.sv
+++ b/tb/rxe_bench.sv
@@ -200,6 +200,26 @@
     int          variant;
   } done_t;
 
+  // Pipe counters of the model: issued, started, retired, matched and popped, at offsets
+  // 0x00 to 0x10 of a pipe's counters
+  localparam int PIPE_COUNTS = 5;
+
+  typedef longint pipe_counts_t [PIPE_COUNTS];
+
+  // A reported job, kept until every edge at which its pipe events can be taken has passed
+  typedef struct {
+    int           pipe;
+    longint       accept_cycle;
+    longint       last_edge;
+    pipe_counts_t counts;
+  } finished_t;
+
+  // Rows, jobs and reports taken at W to W + 3 of a write to 0x000C
+  typedef int control_edges_t [3][4];
+
+  // A job's pipe events are all taken within a few edges of its report.
+  localparam int SETTLE_EDGES = 4;
+
   class rxe_scoreboard;
     rxe_model  model;
     row_item_t row_queue [$];
@@ -214,17 +234,30 @@
     int        next_tag;
     int        next_id;
 
-    // Counter expectations since the last clear or core reset
-    longint    issues [2];
-    longint    pops [2];
-    longint    started [2];
-    longint    retired [2];
-    longint    match_count [2];
+    // Counter expectations since the last clear or core reset. A pipe counter is known between
+    // two bounds, since a job that runs across an edge at which counting stops or starts counts
+    // only some of its events.
+    pipe_counts_t pipe_low [2];
+    pipe_counts_t pipe_high [2];
     longint    writes [2];
+    longint    rows_since_idle [2];
     longint    rows;
     longint    jobs;
     longint    reports;
 
+    // Counter control
+    bit             freeze;
+    int             control_count;
+    longint         control_edge;
+    logic [1:0]     control_data;
+    control_edges_t control_events;
+    longint         change_edges [$];
+    longint         freeze_edges [$];
+    bit             freeze_values [$];
+    int             rows_due;
+    int             jobs_due;
+    finished_t      finished [$];
+
     function new(rxe_model model);
       this.model = model;
       rows_pushed = 0;
@@ -233,16 +266,28 @@
       reports_taken = 0;
       next_tag = 0;
       next_id = 0;
+      freeze = 0;
+      control_count = 0;
+
+      // No write yet, so that W to W + 4 lie before the first edge
+      control_edge = -10;
+      control_data = 2'b00;
+      foreach (control_events[kind, offset]) begin
+        control_events[kind][offset] = 0;
+      end
+      rows_due = 0;
+      jobs_due = 0;
+      rows_since_idle[0] = 0;
+      rows_since_idle[1] = 0;
       clear_expectations();
     endfunction
 
     function void clear_expectations();
       for (int p = 0; p < 2; p++) begin
-        issues[p] = 0;
-        pops[p] = 0;
-        started[p] = 0;
-        retired[p] = 0;
-        match_count[p] = 0;
+        for (int k = 0; k < PIPE_COUNTS; k++) begin
+          pipe_low[p][k] = 0;
+          pipe_high[p][k] = 0;
+        end
         writes[p] = 0;
       end
       rows = 0;
@@ -250,6 +295,131 @@
       reports = 0;
     endfunction
 
+    // Counter control, as the interface specification gives it in "Counter control": an event
+    // taken at edge C counts when the freeze bit is 0 after C. A write taken at W sets the bit
+    // at W + 1, and its clear makes every counter 0 at W + 3.
+    function void take_control(longint taken, logic [1:0] data);
+      control_count++;
+      control_edge = taken;
+      control_data = data;
+      foreach (control_events[kind, offset]) begin
+        control_events[kind][offset] = 0;
+      end
+    endfunction
+
+    function bit freeze_at(longint edge_number);
+      bit value;
+      value = 0;
+      foreach (freeze_edges[i]) begin
+        if (freeze_edges[i] <= edge_number) begin
+          value = freeze_values[i];
+        end
+      end
+      return value;
+    endfunction
+
+    local function void tally(int kind, longint edge_number, int count);
+      if (edge_number >= control_edge && edge_number <= control_edge + 3) begin
+        control_events[kind][edge_number - control_edge] += count;
+      end
+    endfunction
+
+    // One rising edge of clk, before the transfers at it
+    function void take_edge(longint edge_number);
+      if (edge_number == control_edge + 1 && control_data[1] != freeze) begin
+        freeze = control_data[1];
+        change_edges.push_back(edge_number);
+        freeze_edges.push_back(edge_number);
+        freeze_values.push_back(freeze);
+      end
+      // A row accepted since the core was last idle may still be waiting for its write bubble.
+      if (edge_number == control_edge + 3 && control_data[0]) begin
+        clear_expectations();
+        writes = rows_since_idle;
+        change_edges.push_back(edge_number);
+      end
+
+      // Rows and jobs are taken at the edge after their transfer.
+      tally(0, edge_number, rows_due);
+      tally(1, edge_number, jobs_due);
+      if (!freeze) begin
+        rows += rows_due;
+        jobs += jobs_due;
+      end
+      rows_due = 0;
+      jobs_due = 0;
+
+      while (finished.size() > 0 && finished[0].last_edge <= edge_number) begin
+        settle(finished.pop_front());
+      end
+    endfunction
+
+    // A job's pipe events count whole when counting neither stopped nor started while it ran,
+    // and between none and all of them otherwise.
+    local function void settle(finished_t job);
+      bit steady;
+      steady = 1;
+      foreach (change_edges[i]) begin
+        if (change_edges[i] > job.accept_cycle && change_edges[i] <= job.last_edge) begin
+          steady = 0;
+        end
+      end
+      for (int k = 0; k < PIPE_COUNTS; k++) begin
+        if (!steady) begin
+          pipe_high[job.pipe][k] += job.counts[k];
+        end else if (!freeze_at(job.accept_cycle)) begin
+          pipe_low[job.pipe][k] += job.counts[k];
+          pipe_high[job.pipe][k] += job.counts[k];
+        end
+      end
+    endfunction
+
+    function bit settled();
+      return finished.size() == 0;
+    endfunction
+
+    function void mark_idle();
+      rows_since_idle[0] = 0;
+      rows_since_idle[1] = 0;
+    endfunction
+
+    // Upper bound of a pipe counter now: jobs still running or settling may add all of theirs.
+    function longint pipe_bound(int p, int k);
+      longint bound;
+      bound = pipe_high[p][k];
+      foreach (finished[i]) begin
+        if (finished[i].pipe == p) begin
+          bound += finished[i].counts[k];
+        end
+      end
+      foreach (pending[id]) begin
+        if (pending[id].pipe == p) begin
+          pipe_counts_t a;
+          pipe_counts_t b;
+          a = job_counts(pending[id].result_a);
+          b = job_counts(pending[id].result_b);
+          bound += (a[k] > b[k]) ? a[k] : b[k];
+        end
+      end
+      return bound;
+    endfunction
+
+    // Pipe counters read with the core idle and every job settled become the model's values.
+    function void take_pipe_counts(int p, pipe_counts_t values);
+      pipe_low[p] = values;
+      pipe_high[p] = values;
+    endfunction
+
+    local function pipe_counts_t job_counts(job_result_t result);
+      pipe_counts_t counts;
+      counts[0] = result.issues;
+      counts[1] = 1;
+      counts[2] = 1;
+      counts[3] = (result.report[55:54] == 2'd0) ? 1 : 0;
+      counts[4] = result.pops;
+      return counts;
+    endfunction
+
     // Queues of the bench
     function void push_row(int window, int row, logic [255:0] data);
       row_item_t item;
@@ -321,8 +491,9 @@
       end
       model.write_row(int'(window), int'(row), data);
       rows_accepted++;
-      rows++;
+      rows_due++;
       writes[window[4]]++;
+      rows_since_idle[window[4]]++;
     endfunction
 
     function void accept_job(logic [63:0] desc, job_item_t item, longint cycle);
@@ -348,14 +519,14 @@
       entry.accept_cycle = cycle;
       pending[id] = entry;
       jobs_accepted++;
-      jobs++;
-      started[entry.pipe]++;
+      jobs_due++;
     endfunction
 
     function void take_report(logic [63:0] word, longint cycle);
       pending_t entry;
       done_t record;
       job_result_t result;
+      finished_t job;
       int id;
       if ($isunknown(word)) begin
         rxe_log::fail($sformatf("report with unknown bits %h", word));
@@ -396,23 +567,36 @@
       record.restarts = result.restarts;
       done[entry.tag] = record;
       reports_taken++;
-      reports++;
-      retired[entry.pipe]++;
-      issues[entry.pipe] += result.issues;
-      pops[entry.pipe] += result.pops;
-      if (word[55:54] == 2'd0) begin
-        match_count[entry.pipe]++;
-      end
+
+      // A report is taken at the edge of its transfer.
+      tally(2, cycle, 1);
+      if (!freeze) begin
+        reports++;
+      end
+      job.pipe = entry.pipe;
+      job.accept_cycle = entry.accept_cycle;
+      job.last_edge = cycle + SETTLE_EDGES;
+      job.counts = job_counts(result);
+      finished.push_back(job);
     endfunction
 
-    // A core reset drops every job in the core, and the payload rows become unknown.
-    function void drop_core_state();
+    // A core reset drops every job in the core, the payload rows become unknown, and the
+    // counters and the freeze bit clear.
+    function void drop_core_state(longint edge_number);
       foreach (pending[id]) begin
         dropped[id] = 1;
       end
       pending.delete();
+      finished.delete();
       model.forget_payload();
       clear_expectations();
+      rows_due = 0;
+      jobs_due = 0;
+      mark_idle();
+      control_edge = -10;
+      freeze = 0;
+      freeze_edges.push_back(edge_number);
+      freeze_values.push_back(0);
     endfunction
   endclass
 
--- a/tb/rxe_tb.sv
+++ b/tb/rxe_tb.sv
@@ -200,6 +200,17 @@
   realtime core_rise_time;
   int      core_fall_edges;
 
+  // Writes to 0x000C as the pins show them
+  bit          control_req_seen;
+  bit          control_launch_next;
+  bit          control_launched;
+  realtime     control_launch_time;
+  int          control_clk_edges;
+  logic [31:0] control_wdata;
+  bit          control_ack_pending;
+  realtime     control_done_time;
+  int          control_ack_edges;
+
   // Monitor: a transfer happens at the rising edge, with the values from before it
   logic        mr_was_waiting;
   logic [63:0] mr_held_data;
@@ -210,6 +221,22 @@
     bit mr_taken;
     cycle++;
 
+    // Counter control: the edge W at which the core takes a write to 0x000C, and the model's
+    // view of this edge before its transfers
+    if (control_launched && $realtime > control_launch_time) begin
+      control_clk_edges++;
+      if (control_clk_edges == 3) begin
+        control_launched = 0;
+        sb.take_control(cycle, control_wdata[1:0]);
+      end
+    end
+    if (cycle == sb.control_edge + 4) begin
+      control_done_time = $realtime;
+      control_ack_edges = 0;
+      control_ack_pending = 1;
+    end
+    sb.take_edge(cycle);
+
     if (rst_n === 1'b0) begin
       core_low_edges++;
       core_high_edges = 0;
@@ -292,7 +319,7 @@
 
     // The logic behind the ports enters reset one edge after them, or with them in test mode.
     if ((test_mode === 1'b1) ? (rst_n === 1'b0 && core_low_edges == 1) : (core_fall_edges == 4)) begin
-      sb.drop_core_state();
+      sb.drop_core_state(cycle);
     end
   end
 
@@ -347,6 +374,41 @@
     end
   end
 
+  // Writes to 0x000C. With the port settled and the core running and past its hold, the port
+  // raises its request level at the reg_clk edge after the first one that sees reg_req high,
+  // and the core takes the write at the third clk edge after that one.
+  always @(posedge reg_clk) begin
+    if (control_launch_next) begin
+      control_launch_next = 0;
+      control_launch_time = $realtime;
+      control_clk_edges = 0;
+      control_launched = 1;
+    end
+    if (reg_req === 1'b1 && !control_req_seen && reg_write === 1'b1 &&
+        reg_addr[15:2] == 14'(A_CLEAR / 4) && reg_ack === 1'b0 && reg_rst_n === 1'b1 &&
+        reg_high_edges > 8 && rst_n === 1'b1 && core_high_edges > 40) begin
+      control_launch_next = 1;
+      control_wdata = reg_wdata;
+    end
+    control_req_seen = (reg_req === 1'b1);
+
+    // reg_ack rises at the third reg_clk edge after W + 4, so it reads 1 from the fourth. A
+    // register port reset abandons the access and its reg_ack.
+    if (reg_rst_n !== 1'b1) begin
+      control_ack_pending = 0;
+    end
+    if (control_ack_pending && $realtime > control_done_time) begin
+      control_ack_edges++;
+      if ((control_ack_edges <= 3) ? (reg_ack !== 1'b0) : (reg_ack !== 1'b1)) begin
+        fail($sformatf("counter control: reg_ack %b before reg_clk edge %0d after W + 4 of the write of %h to 0x000C, expected to rise at the third",
+                       reg_ack, control_ack_edges, control_wdata));
+        control_ack_pending = 0;
+      end else if (control_ack_edges == 4) begin
+        control_ack_pending = 0;
+      end
+    end
+  end
+
   // Stream drivers: offers change at the falling edge
   always @(negedge clk) begin
     // Rows
@@ -623,6 +685,7 @@
       end
     end
     wait_cycles(8);
+    sb.mark_idle();
   endtask
 
   function automatic void random_window(int window, string alphabet);
@@ -638,59 +701,89 @@
     wait_idle("fill windows");
   endtask
 
-  // Counters
-  task automatic check_counters(string what);
-    int          addresses [$];
-    longint      expected [$];
-    string       names [$];
-    logic [31:0] value;
-    for (int p = 0; p < 2; p++) begin
-      addresses.push_back(A_PIPE + 'h40 * p + 'h00);
-      expected.push_back(sb.issues[p]);
-      names.push_back($sformatf("pipe %0d instructions issued", p));
-      addresses.push_back(A_PIPE + 'h40 * p + 'h04);
-      expected.push_back(sb.started[p]);
-      names.push_back($sformatf("pipe %0d jobs started", p));
-      addresses.push_back(A_PIPE + 'h40 * p + 'h08);
-      expected.push_back(sb.retired[p]);
-      names.push_back($sformatf("pipe %0d jobs retired", p));
-      addresses.push_back(A_PIPE + 'h40 * p + 'h0C);
-      expected.push_back(sb.match_count[p]);
-      names.push_back($sformatf("pipe %0d matches", p));
-      addresses.push_back(A_PIPE + 'h40 * p + 'h10);
-      expected.push_back(sb.pops[p]);
-      names.push_back($sformatf("pipe %0d pops", p));
-      addresses.push_back(A_PIPE + 'h40 * p + 'h14);
-      expected.push_back(-1 - sb.writes[p]);
-      names.push_back($sformatf("pipe %0d write bubbles", p));
-    end
-    addresses.push_back(A_ROWS);
-    expected.push_back(sb.rows);
-    names.push_back("rows accepted");
-    addresses.push_back(A_JOBS);
-    expected.push_back(sb.jobs);
-    names.push_back("jobs accepted");
-    addresses.push_back(A_REPORTS);
-    expected.push_back(sb.reports);
-    names.push_back("reports sent");
-
-    // A negative expectation is an upper bound: bubbles never outnumber the writes.
-    foreach (addresses[i]) begin
-      reg_read32(addresses[i], value);
-      if (expected[i] < 0) begin
-        if ($isunknown(value) || longint'(value) > -1 - expected[i]) begin
-          fail($sformatf("%s: %s %0d, more than the %0d writes", what, names[i], value,
-                         -1 - expected[i]));
+  // Counters: the pipes' issued, started, retired, matched, popped and write bubbles, then rows,
+  // jobs and reports
+  localparam int COUNTERS = 15;
+
+  typedef logic [31:0] counter_values_t [COUNTERS];
+
+  function automatic int counter_address(int i);
+    return (i < 12) ? A_PIPE + 'h40 * (i / 6) + 4 * (i % 6) : A_ROWS + 4 * (i - 12);
+  endfunction
+
+  function automatic string counter_name(int i);
+    string names [6];
+    names = '{"instructions issued", "jobs started", "jobs retired", "matches", "pops",
+              "write bubbles"};
+    if (i < 12) begin
+      return $sformatf("pipe %0d %s", i / 6, names[i % 6]);
+    end
+    return (i == 12) ? "rows accepted" : (i == 13) ? "jobs accepted" : "reports sent";
+  endfunction
+
+  task automatic read_counters(output counter_values_t values);
+    foreach (values[i]) begin
+      reg_read32(counter_address(i), values[i]);
+    end
+  endtask
+
+  // Values against the model. Bubbles never outnumber the writes, and a pipe counter lies
+  // between the model's bounds, which are equal unless a job ran across a freeze or a clear.
+  task automatic judge_counters(string what, counter_values_t values);
+    longint low;
+    longint high;
+    foreach (values[i]) begin
+      if (i < 12 && i % 6 == 5) begin
+        high = sb.writes[i / 6];
+        if ($isunknown(values[i]) || longint'(values[i]) > high) begin
+          fail($sformatf("%s: %s %0d, more than the %0d writes", what, counter_name(i), values[i],
+                         high));
         end
-      end else if (value !== 32'(expected[i])) begin
-        fail($sformatf("%s: %s %0d, expected %0d", what, names[i], value, expected[i]));
+        continue;
+      end
+      if (i < 12) begin
+        low = sb.pipe_low[i / 6][i % 6];
+        high = sb.pipe_bound(i / 6, i % 6);
+      end else begin
+        low = (i == 12) ? sb.rows : (i == 13) ? sb.jobs : sb.reports;
+        high = low;
+      end
+      if (low == high && values[i] !== 32'(low)) begin
+        fail($sformatf("%s: %s %0d, expected %0d", what, counter_name(i), values[i], low));
+      end else if (low != high && ($isunknown(values[i]) || longint'(values[i]) < low ||
+                                   longint'(values[i]) > high)) begin
+        fail($sformatf("%s: %s %0d, expected %0d to %0d", what, counter_name(i), values[i], low,
+                       high));
       end
     end
   endtask
 
+  // A job counts only once its last edge has passed, so an idle core waits for that.
+  task automatic check_counters(string what);
+    counter_values_t values;
+    if (sb.pending.size() == 0) begin
+      while (!sb.settled()) @(negedge clk);
+    end
+    read_counters(values);
+    judge_counters(what, values);
+  endtask
+
+  function automatic logic [31:0] control_value();
+    return {30'd0, sb.freeze, 1'b0};
+  endfunction
+
+  // A write to 0x000C, which the model takes from the pins at its edge W
+  task automatic write_control(logic [31:0] data);
+    int seen;
+    seen = sb.control_count;
+    reg_write32(A_CLEAR, data);
+    if (sb.control_count != seen + 1) begin
+      fail($sformatf("counter control: the write of %h to 0x000C was not seen at the port", data));
+    end
+  endtask
+
   task automatic clear_counters();
-    reg_write32(A_CLEAR, 1);
-    sb.clear_expectations();
+    write_control(1);
   endtask
 
   // Reset at the start of a run
@@ -852,7 +945,7 @@
     reg_write32(A_REVISION, 0);
     reg_expect(A_REVISION, revision_value, "revision after a write of zeros");
     reg_expect(A_REVISION + 3, revision_value, "revision with address bits 1:0 set");
-    reg_expect(A_CLEAR, 0, "counter clear register");
+    reg_expect(A_CLEAR, control_value(), "counter control register");
     reg_expect(A_SCRATCH + 1, 32'hA5C3_0F96, "scratch with address bits 1:0 set");
 
     // Every opcode and flag
@@ -2610,6 +2703,272 @@
     end
   endtask
 
+  // Counter freeze: the run of test random, then the freeze bit under live traffic
+  localparam int FREEZE_SHORT = 200;
+  localparam int FREEZE_SCAN = 201;
+
+  bit control_traffic_on;
+  bit control_traffic_running;
+  int control_totals [3][4];
+  int control_traced;
+
+  task automatic test_counter_freeze();
+    test_random();
+    freeze_checks();
+  endtask
+
+  // Short jobs and scans on windows 0 to 7 and 16 to 23, whose rows stay, and rows for the
+  // other windows, so that some transfer or report falls at most edges
+  task automatic control_traffic();
+    control_traffic_running = 1;
+    while (control_traffic_on) begin
+      @(negedge clk);
+      if (sb.row_queue.size() < 4) begin
+        sb.push_row(8 + pick(8) + 16 * pick(2), pick(16), rng.row("abcd"));
+      end
+      while (sb.job_queue.size() < 4 && sb.pending.size() < 48) begin
+        // Scans bring pops, but hold threads, so they stay rare to keep a report at most edges.
+        if (chance(99)) begin
+          void'(sb.push_job(pick(8) + 16 * pick(2), FREEZE_SHORT, 0, 64, 10, 0));
+        end else begin
+          void'(sb.push_job(pick(8) + 16 * pick(2), FREEZE_SCAN, 0, 32 + pick(96), 2000, 0));
+        end
+      end
+    end
+    control_traffic_running = 0;
+  endtask
+
+  task automatic start_control_traffic();
+    control_traffic_on = 1;
+    fork
+      control_traffic();
+    join_none
+    wait (control_traffic_running);
+  endtask
+
+  task automatic stop_control_traffic();
+    control_traffic_on = 0;
+    wait (!control_traffic_running);
+  endtask
+
+  task automatic load_job_windows();
+    for (int w = 0; w < 8; w++) begin
+      sb.push_window_text(w, rng.workload_text(chance(50)));
+      sb.push_window_text(w + 16, rng.workload_text(chance(50)));
+    end
+    wait_idle("freeze windows");
+  endtask
+
+  // A write to 0x000C under traffic, with the rows, jobs and reports taken at W to W + 3
+  task automatic traced_control(logic [31:0] data);
+    string counts [3];
+    write_control(data);
+    foreach (counts[kind]) begin
+      counts[kind] = $sformatf("%0d %0d %0d %0d", sb.control_events[kind][0],
+                               sb.control_events[kind][1], sb.control_events[kind][2],
+                               sb.control_events[kind][3]);
+    end
+    $display("counter control %h at edge %0d, taken at W to W+3: rows %s, jobs %s, reports %s",
+             data[1:0], sb.control_edge, counts[0], counts[1], counts[2]);
+    foreach (control_totals[kind, offset]) begin
+      control_totals[kind][offset] += sb.control_events[kind][offset];
+    end
+    control_traced++;
+  endtask
+
+  // Every counter read twice while frozen: each pair equal, and the values those of the model
+  task automatic frozen_snapshot(string what, output counter_values_t values);
+    counter_values_t again;
+    read_counters(values);
+    read_counters(again);
+    foreach (values[i]) begin
+      if (again[i] !== values[i]) begin
+        fail($sformatf("%s: %s read %0d, then %0d while frozen", what, counter_name(i), values[i],
+                       again[i]));
+      end
+    end
+    judge_counters(what, values);
+  endtask
+
+  task automatic same_counters(string what, counter_values_t earlier, counter_values_t later);
+    foreach (earlier[i]) begin
+      if (later[i] !== earlier[i]) begin
+        fail($sformatf("%s: %s moved from %0d to %0d", what, counter_name(i), earlier[i],
+                       later[i]));
+      end
+    end
+  endtask
+
+  task automatic zero_counters(string what, counter_values_t values);
+    foreach (values[i]) begin
+      if (values[i] !== 0) begin
+        fail($sformatf("%s: %s %0d, expected 0", what, counter_name(i), values[i]));
+      end
+    end
+  endtask
+
+  // The pipe counters of an idle core, once judged, become the model's values, since how many
+  // events of a job count when it runs across a freeze is not seen at the pins.
+  task automatic adopt_pipe_counts(string what, counter_values_t values);
+    if (sb.pending.size() > 0 || !sb.settled()) begin
+      fail($sformatf("%s: pipe counters taken while jobs run", what));
+    end
+    for (int p = 0; p < 2; p++) begin
+      pipe_counts_t counts;
+      foreach (counts[k]) begin
+        counts[k] = values[6 * p + k];
+      end
+      sb.take_pipe_counts(p, counts);
+    end
+  endtask
+
+  task automatic freeze_checks();
+    counter_values_t first;
+    counter_values_t second;
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit completed;
+    int seen;
+    int reports_before;
+
+    load_program(FREEZE_SHORT, '{match("", 90)});
+    load_program(FREEZE_SCAN, '{ins(OP_CMP, "q"), ins(OP_STAR, "abcd", 0, F_C), match("z", 91)});
+    load_job_windows();
+    pl_gap_percent = 0;
+    jd_gap_percent = 0;
+    mr_stall_percent = 0;
+    start_control_traffic();
+    wait_cycles(600);
+
+    // Freeze under traffic, then the jobs run to completion while frozen
+    traced_control(2);
+    frozen_snapshot("frozen under traffic", first);
+    reg_expect(A_CLEAR, 32'h2, "counter control after a write of 0x2");
+    wait_cycles(1500);
+    stop_control_traffic();
+    wait_idle("jobs while frozen");
+    frozen_snapshot("frozen after the jobs", second);
+    same_counters("jobs while frozen", first, second);
+    reg_expect(A_CLEAR, 32'h2, "counter control while frozen");
+    adopt_pipe_counts("frozen after the jobs", second);
+    write_control(0);
+    reg_expect(A_CLEAR, 32'h0, "counter control after a write of 0x0");
+    check_counters("unfrozen");
+
+    // Freeze and unfreeze under traffic. Each frozen read holds exactly the rows, jobs and
+    // reports taken from W + 1 of the unfreeze to W of the freeze.
+    start_control_traffic();
+    for (int round = 0; round < 12; round++) begin
+      wait_cycles(100 + pick(400));
+      traced_control(2);
+      frozen_snapshot($sformatf("freeze round %0d", round), first);
+      traced_control(0);
+    end
+
+    // Clear while frozen, then clear and unfreeze
+    traced_control(2);
+    frozen_snapshot("frozen before the clear", first);
+    traced_control(3);
+    frozen_snapshot("cleared while frozen", first);
+    zero_counters("cleared while frozen", first);
+    reg_expect(A_CLEAR, 32'h2, "counter control after a write of 0x3");
+    wait_cycles(1500);
+    frozen_snapshot("cleared and frozen under traffic", second);
+    zero_counters("cleared and frozen under traffic", second);
+    traced_control(1);
+    reg_expect(A_CLEAR, 32'h0, "counter control after a write of 0x1");
+    wait_cycles(300 + pick(300));
+    traced_control(2);
+    frozen_snapshot("frozen after a clear and unfreeze", first);
+
+    // Clear while counting, and clear and freeze while counting
+    traced_control(0);
+    wait_cycles(300 + pick(300));
+    traced_control(1);
+    wait_cycles(300 + pick(300));
+    traced_control(2);
+    frozen_snapshot("frozen after a clear while counting", first);
+    traced_control(0);
+    wait_cycles(300 + pick(300));
+    traced_control(3);
+    frozen_snapshot("cleared and frozen while counting", first);
+    zero_counters("cleared and frozen while counting", first);
+
+    // Register port reset while frozen: the bit stays
+    traced_control(2);
+    frozen_snapshot("frozen before a register port reset", first);
+    reg_reset_pulse(6);
+    reg_expect(A_CLEAR, 32'h2, "counter control after a register port reset");
+    frozen_snapshot("frozen after a register port reset", second);
+    same_counters("register port reset while frozen", first, second);
+
+    // Register port reset during an unfreeze that the core has taken: the write completes.
+    seen = sb.control_count;
+    fork
+      reg_access(1, A_CLEAR, 0, unused, completed);
+    join_none
+    while (sb.control_count == seen) @(negedge clk);
+    @(negedge reg_clk);
+    reg_rst_n = 0;
+    reg_req = 0;
+    repeat (4) @(negedge reg_clk);
+    reg_rst_n = 1;
+    while (reg_busy) @(negedge reg_clk);
+    no_late_ack("unfreeze cut by a register port reset");
+    reg_expect(A_CLEAR, 32'h0, "counter control after an unfreeze cut by a register port reset");
+    wait_cycles(300 + pick(300));
+    traced_control(2);
+    frozen_snapshot("frozen after an unfreeze cut by a register port reset", first);
+
+    // Core reset while frozen: the bit and the counters clear, and counting resumes
+    stop_control_traffic();
+    core_reset_enter();
+    #200;
+    core_reset_leave();
+    wait_cycles(60);
+    reg_expect(A_CLEAR, 32'h0, "counter control after a core reset while frozen");
+    read_counters(first);
+    zero_counters("counters after a core reset while frozen", first);
+    judge_counters("counters after a core reset while frozen", first);
+    load_job_windows();
+    reports_before = sb.reports_taken;
+    start_control_traffic();
+    wait_cycles(1500);
+    stop_control_traffic();
+    wait_idle("counting after the core reset");
+    reg_read32(A_REPORTS, value);
+    if (value !== 32'(sb.reports_taken - reports_before)) begin
+      fail($sformatf("counting after a core reset: reports sent %0d, %0d taken since the reset",
+                     value, sb.reports_taken - reports_before));
+    end
+    check_counters("counting after a core reset");
+
+    // Last freeze under traffic, then exact counts once idle and unfrozen
+    start_control_traffic();
+    wait_cycles(300 + pick(300));
+    traced_control(2);
+    frozen_snapshot("last freeze", first);
+    stop_control_traffic();
+    wait_idle("jobs while frozen at the end");
+    frozen_snapshot("frozen at the end", second);
+    same_counters("jobs while frozen at the end", first, second);
+    adopt_pipe_counts("frozen at the end", second);
+    write_control(0);
+    check_counters("counter freeze");
+
+    $display("counter control: %0d writes under traffic, events taken at W, W+1, W+2, W+3: rows %0d %0d %0d %0d, jobs %0d %0d %0d %0d, reports %0d %0d %0d %0d",
+             control_traced, control_totals[0][0], control_totals[0][1], control_totals[0][2],
+             control_totals[0][3], control_totals[1][0], control_totals[1][1],
+             control_totals[1][2], control_totals[1][3], control_totals[2][0],
+             control_totals[2][1], control_totals[2][2], control_totals[2][3]);
+    foreach (control_totals[kind, offset]) begin
+      if (control_totals[kind][offset] == 0) begin
+        fail($sformatf("counter control: no %s taken at W+%0d of any write, so the edge rule went unchecked there",
+                       (kind == 0) ? "row" : (kind == 1) ? "job" : "report", offset));
+      end
+    end
+  endtask
+
   initial begin
     string revision_problem;
 
@@ -2659,6 +3018,15 @@
     core_fall_time = 0;
     core_rise_time = 0;
     core_fall_edges = 1000000;
+    control_req_seen = 0;
+    control_launch_next = 0;
+    control_launched = 0;
+    control_launch_time = 0;
+    control_clk_edges = 0;
+    control_wdata = '0;
+    control_ack_pending = 0;
+    control_done_time = 0;
+    control_ack_edges = 0;
     mr_was_waiting = 0;
     mr_held_data = '0;
     reset_acted = 0;
@@ -2688,6 +3056,12 @@
     length_round = 0;
     traffic_on = 0;
     traffic_running = 0;
+    control_traffic_on = 0;
+    control_traffic_running = 0;
+    control_traced = 0;
+    foreach (control_totals[kind, offset]) begin
+      control_totals[kind][offset] = 0;
+    end
     seed = 1;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "smoke";
@@ -2722,6 +3096,7 @@
         "core_reset":   test_core_reset();
         "reg_reset":    test_reg_reset();
         "reset_length": test_reset_length();
+        "counter_freeze": test_counter_freeze();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
     end
