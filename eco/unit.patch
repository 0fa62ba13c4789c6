diff --git a/tb/unit/io_tb.sv b/tb/unit/io_tb.sv
index f7be13c..d2447a8 100644
--- a/tb/unit/io_tb.sv
+++ b/tb/unit/io_tb.sv
@@ -62,8 +62,10 @@ module io_tb;
   logic         ev_bad_tb = 1'b0;
   logic         ev_refused = 1'b0;
   logic         ev_pass_tb = 1'b0;
+  logic         ev_sat_tb = 1'b0;
   logic         ev_bad_message;
   logic         ev_pass_sent;
+  logic         ev_pass_saturated;
   logic         load_waiting;
   logic         q_valid;
   logic [1:0]   ctx_pending;
@@ -91,7 +93,8 @@ module io_tb;
     .status_bits    ({load_waiting, out_busy, q_valid, 1'b0}),
     .ev_bad_message (ev_bad_message || ev_bad_tb),
     .ev_refused     (ev_refused),
-    .ev_pass_sent   (ev_pass_sent || ev_pass_tb)
+    .ev_pass_sent   (ev_pass_sent || ev_pass_tb),
+    .ev_pass_saturated (ev_pass_saturated || ev_sat_tb)
   );
 
   // clock gate of the register file, open exactly while a transfer is out of IDLE
@@ -221,7 +224,8 @@ module io_tb;
     .rm1_rd_en    (rm_rd_en[1]),
     .rm1_rd_addr  (rm_rd_addr[1]),
     .rm1_rd_data  (rm_rd_data[1]),
-    .ev_pass_sent (ev_pass_sent)
+    .ev_pass_sent (ev_pass_sent),
+    .ev_pass_saturated (ev_pass_saturated)
   );
 
   drnea_rf_1r1w128x64 u_res_mem_0 (
@@ -259,10 +263,23 @@ module io_tb;
   longint       out_cycles [$];
   longint       cycle = 0;
 
+  // flags of the accepted messages handed to the output stream, in order
+  bit          sat_expected [$];
+  int          sat_events = 0;
+
   always @(posedge clk) begin
     cycle++;
     if (ev_bad_message) bad_events++;
     if (ev_pass_sent) pass_events++;
+    if (ev_pass_saturated) begin
+      sat_events++;
+      check(ev_pass_sent, "ev_pass_saturated without ev_pass_sent");
+    end
+    if (ev_pass_sent && sat_expected.size() > 0) begin
+      check(ev_pass_saturated == sat_expected[0], $sformatf("ev_pass_saturated of a counted pass is %0d, expected %0d",
+                                                             ev_pass_saturated, sat_expected[0]));
+      void'(sat_expected.pop_front());
+    end
     if (rm_rd_en[0]) result_reads++;
     if (u_cfg.write) cfg_writes++;
     if (lm_wr_en) begin
@@ -440,7 +457,8 @@ module io_tb;
     return {16'hBEEF, 8'(mem), 8'(addr), 32'h1234_0000 + 32'(addr * 3 + mem)};
   endfunction
 
-  task automatic send_done(input bit ctx, input logic [4:0] links, input logic [2:0] reason, input logic [15:0] tag);
+  task automatic send_done(input bit ctx, input logic [4:0] links, input logic [2:0] reason, input logic [15:0] tag,
+                           input bit ovf = 1'b1, input bit sat = 1'b0);
     @(negedge clk);
     done_valid = 1'b1;
     done_ctx = ctx;
@@ -448,17 +466,19 @@ module io_tb;
     done_col0 = 5'd3;
     done_ncols = 4'd7;
     done_reason = reason;
-    done_ovf = 1'b1;
-    done_sat = 1'b0;
+    done_ovf = ovf;
+    done_sat = sat;
     done_tag = tag;
     while (!done_ready) @(negedge clk);
+    if (reason == 0) sat_expected.push_back(ovf || sat);
     @(posedge clk);
     #100;
     done_valid = 1'b0;
   endtask
 
   function automatic logic [127:0] result_header(input bit ctx, input logic [4:0] links,
-                                                 input logic [2:0] reason, input logic [15:0] tag);
+                                                 input logic [2:0] reason, input logic [15:0] tag,
+                                                 input bit ovf, input bit sat);
     logic [127:0] header;
     header = '0;
     header[127:124] = 4'd3;
@@ -467,13 +487,14 @@ module io_tb;
     header[108:104] = 5'd3;
     header[99:96] = 4'd7;
     header[50:48] = reason;
-    header[41] = 1'b1;
+    header[41] = ovf;
+    header[40] = sat;
     header[15:0] = tag;
     return header;
   endfunction
 
   task automatic expect_message(input bit ctx, input logic [4:0] links, input logic [2:0] reason,
-                                input logic [15:0] tag);
+                                input logic [15:0] tag, input bit ovf = 1'b1, input bit sat = 1'b0);
     int beats;
     int waited;
     logic [127:0] beat;
