diff -ru a/rtl/qm_pkg.sv b/rtl/qm_pkg.sv
--- a/rtl/qm_pkg.sv
+++ b/rtl/qm_pkg.sv
@@ -38,6 +38,7 @@
   localparam logic [2:0] EVT_FREE_SHARED = 3'd3;
   localparam logic [2:0] EVT_COPY_UPDATE = 3'd4;
   localparam logic [2:0] EVT_FREE_CLAIMED = 3'd5;
+  localparam logic [2:0] EVT_FREE_STALE = 3'd6;
 
   // update op: 0 frees one copy, 1 to 14 add copies
   localparam logic [3:0] OP_FREE = 4'd0;
diff -ru a/rtl/qm_state.sv b/rtl/qm_state.sv
--- a/rtl/qm_state.sv
+++ b/rtl/qm_state.sv
@@ -232,7 +232,7 @@
     end else if (claimed) begin
       event_code = EVT_FREE_CLAIMED;
     end else if (state_zero) begin
-      event_code = EVT_IDLE;
+      event_code = EVT_FREE_STALE;
     end else if (state_one) begin
       event_code = recycle ? EVT_FREE_RECYCLE : EVT_FREE_RELEASE;
     end else begin
