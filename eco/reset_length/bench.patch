Reset-length ECO: bench and run list against release 1.1 (8021d3b), written by make eco-patch
diff --git a/design.json b/design.json
index c415cb7..565b2e2 100644
--- a/design.json
+++ b/design.json
@@ -49,7 +49,8 @@
       "+test=workload",
       "+test=latency",
       "+test=core_reset",
-      "+test=reg_reset"
+      "+test=reg_reset",
+      "+test=reset_length"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/rxe_tb.sv b/tb/rxe_tb.sv
index 0e56ff4..4558ec7 100644
--- a/tb/rxe_tb.sv
+++ b/tb/rxe_tb.sv
@@ -167,6 +167,7 @@ module rxe_tb;
   int      reports_in_reg_reset;
   realtime core_fall_time;
   realtime core_rise_time;
+  int      core_fall_edges;
 
   // Monitor: a transfer happens at the rising edge, with the values from before it
   logic        mr_was_waiting;
@@ -192,13 +193,22 @@ module rxe_tb;
       end
     end
 
+    // Edges since the pin last fell, however short the pulse
+    if (rst_n === 1'b0 && core_low_edges == 1) begin
+      core_fall_edges = 1;
+    end else if (core_fall_edges < 1000000) begin
+      core_fall_edges++;
+    end
+
     // R7, C2: port flops low from the third edge after the pin falls until the core has left
-    // reset. In test mode the reset follows the pin, so they are low from the first edge.
+    // reset. In test mode the reset follows the pin, so they are low from the first edge. A
+    // pulse shorter than four edges still brings them low by the third.
     if (test_mode === 1'b1) begin
       core_forbid = (rst_n === 1'b0 && core_low_edges >= 2);
     end else begin
       core_forbid = (rst_n === 1'b0 && core_low_edges >= 4) ||
-                    (rst_n === 1'b1 && core_high_edges <= 3 && core_low_at_rise >= 4);
+                    (rst_n === 1'b1 && core_high_edges <= 3 && core_low_at_rise >= 4) ||
+                    core_fall_edges == 4;
     end
     if (core_forbid && (pl_ready !== 1'b0 || jd_ready !== 1'b0 || mr_valid !== 1'b0)) begin
       fail($sformatf("R7/C2: port flop not low in a core reset: pl_ready %b jd_ready %b mr_valid %b at edge %0d",
@@ -250,7 +260,7 @@ module rxe_tb;
     end
 
     // The logic behind the ports enters reset one edge after them, or with them in test mode.
-    if (rst_n === 1'b0 && core_low_edges == ((test_mode === 1'b1) ? 1 : 4)) begin
+    if ((test_mode === 1'b1) ? (rst_n === 1'b0 && core_low_edges == 1) : (core_fall_edges == 4)) begin
       sb.drop_core_state();
     end
   end
@@ -262,6 +272,8 @@ module rxe_tb;
   logic   core_pin_seen;
   longint core_rise_reg_edge;
   bit     reg_req_at_core_rise;
+  bit     core_rise_pending;
+  longint core_high_edge;
 
   // R7, C2: reg_ack low through a register port reset
   always @(posedge reg_clk) begin
@@ -272,6 +284,10 @@ module rxe_tb;
       reg_req_at_core_rise = (reg_req === 1'b1);
     end
     core_pin_seen = rst_n;
+    if (core_rise_pending && rst_n === 1'b1) begin
+      core_rise_pending = 0;
+      core_high_edge = reg_edges;
+    end
     if (reg_rst_n === 1'b0) begin
       reg_low_edges++;
       reg_high_edges = 0;
@@ -1989,6 +2005,384 @@ module rxe_tb;
     cut_read_rounds(0, 5, 0.25, scratch, rows);
   endtask
 
+  // Reset pulses of one to four edges in mid-traffic, each cutting a scratch read or write at
+  // one edge of its handshake. The host is driven here directly, as in cut_read.
+  localparam int PROBE_WORD = 450;
+
+  bit          cut_pending;
+  bit          cut_closing;
+  bit          cut_early;
+  longint      cut_ack_edge;
+  logic [31:0] cut_answer;
+  longint      read_sample_edge;
+  int          length_round;
+  int          dropped_last [$];
+
+  // One falling edge of reg_clk in the cut access's handshake
+  task automatic cut_step();
+    if (cut_pending && reg_ack === 1'b1) begin
+      cut_pending = 0;
+      cut_closing = 1;
+      cut_ack_edge = reg_edges;
+      cut_answer = reg_rdata;
+      reg_req = 0;
+    end else if (cut_closing && reg_ack === 1'b0) begin
+      cut_closing = 0;
+    end
+  endtask
+
+  task automatic start_cut(bit write, logic [31:0] wdata);
+    while (reg_busy) @(negedge reg_clk);
+    reg_busy = 1;
+    @(negedge reg_clk);
+    reg_write = write;
+    reg_addr = 16'(A_SCRATCH);
+    reg_wdata = wdata;
+    reg_req = 1;
+    cut_pending = 1;
+    cut_closing = 0;
+    cut_ack_edge = 0;
+    cut_answer = '0;
+  endtask
+
+  task automatic present_read(int addr);
+    reg_write = 0;
+    reg_addr = 16'(addr);
+    reg_req = 1;
+    read_sample_edge = reg_edges + 1;
+  endtask
+
+  // The rest of a read raised by present_read. A reg_ack at the edge that takes the request
+  // can only be left over from an earlier access.
+  task automatic finish_read(string what, output logic [31:0] data, output longint ack_edge,
+                             output longint rows_low, output longint rows_high);
+    int waited;
+    @(negedge reg_clk);
+    rows_low = sb.rows;
+    if (reg_ack !== 1'b0) begin
+      fail($sformatf("%s: stale reg_ack %b at the edge that takes the read of %h", what, reg_ack,
+                     reg_addr));
+    end
+    waited = 0;
+    while (reg_ack !== 1'b1 && waited < 40) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    ack_edge = reg_edges;
+    rows_high = sb.rows;
+    data = reg_rdata;
+    if (reg_ack !== 1'b1) begin
+      fail($sformatf("%s: no reg_ack for the read of %h", what, reg_addr));
+    end
+    reg_req = 0;
+    waited = 0;
+    while (reg_ack !== 1'b0 && waited < 10) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    if (reg_ack !== 1'b0) begin
+      fail($sformatf("%s: reg_ack stays high after the read of %h", what, reg_addr));
+    end
+  endtask
+
+  // A read of the rows counter gives some value between its request and its reg_ack.
+  function automatic void check_rows_read(string what, logic [31:0] value, longint low,
+                                          longint high);
+    if ($isunknown(value) || longint'(value) < low || longint'(value) > high) begin
+      fail($sformatf("%s: rows accepted reads %h, expected %0d to %0d", what, value, low, high));
+    end
+  endfunction
+
+  task automatic no_late_ack(string what);
+    repeat (4) begin
+      @(negedge reg_clk);
+      if (reg_ack !== 1'b0) begin
+        fail($sformatf("%s: reg_ack %b without a request", what, reg_ack));
+      end
+    end
+    reg_busy = 0;
+  endtask
+
+  // Register port reset low across low_edges rising edges of reg_clk, k edges into the cut
+  // access. The host drops reg_req with the pin and reads at the first edge with the pin high.
+  task automatic reg_cut(int k, int low_edges, bit write, logic [31:0] old_value,
+                         logic [31:0] new_value, output longint edges);
+    string       what;
+    logic [31:0] first;
+    logic [31:0] second;
+    longint      ack_edge;
+    longint      low;
+    longint      high;
+    longint      unused;
+
+    what = $sformatf("%0d-edge reg_rst_n pulse, %s cut %0d edges in", low_edges,
+                     write ? string'("write") : string'("read"), k);
+    start_cut(write, new_value);
+    for (int e = 0; e < k; e++) begin
+      @(negedge reg_clk);
+      cut_step();
+    end
+    cut_early = !cut_pending;
+    if (!write && cut_early && cut_answer !== old_value) begin
+      fail($sformatf("%s: scratch reads %h before the reset, expected %h", what, cut_answer,
+                     old_value));
+    end
+
+    // Pulse. reg_ack may still show the cut access at the second edge and must be low from
+    // the third.
+    reg_rst_n = 0;
+    reg_req = 0;
+    cut_pending = 0;
+    cut_closing = 0;
+    for (int e = 1; e <= low_edges; e++) begin
+      @(negedge reg_clk);
+      if (e >= 2 && reg_ack !== 1'b0) begin
+        fail($sformatf("%s: stale reg_ack %b at edge %0d of the reset", what, reg_ack, e));
+      end
+    end
+    reg_rst_n = 1;
+
+    // First read and the next
+    present_read(write ? A_SCRATCH : A_ROWS);
+    finish_read(what, first, ack_edge, low, high);
+    edges = ack_edge - reg_rise_edge;
+    check_access_bound(what, edges, reg_req_at_rise, 0);
+    if (write) begin
+      if (first !== new_value && (cut_early || first !== old_value)) begin
+        fail($sformatf("%s: scratch reads %h after the reset, expected %h%s", what, first,
+                       new_value, cut_early ? string'("") : $sformatf(" or %h", old_value)));
+      end
+      present_read(A_ROWS);
+      finish_read(what, second, unused, low, high);
+      check_rows_read(what, second, low, high);
+    end else begin
+      check_rows_read(what, first, low, high);
+      present_read(A_SCRATCH);
+      finish_read(what, second, unused, low, high);
+      if (second !== old_value) begin
+        fail($sformatf("%s: scratch reads %h after the reset, expected %h", what, second,
+                       old_value));
+      end
+    end
+    no_late_ack(what);
+  endtask
+
+  // Probe work offered while the logic may still be in reset: a job with no bytes, and one
+  // whose match lies in a fresh row 0, so that a row lost in the reset shows in its report.
+  task automatic push_probes(int round, output int empty_tag, output int match_tag);
+    int window;
+    int place;
+    window = (round % 2) ? 24 : 8;
+    place = (7 * round) % 29;
+    empty_tag = sb.push_job(32 - window, PROBE_WORD, 0, 0, 100);
+    sb.push_row(window, 0, row_from_text({dots(place), "pq"}, 0));
+    sb.push_row(window, 1, row_from_text(dots(32), 0));
+    match_tag = sb.push_job(window, PROBE_WORD, 0, 64, 100);
+  endtask
+
+  task automatic wait_probes(int empty_tag, int match_tag, string what);
+    int waited;
+    waited = 0;
+    while (!(sb.done.exists(empty_tag) && sb.done.exists(match_tag))) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 8000) begin
+        fail($sformatf("%s: traffic did not resume, probe jobs unreported", what));
+        break;
+      end
+    end
+  endtask
+
+  // IDs dropped by a core reset stay barred for this reset and the next, then return to use.
+  task automatic age_dropped(bit earlier [int]);
+    int fresh [$];
+    bit keep [int];
+    int stale [$];
+    foreach (sb.dropped[id]) begin
+      if (!earlier.exists(id)) begin
+        fresh.push_back(id);
+      end
+    end
+    foreach (fresh[i]) keep[fresh[i]] = 1;
+    foreach (dropped_last[i]) keep[dropped_last[i]] = 1;
+    foreach (sb.dropped[id]) begin
+      if (!keep.exists(id)) begin
+        stale.push_back(id);
+      end
+    end
+    foreach (stale[i]) sb.dropped.delete(stale[i]);
+    dropped_last = fresh;
+  endtask
+
+  // Core reset low across low_edges rising edges of clk, starting just after the k-th falling
+  // edge of reg_clk in the cut access. The host keeps its request, as in any core reset, and
+  // starts the next access at the first edge with rst_n high once the cut one has finished.
+  task automatic core_cut(int round, int k, int low_edges, bit write, logic [31:0] old_value,
+                          logic [31:0] new_value, output longint edges, output int empty_tag,
+                          output int match_tag);
+    string       what;
+    bit          earlier [int];
+    bit          first_up;
+    logic [31:0] first;
+    logic [31:0] second;
+    longint      first_sample;
+    longint      ack_edge;
+    longint      low;
+    longint      high;
+    longint      unused;
+    int          waited;
+
+    what = $sformatf("%0d-edge rst_n pulse, %s cut %0d edges in", low_edges,
+                     write ? string'("write") : string'("read"), k);
+    start_cut(write, new_value);
+    for (int e = 0; e < k; e++) begin
+      @(negedge reg_clk);
+      cut_step();
+    end
+    cut_early = !cut_pending;
+
+    // Pulse. Offers already queued stay up for the first edges, whose transfers the reset drops,
+    // and new work is offered from the edge after the logic's reset.
+    stop_traffic();
+    foreach (sb.dropped[id]) earlier[id] = 1;
+    @(negedge clk);
+    rst_n = 0;
+    first_up = 0;
+    for (int e = 1; e <= 4; e++) begin
+      @(posedge clk);
+      if (e == 4) begin
+        #0.1;
+        age_dropped(earlier);
+        sb.clear_queues();
+        jd_item_loaded = 0;
+        push_probes(round, empty_tag, match_tag);
+        streams_hold = 0;
+        start_traffic(8, 24);
+      end
+      if (e == 2 || e == low_edges) begin
+        @(negedge clk);
+        if (e == 2) begin
+          streams_hold = 1;
+        end
+        if (e == low_edges) begin
+          rst_n = 1;
+          core_rise_pending = 1;
+          if (reg_clk === 1'b0 && !cut_pending && !cut_closing) begin
+            present_read(write ? A_SCRATCH : A_ROWS);
+            first_up = 1;
+          end
+        end
+      end
+    end
+
+    // The cut access completes, then the first read
+    waited = 0;
+    while (cut_pending || cut_closing) begin
+      @(negedge reg_clk);
+      cut_step();
+      waited++;
+      if (waited > 60) begin
+        fail($sformatf("%s: the cut access gets no reg_ack", what));
+        break;
+      end
+    end
+    if (!first_up) begin
+      if (reg_clk === 1'b1) @(negedge reg_clk);
+      present_read(write ? A_SCRATCH : A_ROWS);
+    end
+    first_sample = read_sample_edge;
+    finish_read(what, first, ack_edge, low, high);
+
+    // The bound is on the first reg_ack after the first edge with rst_n high, counted from
+    // that edge or from the read's own first edge if the cut access held it back.
+    if (!cut_early && cut_ack_edge >= core_high_edge) begin
+      edges = cut_ack_edge - core_high_edge;
+    end else begin
+      edges = ack_edge - ((first_sample > core_high_edge) ? first_sample : core_high_edge);
+    end
+    check_access_bound(what, edges, 1, 0);
+
+    // Outcomes: the cut access ran before the reset or after it
+    if (write) begin
+      if (first !== 0 && (cut_early || first !== new_value)) begin
+        fail($sformatf("%s: scratch reads %h after the reset, expected 0%s", what, first,
+                       cut_early ? string'("") : $sformatf(" or %h", new_value)));
+      end
+      present_read(A_ROWS);
+      finish_read(what, second, unused, low, high);
+      check_rows_read(what, second, low, high);
+    end else begin
+      if (cut_answer !== old_value && (cut_early || cut_answer !== 0)) begin
+        fail($sformatf("%s: the cut read of scratch gives %h, expected %h%s", what, cut_answer,
+                       old_value, cut_early ? string'("") : string'(" or 0")));
+      end
+      check_rows_read(what, first, low, high);
+      present_read(A_SCRATCH);
+      finish_read(what, second, unused, low, high);
+      if (second !== 0) begin
+        fail($sformatf("%s: scratch reads %h after the reset, expected 0", what, second));
+      end
+    end
+    no_late_ack(what);
+  endtask
+
+  task automatic reset_length_group(bit core, int low_edges);
+    string counts;
+    string pin;
+    string what;
+    int    empty_tag;
+    int    match_tag;
+    pin = core ? string'("rst_n") : string'("reg_rst_n");
+    what = $sformatf("%0d-edge %s pulses", low_edges, pin);
+    counts = "";
+    empty_tag = -1;
+    match_tag = -1;
+    start_traffic(8, 24);
+    wait_cycles(400);
+    for (int k = 0; k < 11; k++) begin
+      longint edges [2];
+      for (int write = 0; write < 2; write++) begin
+        logic [31:0] old_value;
+        logic [31:0] new_value;
+        length_round++;
+        old_value = 32'h5CA1_0000 + 32'(length_round);
+        new_value = 32'hA5E1_0000 + 32'(length_round);
+        if (empty_tag >= 0) begin
+          wait_probes(empty_tag, match_tag, what);
+        end
+        reg_write32(A_SCRATCH, old_value);
+        if (core) begin
+          core_cut(length_round, k, low_edges, write[0], old_value, new_value, edges[write],
+                   empty_tag, match_tag);
+        end else begin
+          reg_cut(k, low_edges, write[0], old_value, new_value, edges[write]);
+        end
+      end
+      counts = {counts, $sformatf(" %0d/%0d", edges[0], edges[1])};
+    end
+    if (empty_tag >= 0) begin
+      wait_probes(empty_tag, match_tag, what);
+    end
+    stop_traffic();
+    wait_idle(what);
+    check_counters(what);
+    $display("cut accesses, %s low across %0d %s edge%s: reg_ack after%s edges (read/write)",
+             pin, low_edges, core ? string'("clk") : string'("reg_clk"),
+             (low_edges == 1) ? string'("") : string'("s"), counts);
+  endtask
+
+  task automatic test_reset_length();
+    load_program(0, '{ins(OP_CMP, "q"), ins(OP_STAR, "abcd", 0, F_C), match("z", 42)});
+    load_word(3, PROBE_WORD, match("pq", 100));
+    mr_stall_percent = 30;
+    for (int low_edges = 1; low_edges <= 4; low_edges++) begin
+      reset_length_group(0, low_edges);
+    end
+    for (int low_edges = 1; low_edges <= 4; low_edges++) begin
+      reset_length_group(1, low_edges);
+    end
+  endtask
+
   initial begin
     // Every variable gets a value, since netlist runs start the bench's variables at random.
     rst_n = 0;
@@ -2035,6 +2429,7 @@ module rxe_tb;
     reports_in_reg_reset = 0;
     core_fall_time = 0;
     core_rise_time = 0;
+    core_fall_edges = 1000000;
     mr_was_waiting = 0;
     mr_held_data = '0;
     reset_acted = 0;
@@ -2049,6 +2444,15 @@ module rxe_tb;
     core_pin_seen = 1'bx;
     core_rise_reg_edge = 0;
     reg_req_at_core_rise = 0;
+    core_rise_pending = 0;
+    core_high_edge = 0;
+    cut_pending = 0;
+    cut_closing = 0;
+    cut_early = 0;
+    cut_ack_edge = 0;
+    cut_answer = '0;
+    read_sample_edge = 0;
+    length_round = 0;
     traffic_on = 0;
     traffic_running = 0;
     seed = 1;
@@ -2077,6 +2481,7 @@ module rxe_tb;
       "latency":      test_latency();
       "core_reset":   test_core_reset();
       "reg_reset":    test_reg_reset();
+      "reset_length": test_reset_length();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     conclude();
