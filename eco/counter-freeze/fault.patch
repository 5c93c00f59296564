deliberate test bug: the freeze bit takes bit 0 of the written word instead of bit 1

--- a/build/rxe-2.2/rtl/rxe_reg_core.sv
+++ b/build/rxe-2.2/rtl/rxe_reg_core.sv
@@ -160,7 +160,7 @@
           end
           if (command_write && is_clear) begin
             counter_clear <= command_wdata[0];
-            counter_freeze <= command_wdata[1];
+            counter_freeze <= command_wdata[0];
           end
           if (command_write && is_code && command_addr[2]) begin
             bc_valid <= command_addr[13:12];
