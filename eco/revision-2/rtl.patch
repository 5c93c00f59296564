Revision 2 of release 2.1: the revision register reads 0x02
--- a/rtl/rxe_reg_port.sv
+++ b/rtl/rxe_reg_port.sv
@@ -36,7 +36,7 @@
   // Revision number of the layout. Each bit comes from a wrapper of two tie cells,
   // so that a metal-only change can set it; every such change increments it.
   localparam int REVISION_BITS = 8;
-  localparam logic [REVISION_BITS-1:0] REVISION = 8'h01;
+  localparam logic [REVISION_BITS-1:0] REVISION = 8'h02;
 
   logic [REVISION_BITS-1:0] revision;
 
