Revision C: a CLEAR written in the cycle in which a clear ends is merged
with that clear, as one written in any earlier cycle of it is.

Revisions A and B give a write of CLEAR priority over the end of the clear
in the register unit. A CLEAR that the core performs in the cycle in which
the table reports the clear done therefore keeps the clear request high,
and the walker, which leaves its clear state only once the request is low,
waits there with CLEAR_BUSY set until a core reset. This patch gives the
end of the clear priority, so that the request falls in that cycle whatever
is written, and sets CONFIG bit 17, by which software tells revision C from
revisions A and B (specification, sections 6.4 and 6.5).

It applies on top of revision B's patch, to a copy of the frozen RTL. The
layout takes it by the ECO stage, on revision B's routed database, with
revision A's spare cells.

diff -ru a/rtl/tlr_regs.sv b/rtl/tlr_regs.sv
--- a/rtl/tlr_regs.sv
+++ b/rtl/tlr_regs.sv
@@ -6,6 +6,7 @@
 module tlr_regs #(
   parameter int LANES    = 4,
   parameter int CREDITS  = 128,
+  // CONFIG[16] is set from revision B on, and CONFIG[17] from revision C on
   parameter int REVISION = 0
 ) (
   input  logic        clk,
@@ -123,7 +124,7 @@
       ADDR_CONFIG: begin
         read_data[3:0]  = 4'(LANES);
         read_data[15:8] = 8'(CREDITS);
-        read_data[16]   = 1'(REVISION);
+        read_data[17:16] = 2'(REVISION);
         error           = req_write;
       end
       ADDR_TARGET: begin
@@ -199,14 +200,15 @@
   // Clear request
   //----------------------------------------------------------------------------
 
-  // A CLEAR written in the cycle that ends a clear requests another one
+  // A CLEAR written while a clear is requested or running, the cycle that
+  // ends it included, is merged with it
   always_ff @(posedge clk) begin
     if (rst) begin
       clear_req <= 1'b0;
-    end else if (write && req_addr == ADDR_COMMAND && req_wdata[0]) begin
-      clear_req <= 1'b1;
     end else if (clear_done) begin
       clear_req <= 1'b0;
+    end else if (write && req_addr == ADDR_COMMAND && req_wdata[0]) begin
+      clear_req <= 1'b1;
     end
   end
 
diff -ru a/rtl/wakatipu_tlr.sv b/rtl/wakatipu_tlr.sv
--- a/rtl/wakatipu_tlr.sv
+++ b/rtl/wakatipu_tlr.sv
@@ -305,7 +305,7 @@
   tlr_regs #(
     .LANES    (LANES),
     .CREDITS  (CREDITS),
-    .REVISION (1)
+    .REVISION (3)
   ) u_regs (
     .clk             (core_clk),
     .rst             (rst),
