diff --git a/rtl/cqp_fail_arbiter.sv b/rtl/cqp_fail_arbiter.sv
index fc4914f..ed1a81f 100644
--- a/rtl/cqp_fail_arbiter.sv
+++ b/rtl/cqp_fail_arbiter.sv
@@ -77,11 +77,16 @@ module cqp_fail_arbiter
   logic gen_match;
   logic live;
   logic write_error;
+  logic error_report;
 
   assign gen_match = slot_gen[fail.id.slot] == fail.id.gen;
   assign live = slot_open[fail.id.slot] && gen_match;
   assign write_error = fail.attempt == 2'd2;
 
+  // A third failure of a closed slot or an old generation is dropped like any other of its
+  // fails. Reporting it would make the buffer manager close the slot again while its open waits.
+  assign error_report = taken && write_error && live;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enqueue_valid <= 1'b0;
@@ -92,7 +97,7 @@ module cqp_fail_arbiter
       enqueue_valid <= taken && !write_error && live;
       resolve_valid <= taken && (write_error || !live) && gen_match;
       unit_free <= taken && (write_error || !live);
-      st_err_valid <= taken && write_error;
+      st_err_valid <= error_report;
     end
   end
 
@@ -108,7 +113,7 @@ module cqp_fail_arbiter
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       st_err_id <= '0;
-    end else if (taken && write_error) begin
+    end else if (error_report) begin
       st_err_id <= fail.id;
     end
   end
