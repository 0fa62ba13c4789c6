--- a/rtl/drnea.sv
+++ b/rtl/drnea.sv
@@ -95,6 +95,7 @@
   logic         ev_bad_message;
   logic         ev_refused;
   logic         ev_pass_sent;
+  logic         ev_pass_saturated;
 
   drnea_cfg u_cfg (
     .cfg_clk        (cfg_clk),
@@ -117,7 +118,8 @@
     .status_bits    (status_bits),
     .ev_bad_message (ev_bad_message),
     .ev_refused     (ev_refused),
-    .ev_pass_sent   (ev_pass_sent)
+    .ev_pass_sent   (ev_pass_sent),
+    .ev_pass_saturated (ev_pass_saturated)
   );
 
   // input stream
@@ -207,7 +209,8 @@
     .rm1_rd_en    (rm1_rd_en),
     .rm1_rd_addr  (rm1_rd_addr),
     .rm1_rd_data  (rm1_rd_data),
-    .ev_pass_sent (ev_pass_sent)
+    .ev_pass_sent (ev_pass_sent),
+    .ev_pass_saturated (ev_pass_saturated)
   );
 
   // sequencer
--- a/rtl/drnea_cfg.sv
+++ b/rtl/drnea_cfg.sv
@@ -22,7 +22,8 @@
   input  logic [3:0]   status_bits,
   input  logic         ev_bad_message,
   input  logic         ev_refused,
-  input  logic         ev_pass_sent
+  input  logic         ev_pass_sent,
+  input  logic         ev_pass_saturated
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4452_4E41;
@@ -237,12 +238,12 @@
   assign base_acc = {base_acc_axis[2], base_acc_axis[1], base_acc_axis[0]};
 
   // error bits, an event wins over a clear in the same cycle
-  logic [2:0] error_bits;
-  logic [2:0] error_set;
-  logic [2:0] error_clear;
+  logic [3:0] error_bits;
+  logic [3:0] error_set;
+  logic [3:0] error_clear;
 
-  assign error_set = {ev_refused, ev_bad_message, busy_write};
-  assign error_clear = (write && sel_error) ? req_wdata[2:0] : 3'b000;
+  assign error_set = {ev_pass_saturated, ev_refused, ev_bad_message, busy_write};
+  assign error_clear = (write && sel_error) ? req_wdata[3:0] : 4'b0000;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -286,7 +287,7 @@
       read_value = {28'd0, status_bits};
     end
     if (sel_error) begin
-      read_value = {29'd0, error_bits};
+      read_value = {28'd0, error_bits};
     end
     if (sel_pass_count) begin
       read_value = pass_count;
--- a/rtl/drnea_stream_out.sv
+++ b/rtl/drnea_stream_out.sv
@@ -28,7 +28,8 @@
   output logic [6:0]   rm1_rd_addr,
   input  logic [63:0]  rm1_rd_data,
 
-  output logic         ev_pass_sent
+  output logic         ev_pass_sent,
+  output logic         ev_pass_saturated
 );
 
   localparam logic [3:0] TYPE_RESULT = 4'd3;
@@ -228,4 +229,8 @@
     end
   end
 
+  // The next record can be taken in this cycle at the earliest and lands a
+  // clock later, so rec_sat and rec_ovf still hold the counted pass's flags.
+  assign ev_pass_saturated = ev_pass_sent && (rec_sat || rec_ovf);
+
 endmodule
