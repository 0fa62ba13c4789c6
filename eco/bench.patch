--- a/tb/README.rst
+++ b/tb/README.rst
@@ -31,9 +31,9 @@
    * - ``+test=refuse``
      - refusal reasons 1 to 4, every bad link or column count, headers of the other fourteen types, ``ERROR`` write-one-to-clear bit by bit
    * - ``+test=saturate``
-     - a saturating pass between clean ones, so the flags must not leak into a neighbouring pass; sat_wide followed by the six-column robot18_b, whose stopped tile 7 keeps its saturation bit; tile_saturate_only, in which only a tile clamps, and tile_accumulate_wide, whose tile accumulator passes 2^13 in magnitude before its sum cancels; sat_first, whose state unit clamps in its first step, queued between two chain12 passes
+     - a saturating pass between clean ones, so the flags must not leak into a neighbouring pass; sat_wide followed by the six-column robot18_b, whose stopped tile 7 keeps its saturation bit; tile_saturate_only, in which only a tile clamps, and tile_accumulate_wide, whose tile accumulator passes 2^13 in magnitude before its sum cancels; sat_first, whose state unit clamps in its first step, queued between two chain12 passes; ``PASS_COUNT`` and ``ERROR`` read while both sequences are counted, a clear of ``ERROR.saturated`` in the cycle in which a saturating pass is counted and in the cycle after it, refusals behind a saturating pass, and each reset alone with the bit clear and set (section Saturation in ERROR)
    * - ``+test=backpressure +seed=1``, ``+seed=2``
-     - random input gaps and output stalls, a result held by ``out_ready`` low while ``STATUS`` and a table write to the busy context are checked
+     - random input gaps and output stalls, a result held by ``out_ready`` low while ``STATUS`` and a table write to the busy context are checked; ``PASS_COUNT`` and ``ERROR`` read while the passes are counted, and ``ERROR.saturated`` cleared while the result of tile_saturate_only is held, which must set the bit again once its last beat is taken
    * - ``+test=races``
      - the cases of the table under "Outcomes where requests meet": writes during a pass, a load that waits for its context, a load of the free context, a third pass header while one is pending, and a new gravity and a parent change written while quad_legs12 runs, ahead of its later base links
    * - ``+test=registers +seed=4``
@@ -61,6 +61,17 @@
 
 A watchdog ends a run after 60 us (workload), 1.5 ms (the two sweeps) or 400 us (the others).
 
+Saturation in ERROR
+-------------------
+
+From release 1.4 ``ERROR`` bit 3 (``saturated``) is part of the shadow. It is set when the bench takes the last beat of an accepted pass whose expected header reports saturation seen (bit 40) or accumulator overflow seen (bit 41), and every read of ``ERROR`` compares all four bits. The cases that report saturation are sat_intermediate, sat_wide, sat_first, tile_saturate_only and tile_accumulate_wide. None reports accumulator overflow.
+
+While the passes of the saturate run and of the first sequence of the backpressure runs are counted, the bench reads ``PASS_COUNT`` and then ``ERROR``, 100 to 300 cycles apart. Bit 3 must be set when the count includes a saturating pass counted since the last clear, and clear when no pass sent since that clear saturated. A pass counted between the two reads may go either way. These reads start only after the register port has been idle for 8 ``cfg_clk`` cycles, so that the sequence's own writes go first and its passes are sent as before.
+
+For a clear in the cycle of a count, the last beat of the result of tile_saturate_only is held and then released a chosen number of ``clk`` edges after ``cfg_req`` rises. A bisection over 0 to 16 edges, with a read of ``PASS_COUNT`` in place of the write, finds the first delay at which the read does not include the pass. At that delay the count falls in the cycle of the access, so a write of 1 to bit 3 raised with it must leave the bit set, and one raised a cycle earlier must clear it. Each of these reads is followed by a read of ``ERROR``, which must show the pass whenever the count included it. On the patched RTL the delay came out as 7 edges in the saturate run. The method assumes that a read and a write whose ``cfg_req`` rises at the same phase of ``cfg_clk`` reach the register file in the same ``clk`` cycle, which the interface specification does not state. The bench fails when the ``cfg_clk`` period is not a whole number of ``clk`` periods, because the phase would then drift between the read and the write.
+
+A refusal is queued right behind the pass of the clear in the cycle of the count, so that its record is offered as that pass is counted. The design sets ``ERROR.refused`` when it refuses a pass, before the refusal's message is sent, while the shadow takes the bit at the message. Only bit 3 is therefore read while a refusal waits, and a second refusal is sent after bit 3 has been cleared, so that a refusal that set it would show.
+
 Unit benches
 ------------
 
