Reset-length ECO: rtl/ against release 1.1 (8021d3b), written by make eco-patch
diff --git a/rtl/rxe_reg_port.sv b/rtl/rxe_reg_port.sv
index c5a568b..c46f98d 100644
--- a/rtl/rxe_reg_port.sv
+++ b/rtl/rxe_reg_port.sv
@@ -126,10 +126,12 @@ module rxe_reg_port #(
   end
 
   // acknowledge
+  // A core-side access that the host abandoned at a reset still finishes, but without an
+  // acknowledge, so that it cannot answer the next request.
   always_ff @(posedge clk) begin
     if (rst_port) begin
       reg_ack <= 1'b0;
-    end else if (answer_local || finish) begin
+    end else if (answer_local || (finish && request)) begin
       reg_ack <= 1'b1;
     end else if (!request) begin
       reg_ack <= 1'b0;
