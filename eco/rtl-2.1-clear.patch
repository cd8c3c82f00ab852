--- a/rtl/cqp_config.sv
+++ b/rtl/cqp_config.sv
@@ -1,4 +1,4 @@
-// Configuration registers written by type-2 packets
+// Configuration registers written by type-2 packets, and the write-only clear register
 module cqp_config
   import cqp_pkg::*;
 (
@@ -9,6 +9,7 @@
   input  logic [7:0]              write_address,
   input  logic [7:0]              write_value,
   output logic                    write_error,
+  output logic                    clear_error,
 
   output logic [3:0]              offset,
   output logic [5:0]              distance,
@@ -16,8 +17,13 @@
   output logic [SESSION_BITS-1:0] session
 );
 
+  // Write-only: a write with bit 0 set clears st_proto_err, and bits 7 to 1 are reserved
+  localparam logic [7:0] REG_CLEAR = 8'h05;
+
   assign write_error = write_valid && write_address != REG_OFFSET && write_address != REG_DISTANCE
-                       && write_address != REG_THRESHOLD && write_address != REG_SESSION;
+                       && write_address != REG_THRESHOLD && write_address != REG_SESSION
+                       && write_address != REG_CLEAR;
+  assign clear_error = write_valid && write_address == REG_CLEAR && write_value[0];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/cqp_ingress.sv
+++ b/rtl/cqp_ingress.sv
@@ -33,6 +33,7 @@
   output logic [7:0]           config_address,
   output logic [7:0]           config_value,
   input  logic                 config_error,
+  input  logic                 config_clear,
 
   output logic                 command_valid,
   output logic                 command_close,
@@ -249,7 +250,11 @@
       end
       open_wait <= open_wait_next;
 
-      // Format errors
+      // Format errors. A clear of the flag by the clear register gives way to a format
+      // error taken at the same edge.
+      if (config_clear) begin
+        st_proto_err <= 1'b0;
+      end
       if ((first_pair && discard == '0 && (request_count == '0 || mismatch)) || first_unknown
           || config_error || (command_valid && command_accept && command_error)) begin
         st_proto_err <= 1'b1;
--- a/rtl/cqp_top.sv
+++ b/rtl/cqp_top.sv
@@ -117,6 +117,7 @@
   logic [7:0]              config_address;
   logic [7:0]              config_value;
   logic                    config_error;
+  logic                    config_clear;
   logic [3:0]              cfg_offset;
   logic [5:0]              cfg_distance;
   logic [C1_BITS-1:0]      cfg_threshold;
@@ -129,6 +130,7 @@
     .write_address(config_address),
     .write_value(config_value),
     .write_error(config_error),
+    .clear_error(config_clear),
     .offset(cfg_offset),
     .distance(cfg_distance),
     .threshold(cfg_threshold),
@@ -168,6 +170,7 @@
     .config_address(config_address),
     .config_value(config_value),
     .config_error(config_error),
+    .config_clear(config_clear),
     .command_valid(command_valid),
     .command_close(command_close),
     .command_slot(command_slot),