@@ -326,8 +337,8 @@
 
 - The 1,200-cycle limit on ``pass_cycles`` is printed as a figure and judged at sign-off, and the bench does not fail above it. nest12 (1,186 cycles) and fan6x2 (1,114) are the slowest trees it sends. It does fail when an interval was not back to back, because the next pass was not queued in time.
 - The lane latency and every other internal timing cannot be seen at the ports, so they are covered only by the unit benches in ``tb/unit``. No unit bench runs in four-state simulation, and ``tile_prog_tb`` has not been run on the tile's netlists (the sign-off's gatesim).
-- An ``ERROR`` write of 1 in the same ``clk`` cycle as an event that sets the bit is not produced, because the register port runs on the asynchronous ``cfg_clk`` and the cycle cannot be aimed at from outside.
-- The accumulator overflow flag is compared only as the cases expect it, and no case expects it set. The case ``refuse_table`` is not run, because reason 1 is covered by the refusal run with the other cases.
+- An ``ERROR`` write of 1 in the same ``clk`` cycle as an event that sets bit 0, 1 or 2 is not produced, because the register port runs on the asynchronous ``cfg_clk`` and the cycle cannot be aimed at from outside. For bit 3 it is aimed through the held last beat (section Saturation in ERROR), which rests on the read and the write of one phase meeting the register file in the same cycle.
+- The accumulator overflow flag is compared only as the cases expect it, and no case expects it set. ``ERROR.saturated`` is therefore set only through saturation seen in this bench, and a copy of the patched RTL that ignored bit 41 for it passed the saturate, backpressure and refuse runs. The register block's unit bench sends messages with overflow seen alone. The case ``refuse_table`` is not run, because reason 1 is covered by the refusal run with the other cases.
 - Saturation reported by a tile alone is seen only in ``tile_saturate_only``, where a single lane of tile 0 clamps, and a tile's accumulator passes 2^13 in magnitude only in one row of ``tile_accumulate_wide``. Both cases are aimed at the present microprogram, because the lane of a row and the order of its products come from the schedule, so the other lanes are not covered by them.
 - Faults in the tiles' reset values and in the reset terms of their clock-gate enables change nothing that the system bench sees, because every tile input is idle around a reset and no accumulation chain of the microprogram has a gap. ``tile_prog_tb`` sees those of the accumulate gates' inverted reset terms and of the reset value of ``clk_en_q``.
 - Five sign-off mutants of the tile survive both benches. Inverting the reset term of a lane's operand gate (mutant 100) or product gate (25), or losing that of its accumulate gate (92), leaves the gate open whenever it matters outside reset, and changes only what the accumulator holds after a reset. The specification leaves that value undefined, since every chain after a reset starts with ``first``, so no test of the specification can see them. A product gate held on (102) loads registers that are read only at the edges where the original gate opens, and changes no port. Bit 23 of the first operand of a vector store write OR (26) is nonzero only when two lanes write one element in a cycle, which the specification forbids.
--- a/tb/drnea_tb.sv
+++ b/tb/drnea_tb.sv
@@ -115,6 +115,9 @@
   bit cfg_busy = 1'b0;
   int next_tag = 16'h100;
   int in_timeout = 40000;
+  bit poll_on = 1'b0;
+  int polls_set = 0;
+  int polls_clear = 0;
 
   drnea_case cases [string];
   drnea_msg msg_q [$];
