Counter freeze (release 2.2): bit 1 of 0x000C freezes the event counters; revision 0x02
--- a/rtl/rxe.sv
+++ b/rtl/rxe.sv
@@ -249,6 +249,7 @@
   logic [2:0]  counter_index;
   logic [31:0] counter_data;
   logic        counter_clear;
+  logic        counter_freeze;
 
   rxe_reg_core u_reg_core (
     .clk           (clk),
@@ -263,6 +264,7 @@
     .counter_index (counter_index),
     .counter_data  (counter_data),
     .counter_clear (counter_clear),
+    .counter_freeze (counter_freeze),
     .bc_valid      (bc_valid),
     .bc_addr       (bc_addr),
     .bc_data       (bc_data),
@@ -275,6 +277,7 @@
     .rst           (rst_core),
     .scan_en       (scan_en),
     .clear         (counter_clear),
+    .freeze        (counter_freeze),
     .pipe_events   (pipe_events),
     .engine_events ({report_sent, job_accepted, row_accepted}),
     .read_bank     (counter_bank),
--- a/rtl/rxe_counters.sv
+++ b/rtl/rxe_counters.sv
@@ -1,12 +1,14 @@
 // Event counters. Events are registered, then counted in three banks of 32-bit
 // counters, one per pipe and one for the engine, each behind its own clock gate
-// that opens on an event of the bank, a clear or reset. A read selects one
-// counter by bank and index into a registered output.
+// that opens on an event of the bank while the counters are not frozen, a clear
+// or reset. A read selects one counter by bank and index into a registered
+// output.
 module rxe_counters (
   input  logic             clk,
   input  logic             rst,
   input  logic             scan_en,
   input  logic             clear,
+  input  logic             freeze,
 
   // issue, start, retire, match, pop and bubble from bit 0 up
   input  logic [1:0][5:0]  pipe_events,
@@ -44,21 +46,21 @@
 
   rxe_clock_gate u_gate_pipe0 (
     .clk         (clk),
-    .enable      (rst | clear_q | (|pipe_events_q[0])),
+    .enable      (rst | clear_q | (~freeze & (|pipe_events_q[0]))),
     .test_enable (scan_en),
     .gclk        (pipe0_clk)
   );
 
   rxe_clock_gate u_gate_pipe1 (
     .clk         (clk),
-    .enable      (rst | clear_q | (|pipe_events_q[1])),
+    .enable      (rst | clear_q | (~freeze & (|pipe_events_q[1]))),
     .test_enable (scan_en),
     .gclk        (pipe1_clk)
   );
 
   rxe_clock_gate u_gate_engine (
     .clk         (clk),
-    .enable      (rst | clear_q | (|engine_events_q)),
+    .enable      (rst | clear_q | (~freeze & (|engine_events_q))),
     .test_enable (scan_en),
     .gclk        (engine_clk)
   );
--- a/rtl/rxe_reg_core.sv
+++ b/rtl/rxe_reg_core.sv
@@ -16,11 +16,13 @@
   output logic              done_level,
   output logic [31:0]       read_data,
 
-  // counters
+  // counters; a write to 0x000C clears them with bit 0 and sets the freeze
+  // bit, which stops their counting, to bit 1
   output logic [1:0]        counter_bank,
   output logic [2:0]        counter_index,
   input  logic [31:0]       counter_data,
   output logic              counter_clear,
+  output logic              counter_freeze,
 
   // bytecode writes
   output logic [1:0]        bc_valid,
@@ -113,6 +115,8 @@
         read_value = scratch;
       end else if (is_counter) begin
         read_value = counter_data;
+      end else if (is_clear) begin
+        read_value = {30'd0, counter_freeze, 1'b0};
       end
     end
   end
@@ -133,6 +137,7 @@
       done_level <= 1'b0;
       bc_valid <= 2'b00;
       counter_clear <= 1'b0;
+      counter_freeze <= 1'b0;
       scratch <= '0;
     end else begin
       counter_clear <= 1'b0;
@@ -155,6 +160,7 @@
           end
           if (command_write && is_clear) begin
             counter_clear <= command_wdata[0];
+            counter_freeze <= command_wdata[1];
           end
           if (command_write && is_code && command_addr[2]) begin
             bc_valid <= command_addr[13:12];
--- a/rtl/rxe_reg_port.sv
+++ b/rtl/rxe_reg_port.sv
@@ -36,7 +36,7 @@
   // Revision number of the layout. Each bit comes from a wrapper of two tie cells,
   // so that a metal-only change can set it; every such change increments it.
   localparam int REVISION_BITS = 8;
-  localparam logic [REVISION_BITS-1:0] REVISION = 8'h01;
+  localparam logic [REVISION_BITS-1:0] REVISION = 8'h02;
 
   logic [REVISION_BITS-1:0] revision;
 