@@ -491,7 +512,7 @@ module io_tb;
       end
       void'(out_cycles.pop_front());
       beat = out_beats.pop_front();
-      check(beat == result_header(ctx, links, reason, tag), $sformatf("result header %0h", beat));
+      check(beat == result_header(ctx, links, reason, tag, ovf, sat), $sformatf("result header %0h", beat));
       for (int a = 0; a < beats - 1; a++) begin
         void'(out_cycles.pop_front());
         beat = out_beats.pop_front();
@@ -517,6 +538,43 @@ module io_tb;
     ev_pass_tb = 1'b0;
   endtask
 
+  // a counted pass with saturation, sampled at the edge before the access (-1), at the access (0) or after it (1)
+  task automatic saturated_pass(input int edge_from_access);
+    case (edge_from_access)
+      -1: while (!(u_cfg.state == u_cfg.IDLE && u_cfg.req_sync)) @(negedge clk);
+      0: while (u_cfg.state != u_cfg.ACCESS) @(negedge clk);
+      default: begin
+        while (u_cfg.state != u_cfg.ACCESS) @(negedge clk);
+        @(negedge clk);
+      end
+    endcase
+    ev_pass_tb = 1'b1;
+    ev_sat_tb = 1'b1;
+    @(negedge clk);
+    ev_pass_tb = 1'b0;
+    ev_sat_tb = 1'b0;
+  endtask
+
+  task automatic error_expect(input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    cfg_access(1'b0, 16'h0008, '0, value);
+    check(value == expected, $sformatf("%s: ERROR 0x%08h, expected 0x%08h", what, value, expected));
+  endtask
+
+  // pulse events between transfers
+  task automatic events(input bit pass, input bit sat, input bit refused, input bit bad);
+    @(negedge clk);
+    ev_pass_tb = pass;
+    ev_sat_tb = sat;
+    ev_refused = refused;
+    ev_bad_tb = bad;
+    @(negedge clk);
+    ev_pass_tb = 1'b0;
+    ev_sat_tb = 1'b0;
+    ev_refused = 1'b0;
+    ev_bad_tb = 1'b0;
+  endtask
+
   int ready_edges;
   int ack_high_cycles;
   int rd_before;
@@ -618,6 +676,68 @@ module io_tb;
     cfg_write(16'h0008, 32'h7);
     cfg_expect(16'h0008, 32'h0);
 
+    // saturated bit: set only by a count that comes with saturation, read back in bit 3, cleared by a 1 in bit 3
+    events(1'b1, 1'b0, 1'b0, 1'b0);
+    error_expect(32'h0, "ERROR.saturated after a counted pass without saturation");
+    cfg_expect(16'h000C, 32'h2);
+    events(1'b1, 1'b1, 1'b0, 1'b0);
+    error_expect(32'h8, "ERROR.saturated after a counted pass with saturation");
+    cfg_expect(16'h000C, 32'h3);
+    cfg_write(16'h0008, 32'h7);
+    error_expect(32'h8, "ERROR.saturated after writing 1 to the other bits");
+    cfg_write(16'h0008, 32'hFFFF_FFF7);
+    error_expect(32'h8, "ERROR.saturated after writing 0 to it");
+    cfg_write(16'h0008, 32'h8);
+    error_expect(32'h0, "ERROR.saturated after a clear");
+    events(1'b1, 1'b1, 1'b1, 1'b1);
+    error_expect(32'hE, "ERROR after saturation, a refusal and a bad message together");
+    cfg_expect(16'h000C, 32'h4);
+    cfg_expect(16'h0010, 32'h2);
+    cfg_write(16'h0008, 32'h6);
+    error_expect(32'h8, "ERROR.saturated after clearing the refusal and the bad message");
+
+    // a set at the edge of the clear wins, one an edge earlier is cleared, one an edge later follows the clear
+    fork
+      cfg_write(16'h0008, 32'h8);
+      saturated_pass(0);
+    join
+    error_expect(32'h8, "ERROR.saturated with a clear in the cycle of a set");
+    fork
+      cfg_write(16'h0008, 32'h8);
+      saturated_pass(-1);
+    join
+    error_expect(32'h0, "ERROR.saturated with a clear in the cycle after a set");
+    fork
+      cfg_write(16'h0008, 32'h8);
+      saturated_pass(1);
+    join
+    error_expect(32'h8, "ERROR.saturated with a set in the cycle after a clear");
+    cfg_expect(16'h000C, 32'h7);
+    cfg_write(16'h0008, 32'h8);
+
+    // a read at the edge of a count sees neither the count nor the bit, a read an edge later sees both
+    fork
+      cfg_access(1'b0, 16'h0008, '0, rdata);
+      saturated_pass(0);
+    join
+    check(rdata == 32'h0, $sformatf("ERROR read at the edge of a saturated count: 0x%08h", rdata));
+    fork
+      cfg_access(1'b0, 16'h000C, '0, rdata);
+      saturated_pass(0);
+    join
+    check(rdata == 32'h8, $sformatf("PASS_COUNT read at the edge of a count: %0d", rdata));
+    cfg_write(16'h0008, 32'h8);
+    fork
+      cfg_access(1'b0, 16'h0008, '0, rdata);
+      saturated_pass(-1);
+    join
+    check(rdata == 32'h8, $sformatf("ERROR read an edge after a saturated count: 0x%08h", rdata));
+    fork
+      cfg_access(1'b0, 16'h000C, '0, rdata);
+      saturated_pass(-1);
+    join
+    check(rdata == 32'd11, $sformatf("PASS_COUNT read an edge after a count: %0d", rdata));
+
     // configuration reset while the host holds its request
     cfg_writes = 0;
     @(posedge cfg_clk);
@@ -666,6 +786,7 @@ module io_tb;
     cfg_rst_n = 1'b1;
     cfg_expect(16'h0028, 32'h0000_0066);
     cfg_expect(16'h0004, 32'h0);
+    error_expect(32'h8, "ERROR.saturated after a configuration reset");
 
     // compute reset before the acknowledge: none while low, one after
     @(posedge cfg_clk);
@@ -699,6 +820,8 @@ module io_tb;
     cfg_expect(16'h0014, 32'h2);
     cfg_expect(16'h0028, 32'h0);
     cfg_expect(16'h0114, 32'h0);
+    error_expect(32'h0, "ERROR.saturated after a compute reset");
+    cfg_expect(16'h000C, 32'h0);
 
     // compute reset after the acknowledge: cfg_ack falls within three cycles
     @(posedge cfg_clk);
@@ -818,23 +941,28 @@ module io_tb;
     repeat (3) @(posedge clk);
     check(result_reads - rd_before == 15, $sformatf("%0d result reads for 3 links", result_reads - rd_before));
     check(pass_events - ev_before == 1 && !out_busy, "pass sent once");
+    error_expect(32'hA, "ERROR.saturated after a message with overflow seen");
+    cfg_write(16'h0008, 32'h8);
+    // each record waits while the message before it ends, so the flags counted with a pass are its own
     pressure = 1'b1;
     fork
       begin
-        send_done(1'b0, 5'd24, 3'd0, 16'h2222);
-        send_done(1'b1, 5'd24, 3'd2, 16'h3333);
-        send_done(1'b0, 5'd1, 3'd0, 16'h4444);
+        send_done(1'b0, 5'd24, 3'd0, 16'h2222, 1'b0, 1'b0);
+        send_done(1'b1, 5'd24, 3'd2, 16'h3333, 1'b1, 1'b1);
+        send_done(1'b0, 5'd1, 3'd0, 16'h4444, 1'b0, 1'b1);
       end
       begin
-        expect_message(1'b0, 5'd24, 3'd0, 16'h2222);
-        expect_message(1'b1, 5'd24, 3'd2, 16'h3333);
-        expect_message(1'b0, 5'd1, 3'd0, 16'h4444);
+        expect_message(1'b0, 5'd24, 3'd0, 16'h2222, 1'b0, 1'b0);
+        expect_message(1'b1, 5'd24, 3'd2, 16'h3333, 1'b1, 1'b1);
+        expect_message(1'b0, 5'd1, 3'd0, 16'h4444, 1'b0, 1'b1);
       end
     join
     repeat (3) @(posedge clk);
     check(pass_events - ev_before == 3, "refused pass not counted as sent");
     check(result_reads - rd_before == 15 + 120 + 5, "reads only for accepted passes");
     cfg_expect(16'h000C, 32'h3);
+    error_expect(32'hA, "ERROR.saturated after a message with saturation seen");
+    check(sat_events == 2 && sat_expected.size() == 0, $sformatf("%0d ev_pass_saturated pulses for 2 messages with a flag", sat_events));
 
     // reset during a message
     send_done(1'b1, 5'd20, 3'd0, 16'h5555);
@@ -849,6 +977,7 @@ module io_tb;
     check(!out_valid && !out_busy && done_ready, "message abandoned by reset");
     out_beats.delete();
     out_cycles.delete();
+    sat_expected.delete();
 
     // Transfer time at the nominal clock ratio and at two close ones. With a
     // 2250 ps cfg_clk, one more clk cycle anywhere on the path breaks the limit
diff --git a/tb/unit/run_io.sh b/tb/unit/run_io.sh
index 578b38d..ebf94af 100755
--- a/tb/unit/run_io.sh
+++ b/tb/unit/run_io.sh
@@ -132,6 +132,9 @@ import os
 import shutil
 import sys
 
+SET = "assign error_set = {ev_pass_saturated, ev_refused, ev_bad_message, busy_write};"
+EVENT = "assign ev_pass_saturated = ev_pass_sent && (rec_sat || rec_ovf);"
+
 mutants = [
     ("ack_raw", "drnea_cfg", "assign cfg_ack = ack_sync && ack_seen && cfg_rst_n_clear;",
      "assign cfg_ack = ack_sync && ack_seen;"),
@@ -182,6 +185,28 @@ mutants = [
      "transfer differs from a handshake state out of IDLE"),
     ("transfer_reset", "drnea_cfg", "transfer <= 1'b0;", "transfer <= 1'b1;",
      "transfer differs from a handshake state out of IDLE"),
+    # ERROR.saturated, from release 1.4
+    ("sat_set", "drnea_cfg", SET, "assign error_set = {1'b0, ev_refused, ev_bad_message, busy_write};",
+     "ERROR.saturated after a counted pass with saturation"),
+    ("sat_any", "drnea_cfg", SET, "assign error_set = {ev_pass_sent, ev_refused, ev_bad_message, busy_write};",
+     "ERROR.saturated after a counted pass without saturation"),
+    ("sat_clear", "drnea_cfg", "assign error_clear = (write && sel_error) ? req_wdata[3:0] : 4'b0000;",
+     "assign error_clear = (write && sel_error) ? {1'b0, req_wdata[2:0]} : 4'b0000;", "ERROR.saturated after a clear"),
+    ("sat_prio", "drnea_cfg", SET,
+     "assign error_set = {ev_pass_saturated && !error_clear[3], ev_refused, ev_bad_message, busy_write};",
+     "ERROR.saturated with a clear in the cycle of a set"),
+    ("sat_late", "drnea_cfg", SET,
+     "logic saturated_late;\n  always_ff @(posedge clk) saturated_late <= ev_pass_saturated;\n"
+     "  assign error_set = {saturated_late, ev_refused, ev_bad_message, busy_write};",
+     "ERROR read an edge after a saturated count"),
+    ("sat_reset", "drnea_cfg", "      error_bits <= '0;", "      error_bits <= {error_bits[3], 3'b000};",
+     "ERROR.saturated after a compute reset"),
+    ("sat_ovf", "drnea_stream_out", EVENT, "assign ev_pass_saturated = ev_pass_sent && rec_sat;",
+     "ev_pass_saturated of a counted pass"),
+    ("sat_next", "drnea_stream_out", EVENT, "assign ev_pass_saturated = ev_pass_sent && (done_sat || done_ovf);",
+     "ev_pass_saturated of a counted pass"),
+    ("sat_unsent", "drnea_stream_out", EVENT, "assign ev_pass_saturated = rec_sat || rec_ovf;",
+     "ev_pass_saturated without ev_pass_sent"),
 ]
 
 folder, listing, selected, sources = sys.argv[1], sys.argv[2] == "true", sys.argv[3].split(), sys.argv[4:]