@@ -132,9 +135,12 @@
   logic [31:0] joint_sh [2][24];
   logic [1:0] tv_sh = '0;
   logic [23:0] acc_sh [3];
-  logic [2:0] err_sh = '0;
+  logic [3:0] err_sh = '0;
   int unsigned pass_cnt_sh = 0;
   int unsigned refused_cnt_sh = 0;
+  // header flags of each pass counted since the compute reset, and the first of them after the last clear of bit 3
+  bit counted_sat [$];
+  int sat_from = 0;
 
   logic [15:0] unmapped [] = '{16'h0018, 16'h001C, 16'h002C, 16'h0030, 16'h0080, 16'h00FC, 16'h0160, 16'h017C,
                                16'h01E0, 16'h01FC, 16'h0200, 16'h0400, 16'h1000, 16'h8000, 16'hFFFC};
@@ -144,6 +150,7 @@
   endfunction
 
   function automatic void finish_run();
+    $display("note: %0d clk cycles", cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -235,6 +242,7 @@
         end
       end
       2: out_ready <= #(DRIVE_SKEW) 1'b0;
+      4: ;  // held by a step
       default: out_ready <= #(DRIVE_SKEW) $urandom_range(1);
     endcase
   end
@@ -274,6 +282,8 @@
         err_sh[2] = 1'b1;
       end else begin
         pass_cnt_sh++;
+        counted_sat.push_back(m.beats[0][41:40] != 2'b00);
+        if (m.beats[0][41:40] != 2'b00) err_sh[3] = 1'b1;
       end
     end
   endtask
@@ -560,7 +570,8 @@
     logic [31:0] value;
     bit busy_write;
     if (addr == R_ERROR) begin
-      err_sh &= ~data[2:0];
+      err_sh &= ~data[3:0];
+      if (data[3]) sat_from = counted_sat.size();
     end else if (addr >= R_BASE_ACC && addr <= R_BASE_ACC + 8) begin
       acc_sh[(addr - R_BASE_ACC) / 4] = data[23:0];
     end else if (write_contexts(addr) != 2'b00) begin
@@ -583,6 +594,8 @@
     err_sh = '0;
     pass_cnt_sh = 0;
     refused_cnt_sh = 0;
+    counted_sat.delete();
+    sat_from = 0;
     msg_q.delete();
     ctx_uses[0] = 0;
     ctx_uses[1] = 0;
@@ -772,7 +785,7 @@
     endfunction
 
     static task automatic check_counters();
-      reg_check(R_ERROR, 32'h7, {29'b0, err_sh}, "ERROR");
+      reg_check(R_ERROR, 32'hF, {28'b0, err_sh}, "ERROR");
       reg_check(R_PASS_COUNT, '1, pass_cnt_sh, "PASS_COUNT");
       reg_check(R_REFUSED_COUNT, '1, refused_cnt_sh, "REFUSED_COUNT");
     endtask
@@ -1160,7 +1173,7 @@
     static task automatic after_compute_reset_checks(input bit full);
       reg_check(R_ID, '1, ID_VALUE, "ID after reset");
       reg_check(R_TABLE_VALID, 32'h3, 0, "TABLE_VALID after reset");
-      reg_check(R_ERROR, 32'h7, 0, "ERROR after reset");
+      reg_check(R_ERROR, 32'hF, 0, "ERROR after reset");
       reg_check(R_PASS_COUNT, '1, 0, "PASS_COUNT after reset");
       reg_check(R_REFUSED_COUNT, '1, 0, "REFUSED_COUNT after reset");
       reg_check(R_STATUS, 32'hF, 0, "STATUS after reset");
@@ -1182,6 +1195,249 @@
       if (!ok) fail($sformatf("normal pass on %s after reset did not complete", c.name));
     endtask
 
+    // saturation in ERROR
+
+    // PASS_COUNT and then ERROR, read until poll_on falls. Bit 3 must show every saturating pass that the count
+    // includes since the last clear, and nothing but a pass counted after the count was read.
+    // The simulator kept the values that a forked task set before a loop in the statements after it, so the
+    // counts are set and judged by the caller.
+    static task automatic poll_saturated();
+      logic [31:0] count;
+      logic [31:0] error;
+      bit counted;
+      bit reachable;
+      int quiet;
+      while (poll_on && !stream_abort) begin
+        // the sequence's own writes go first, so that its passes are sent as they would be without the reads
+        quiet = 0;
+        while (quiet < 8 && poll_on) begin
+          @(posedge cfg_clk);
+          quiet = cfg_busy ? 0 : quiet + 1;
+        end
+        if (!poll_on) break;
+        reg_read(R_PASS_COUNT, count);
+        reg_read(R_ERROR, error);
+        if (count > counted_sat.size()) begin
+          fail($sformatf("PASS_COUNT reads %0d with %0d passes sent", count, counted_sat.size()));
+        end else begin
+          counted = 1'b0;
+          reachable = 1'b0;
+          for (int k = sat_from; k < counted_sat.size(); k++) begin
+            if (k < int'(count)) counted |= counted_sat[k];
+            reachable |= counted_sat[k];
+          end
+          if (counted && error[3] !== 1'b1)
+            fail($sformatf("ERROR %08h read after PASS_COUNT %0d misses a saturating pass that the count includes", error, count));
+          if (!reachable && error[3] !== 1'b0)
+            fail($sformatf("ERROR %08h read after PASS_COUNT %0d shows saturation, but no pass since the last clear saturated", error, count));
+        end
+        if (error[3] === 1'b1) polls_set++;
+        else polls_clear++;
+        for (int n = $urandom_range(300, 100); n > 0 && poll_on; n--) @(posedge clk);
+      end
+    endtask
+
+    // a run of passes with PASS_COUNT and ERROR read alongside
+    static task automatic run_sequence_polled(output bit seen_clear, output bit seen_set);
+      polls_set = 0;
+      polls_clear = 0;
+      poll_on = 1'b1;
+      fork
+        begin
+          run_sequence();
+          wait_idle();
+          poll_on = 1'b0;
+        end
+        poll_saturated();
+      join
+      $display("[%t] note: PASS_COUNT and ERROR read %0d times while passes were counted, bit 3 clear %0d times",
+               $realtime, polls_set + polls_clear, polls_clear);
+      if (polls_set + polls_clear == 0) fail("bench: PASS_COUNT and ERROR were not read while passes were counted");
+      seen_clear = polls_clear > 0;
+      seen_set = polls_set > 0;
+    endtask
+
+    // out_ready is held by the steps below: it lets count beats go and falls at the edge of the last
+    static task automatic let_beats(input int count);
+      int left;
+      int n;
+      out_mode = 4;
+      left = count;
+      @(posedge clk);
+      #(DRIVE_SKEW);
+      out_ready = left > 0;
+      n = 0;
+      while (left > 0 && n < 100000 && !stream_abort) begin
+        @(posedge clk);
+        n++;
+        if (out_valid_s === 1'b1 && out_ready === 1'b1) begin
+          left--;
+          if (left == 0) begin
+            #(DRIVE_SKEW);
+            out_ready = 1'b0;
+          end
+        end
+      end
+      if (left > 0) fail($sformatf("%0d result beats were not offered", left));
+    endtask
+
+    // a pass on c whose result waits at its last beat, with a refusal queued behind it when refusal is set
+    static task automatic hold_last_beat(input drnea_case c, input int ctx, input bit refusal, output int tag);
+      bit ok;
+      int refused_tag;
+      int n;
+      send_pass(c, ctx, c.col0, c.ncols, tag, ok);
+      if (refusal) send_refused("13 columns behind a saturating pass", 1 - ctx, c.links, 0, 13, 2, refused_tag, ok);
+      let_beats(c.nbeats - 1);
+      n = 0;
+      while (out_valid_s !== 1'b1 && n < 64) begin
+        @(posedge clk);
+        n++;
+      end
+      if (out_valid_s !== 1'b1) fail($sformatf("the last beat of %s was not offered", c.name));
+    endtask
+
+    // the held beat goes in the clk cycle that follows the delay'th edge after cfg_req rises
+    static task automatic release_after_req(input int delay);
+      @(posedge cfg_req);
+      repeat (delay) @(posedge clk);
+      #(DRIVE_SKEW);
+      out_ready = 1'b1;
+      @(posedge clk);
+      #(DRIVE_SKEW);
+      out_ready = 1'b0;
+    endtask
+
+    // PASS_COUNT read while the last beat of a saturating pass is released; counted says whether the read
+    // included the pass, and ERROR read next must then show it
+    static task automatic count_read(input drnea_case c, input int delay, output bit counted);
+      int tag;
+      bit ok;
+      bit acked;
+      logic [1:0] open;
+      logic [31:0] count;
+      logic [31:0] error;
+      reg_write(R_ERROR, 32'h8);
+      hold_last_beat(c, 0, 1'b0, tag);
+      fork
+        cfg_access(1'b0, R_PASS_COUNT, $urandom, count, 1'b0, acked, open);
+        release_after_req(delay);
+      join
+      reg_read(R_ERROR, error);
+      wait_done(tag, ok);
+      counted = count == pass_cnt_sh;
+      if (!counted && count != pass_cnt_sh - 1) fail($sformatf("PASS_COUNT reads %0d around the count of pass %0d", count, pass_cnt_sh));
+      if (counted && error[3] !== 1'b1)
+        fail($sformatf("ERROR %08h read after PASS_COUNT %0d misses the saturating pass that the count includes", error, count));
+    endtask
+
+    // ERROR bit 3 cleared while the last beat is released the same way; kept is the bit expected afterwards.
+    // With refusal set, a refusal waits behind the pass, so that its record is offered as the pass is counted.
+    // The design sets ERROR.refused when it refuses, before the refusal's message, so a second refusal is sent
+    // after bit 3 is cleared again, and bit 3 must stay clear through both.
+    static task automatic clear_at_count(input drnea_case c, input int delay, input bit kept, input bit refusal, input string what);
+      int tag;
+      bit ok;
+      bit acked;
+      logic [1:0] open;
+      logic [31:0] data;
+      reg_write(R_ERROR, 32'h8);
+      hold_last_beat(c, 0, refusal, tag);
+      fork
+        cfg_access(1'b1, R_ERROR, 32'h8, data, 1'b0, acked, open);
+        release_after_req(delay);
+      join
+      wait_done(tag, ok);
+      // the clear entered the shadow at its acknowledge, after the pass was taken
+      err_sh[3] = kept;
+      sat_from = counted_sat.size() - (kept ? 1 : 0);
+      // a refusal sets bit 2 before its message goes, so only bit 3 is read while the message waits
+      reg_check(R_ERROR, refusal ? 32'h8 : 32'hF, {28'b0, err_sh}, what);
+      if (refusal) begin
+        reg_write(R_ERROR, 32'h8);
+        let_beats(1);
+        out_mode = 0;
+        send_refused("13 columns after a clear of ERROR.saturated", 1, c.links, 0, 13, 2, tag, ok);
+        wait_idle();
+        reg_check(R_ERROR, 32'hF, {28'b0, err_sh}, "ERROR after refusals counted behind a saturating pass");
+      end
+    endtask
+
+    // A read of PASS_COUNT, raised as the last beat of a saturating pass is released at a chosen delay, shows
+    // whether the count fell before the access. The search finds the first delay at which it does not, where
+    // the count and the access share a cycle, so that a clear raised with that delay meets the set and one
+    // raised a cycle earlier follows it. A read and a write whose cfg_req rises at the same phase reach the
+    // register file in the same clk cycle, which holds only with cfg_clk a whole number of clk periods.
+    static task automatic test_clear_at_count();
+      drnea_case c;
+      bit counted;
+      int early;
+      int late;
+      int mid;
+      real ratio;
+      ratio = CFG_PERIOD / period;
+      if (ratio - $floor(ratio + 0.5) > 1e-6 || ratio - $floor(ratio + 0.5) < -1e-6) begin
+        fail($sformatf("bench: a clear can't be aimed at a count with cfg_clk at %0.3f clk periods", ratio));
+        return;
+      end
+      need_case("tile_saturate_only", c);
+      if (c.reason != 0 || c.beats[0][41:40] == 2'b00) fail("tile_saturate_only does not expect saturation in an accepted pass");
+      wait_idle();
+      if (tv_sh != 2'b11) set_table_valid(2'b11);
+      program_acc(c);
+      if (ctx_case[0] != c.name) setup_ctx(c, 0, 1'b0);
+
+      // the ends are read only when the search reaches them
+      early = 0;
+      late = 16;
+      while (late - early > 1) begin
+        mid = (early + late) / 2;
+        count_read(c, mid, counted);
+        if (counted) early = mid;
+        else late = mid;
+      end
+      if (early == 0) begin
+        count_read(c, 0, counted);
+        if (!counted) fail("bench: PASS_COUNT read as the last beat goes with cfg_req does not include the pass");
+      end
+      if (late == 16) begin
+        count_read(c, 16, counted);
+        if (counted) fail("bench: PASS_COUNT read as the last beat goes 16 cycles after cfg_req includes the pass");
+      end
+      $display("[%t] note: the last beat released %0d clk edges after cfg_req is counted in the cycle of the access", $realtime, late);
+
+      clear_at_count(c, late, 1'b1, 1'b1, "ERROR.saturated after a clear in the cycle in which a saturating pass was counted");
+      clear_at_count(c, early, 1'b0, 1'b0, "ERROR after a clear in the cycle after a saturating pass was counted");
+    endtask
+
+    // each reset alone: a configuration reset during which a saturating pass is counted, another with bit 3
+    // set, then a compute reset
+    static task automatic resets_with_saturation();
+      drnea_case c;
+      int tag;
+      bit ok;
+      need_case("tile_saturate_only", c);
+      if (err_sh[3]) fail("bench: ERROR.saturated is expected clear before the resets");
+      hold_last_beat(c, 0, 1'b0, tag);
+      check_counters();
+      fork
+        pulse_resets(1'b0, 1'b1, 0, RST_MIN_CFG, 0.5);
+        begin
+          repeat (8) @(posedge clk);
+          if (cfg_rst_n !== 1'b0) fail("bench: the last beat was not released during the configuration reset");
+          let_beats(1);
+        end
+      join
+      wait_done(tag, ok);
+      check_counters();
+      pulse_resets(1'b0, 1'b1, 0, RST_MIN_CFG, 0.5);
+      check_counters();
+      pulse_resets(1'b1, 1'b0, RST_MIN_CLK, 0, 0.5);
+      stream_abort = 1'b0;
+      out_mode = 0;
+      after_compute_reset_checks(1'b0);
+    endtask
+
     // ---------------------------------------------------------------- tests
 
     static task automatic test_workload();
@@ -1326,11 +1582,11 @@
 
       // write-one-to-clear, bit by bit
       reg_write(R_ERROR, 32'h2);
-      reg_check(R_ERROR, 32'h7, {29'b0, err_sh}, "ERROR after clearing bad_message");
-      reg_write(R_ERROR, 32'hFFFF_FFF8);
-      reg_check(R_ERROR, 32'h7, {29'b0, err_sh}, "ERROR after writing zeros to its bits");
+      reg_check(R_ERROR, 32'hF, {28'b0, err_sh}, "ERROR after clearing bad_message");
+      reg_write(R_ERROR, 32'hFFFF_FFF0);
+      reg_check(R_ERROR, 32'hF, {28'b0, err_sh}, "ERROR after writing zeros to its bits");
       reg_write(R_ERROR, 32'h4);
-      reg_check(R_ERROR, 32'h7, 0, "ERROR after clearing refused");
+      reg_check(R_ERROR, 32'hF, 0, "ERROR after clearing refused");
     endtask
 
     static task automatic test_saturate();
@@ -1338,6 +1594,8 @@
       drnea_case w;
       drnea_case t;
       drnea_case f;
+      bit seen_clear;
+      bit seen_set;
       need_case("sat_intermediate", s);
       need_case("sat_wide", w);
       need_case("tile_saturate_only", t);
@@ -1356,8 +1614,10 @@
       seq_add_full("tile_saturate_only");
       seq_add_full("tile_accumulate_wide");
       seq_add_full("chain12");
-      run_sequence();
-      wait_idle();
+      run_sequence_polled(seen_clear, seen_set);
+      if (!seen_clear || !seen_set) fail("bench: ERROR.saturated was not read both clear and set while the passes were counted");
+      check_quiet();
+      reg_write(R_ERROR, 32'h8);
       check_quiet();
 
       // the state clamps in the first step of sat_first, which waits in the queue behind chain12
@@ -1366,11 +1626,14 @@
       seq_add_full("chain12");
       seq_add_full("sat_first");
       seq_add_full("chain12");
-      run_sequence();
+      run_sequence_polled(seen_clear, seen_set);
       if (seq_qualified.size() != 3 || !seq_qualified[1] || !seq_qualified[2])
         fail("bench: sat_first was not queued while a neighbouring pass ran");
-      wait_idle();
+      if (!seen_clear || !seen_set) fail("bench: ERROR.saturated was not read both clear and set while chain12 and sat_first were counted");
       check_quiet();
+
+      test_clear_at_count();
+      resets_with_saturation();
     endtask
 
     static task automatic test_backpressure();
@@ -1381,13 +1644,14 @@
       bit ok;
       logic [31:0] status;
       int n;
+      bit seen_clear;
+      bit seen_set;
       in_gap_pct = 35;
       out_stall_pct = 20;
       out_mode = 1;
       header_junk = 1'b1;
       foreach (names[k]) seq_add_full(names[k]);
-      run_sequence();
-      wait_idle();
+      run_sequence_polled(seen_clear, seen_set);
       check_quiet();
 
       // a result held back while out_ready stays low
@@ -1411,6 +1675,29 @@
       out_mode = 1;
       wait_idle();
       check_quiet();
+
+      // a saturating result held while ERROR.saturated is cleared; the bit returns when the pass is counted
+      out_mode = 2;
+      need_case("tile_saturate_only", c);
+      if (c.reason != 0 || c.beats[0][41:40] == 2'b00) fail("tile_saturate_only does not expect saturation in an accepted pass");
+      if (!err_sh[3]) fail("bench: ERROR.saturated is not expected set before the held pass");
+      program_acc(c);
+      if (ctx_case[1] != c.name) setup_ctx(c, 1, 1'b0);
+      send_pass(c, 1, c.col0, c.ncols, tag, ok);
+      n = 0;
+      while (out_valid_s !== 1'b1 && n < 100000) begin
+        @(posedge clk);
+        n++;
+      end
+      repeat (20) @(posedge clk);
+      reg_write(R_ERROR, 32'h8);
+      reg_check(R_PASS_COUNT, '1, pass_cnt_sh, "PASS_COUNT while a saturating result waits for out_ready");
+      reg_check(R_ERROR, 32'hF, {28'b0, err_sh}, "ERROR cleared while a saturating result waits for out_ready");
+      out_mode = 1;
+      wait_done(tag, ok);
+      reg_check(R_PASS_COUNT, '1, pass_cnt_sh, "PASS_COUNT after the held saturating pass");
+      reg_check(R_ERROR, 32'hF, {28'b0, err_sh}, "ERROR after the held saturating pass was counted");
+      check_quiet();
     endtask
 
     static task automatic test_races();
@@ -1450,19 +1737,19 @@
       old = joint_sh[0][3];
       reg_write(joint_addr(0, 3), old ^ 32'h10A);
       reg_check(joint_addr(0, 3), 32'h11F, old, "JOINT of a context in use");
-      reg_check(R_ERROR, 32'h7, 3'b001, "ERROR after a write to a context in use");
+      reg_check(R_ERROR, 32'hF, 4'b0001, "ERROR after a write to a context in use");
       reg_write(R_ERROR, 32'h1);
-      reg_check(R_ERROR, 32'h7, 0, "ERROR after clearing busy_write");
+      reg_check(R_ERROR, 32'hF, 0, "ERROR after clearing busy_write");
       reg_write(joint_addr(1, 5), 32'h103);
       reg_check(joint_addr(1, 5), 32'h11F, 32'h103, "JOINT of the free context");
       reg_write(joint_addr(1, 5), other.joint[5]);
       set_table_valid(2'b00);
       reg_check(R_TABLE_VALID, 32'h3, 2'b01, "TABLE_VALID after clearing both bits with context 0 in use");
-      reg_check(R_ERROR, 32'h7, 3'b001, "ERROR after a TABLE_VALID write to a context in use");
+      reg_check(R_ERROR, 32'hF, 4'b0001, "ERROR after a TABLE_VALID write to a context in use");
       reg_write(R_ERROR, 32'h7);
       set_table_valid(2'b10);
       reg_check(R_TABLE_VALID, 32'h3, 2'b11, "TABLE_VALID after setting bit 1 with context 0 in use");
-      reg_check(R_ERROR, 32'h7, 3'b001, "ERROR after a second TABLE_VALID write");
+      reg_check(R_ERROR, 32'hF, 4'b0001, "ERROR after a second TABLE_VALID write");
       reg_write(R_ERROR, 32'h7);
       program_acc(other);
       if (hdr_cycle.exists(t1)) fail("bench: the pass ended before the writes were done");
@@ -1532,7 +1819,7 @@
       old = joint_sh[1][6];
       reg_write(joint_addr(1, 6), 32'h5);
       reg_check(joint_addr(1, 6), 32'h11F, old, "JOINT of the quadruped's context while it runs");
-      reg_check(R_ERROR, 32'h7, 3'b001, "ERROR after a parent change to a context in use");
+      reg_check(R_ERROR, 32'hF, 4'b0001, "ERROR after a parent change to a context in use");
       reg_write(R_ERROR, 32'h1);
       if (hdr_cycle.exists(t1)) fail("bench: the quadruped's pass ended before the writes were done");
       wait_idle();
@@ -1552,7 +1839,7 @@
       reg_write(R_STATUS, 32'hF);
       reg_write(R_PASS_COUNT, 32'h5);
       reg_write(R_REFUSED_COUNT, 32'h5);
-      reg_write(R_ERROR, 32'h7);
+      reg_write(R_ERROR, 32'hF);
       check_all_regs(1'b1);
 
       // back-to-back write and read of one register
@@ -1791,7 +2078,7 @@
           begin
             reg_check(R_PASS_COUNT, '1, pass_cnt_sh, "PASS_COUNT after reset");
             reg_check(R_REFUSED_COUNT, '1, refused_cnt_sh, "REFUSED_COUNT after reset");
-            reg_check(R_ERROR, 32'h7, {29'b0, err_sh}, "ERROR after reset");
+            reg_check(R_ERROR, 32'hF, {28'b0, err_sh}, "ERROR after reset");
             if (late_addr != 0) reg_check(late_addr, 32'h11F, joint_shadow(late_addr), "JOINT written after the reset");
           end
         join
@@ -1808,7 +2095,7 @@
               while (cycle < target) @(posedge clk);
               reg_write(late_addr, $urandom);
             end
-            reg_check(R_ERROR, 32'h7, {29'b0, err_sh}, "ERROR after a configuration reset");
+            reg_check(R_ERROR, 32'hF, {28'b0, err_sh}, "ERROR after a configuration reset");
             reg_check(R_TABLE_VALID, 32'h3, {30'b0, tv_sh}, "TABLE_VALID after a configuration reset");
             if (late_addr != 0) reg_check(late_addr, 32'h11F, joint_shadow(late_addr), "JOINT written after the reset");
           end
