diff -ruN a/tb/rdo_cluster_tb.sv b/tb/rdo_cluster_tb.sv
--- a/tb/rdo_cluster_tb.sv	2026-12-22 01:21:41.123868699 +0000
+++ b/tb/rdo_cluster_tb.sv	2026-12-22 01:35:32.449332470 +0000
@@ -23,7 +23,7 @@
   localparam logic [11:0] ID          = 12'h006;
   localparam logic [11:0] RATE_BASE   = 12'h200;
   localparam logic [11:0] KERNEL_BASE = 12'h400;
-  localparam logic [31:0] ID_VALUE    = 32'h5244_4F01;
+  localparam logic [31:0] ID_VALUE    = 32'h5244_4F02;
 
   // CLOCKS
   // The register clock starts at an odd offset so that its edges never meet
@@ -154,6 +154,7 @@
   bit  stall_hold = 1'b0;       // keeps that stream's ready low
   int  stall_low_min = 150;
   int  stall_low_max = 600;
+  int  cycle_limit = MAX_CYCLES;
   bit  intake_closed = 1'b1;    // TABLE_LOAD is known to be set and drained, or clk is in reset
   int  table_epoch = 0;         // completed table loads that changed the expectation
   bit  clk_reset_active = 1'b0; // rst_n is low or was low a few cycles ago
@@ -196,6 +197,19 @@
   bit lead_reported = 1'b0;
   logic [STREAMS-1:0] held_valid = '0;   // valid and not ready in the cycle just ended
   logic [63:0]        held_data [STREAMS];
+  int cost_release_edge = -1;   // cost_ready high at this edge alone
+  int last_cost_edge = -1;
+  bit calibrating = 1'b0;
+  int calibration_edge = -1;    // last edge with res_ready high after a TABLE_LOAD write
+
+  // SATURATED AS EXPECTED
+  // Edges are counts of clk rising edges, as in now. A STATUS write clears
+  // at one edge of its window, which is a single edge once the access delay
+  // is calibrated.
+  int saturated_edges [$];
+  int clear_first [$];
+  int clear_last [$];
+  int saturation_reset_edge = 0;
 
   function automatic logic [63:0] expected_word(int block, int stream, int index);
     int base;
@@ -242,6 +256,8 @@
                        block, data[31:0], data[31:29], data[28:0], expected[31:0], expected[31:29], expected[28:0]));
       cost_cycle[costs_seen] = now - 1;
       costs_seen++;
+      last_cost_edge = now;
+      if (expected[28:0] == 29'h1FFF_FFFF) saturated_edges.push_back(now);
     end else if (data !== expected) begin
       fail($sformatf("block %0d %s beat %0d: %h, expected %h", block, stream_name(stream), out_beat[stream], data, expected));
     end
@@ -272,6 +288,8 @@
     data[1] = rec_data;
     data[2] = {32'b0, cost_data};
 
+    if (calibrating && calibration_edge < 0 && res_ready !== 1'b1) calibration_edge = now - 1;
+
     // RESIDUAL STREAM
     transfer = res_valid && res_ready === 1'b1;
     if (res_valid && res_ready !== 1'b1 && res_ready !== 1'b0 && !clk_reset_active)
@@ -401,6 +419,7 @@
           next_ready = 1'b0;
         end
       end
+      if (stream == 2 && cost_release_edge >= 0) next_ready = now + 1 == cost_release_edge;
       case (stream)
         0: lvl_ready <= next_ready;
         1: rec_ready <= next_ready;
@@ -413,8 +432,8 @@
       fail($sformatf("no beat in or out for %0d cycles with %0d blocks outstanding", HANG_CYCLES, order_count - position[0]));
       finish_run();
     end
-    if (now >= MAX_CYCLES) begin
-      fail($sformatf("run did not end within %0d cycles", MAX_CYCLES));
+    if (now >= cycle_limit) begin
+      fail($sformatf("run did not end within %0d cycles", cycle_limit));
       finish_run();
     end
   end
@@ -498,8 +517,22 @@
   // at a cfg_clk edge, else at the next edge.
   realtime cfg_end_time = -1.0;
 
+  // ACCESS TIMING
+  // access_delay is the number of clk edges from the cfg_clk edge that
+  // raises cfg_req to the edge at which the clk side performs the access,
+  // once calibrated. Accesses near a reset are not given an exact edge.
+  int cfg_raise_edge = 0;
+  int cfg_ack_edge = 0;
+  int access_delay = -1;
+  int settle_edge = 0;          // accesses raised before this edge may meet a reset
+
+  function automatic bit access_exact();
+    return access_delay >= 0 && cfg_raise_edge > settle_edge;
+  endfunction
+
   task automatic cfg_start(bit write, logic [11:0] addr, logic [31:0] data);
     if ($realtime != cfg_end_time) @(posedge cfg_clk);
+    cfg_raise_edge = now;
     cfg_req <= 1'b1;
     cfg_we <= write;
     cfg_addr <= addr;
@@ -509,6 +542,7 @@
   task automatic cfg_finish(output logic [31:0] rdata);
     do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
     ack_time = $realtime;
+    cfg_ack_edge = now;
     rdata = cfg_rdata;
     cfg_req <= 1'b0;
     cfg_we <= 1'($urandom);
@@ -523,6 +557,85 @@
     logic [31:0] unused;
     cfg_start(1'b1, addr, data);
     cfg_finish(unused);
+    if (addr == STATUS) note_clear();
+  endtask
+
+  // The edges at which the last access can have been performed.
+  function automatic void access_window(output int first, output int last);
+    if (access_exact()) begin
+      first = cfg_raise_edge + access_delay;
+      last = first;
+      if (first > cfg_ack_edge)
+        fail($sformatf("access raised at edge %0d acknowledged at edge %0d, before its calibrated edge %0d",
+                       cfg_raise_edge, cfg_ack_edge, first));
+    end else begin
+      first = cfg_raise_edge + 1;
+      last = cfg_ack_edge;
+    end
+  endfunction
+
+  function automatic void note_clear();
+    int first;
+    int last;
+    access_window(first, last);
+    clear_first.push_back(first);
+    clear_last.push_back(last);
+  endfunction
+
+  // Whether SATURATED can read 1 and 0 at an access performed at one of the
+  // edges first to last. A record and a clear at the same edge leave it set,
+  // and rst_n voids every record before it.
+  function automatic void saturated_range(int first, int last, output bit can_one, output bit can_zero);
+    can_one = 1'b0;
+    can_zero = 1'b0;
+    for (int edge_number = first; edge_number <= last; edge_number++) begin
+      int latest;
+      bit one;
+      latest = -1;
+      foreach (saturated_edges[index])
+        if (saturated_edges[index] > saturation_reset_edge && saturated_edges[index] < edge_number)
+          latest = saturated_edges[index];
+      if (latest < 0) begin
+        can_zero = 1'b1;
+        continue;
+      end
+      one = 1'b1;
+      foreach (clear_first[index]) begin
+        if (clear_first[index] > latest && clear_last[index] < edge_number) one = 1'b0;
+        if (clear_first[index] < edge_number && clear_last[index] > latest && latest + 1 < edge_number)
+          can_zero = 1'b1;
+      end
+      if (one) can_one = 1'b1;
+    end
+  endfunction
+
+  // Reads STATUS and checks SATURATED against the records and clears so
+  // far, and DRAINED and EMPTY where known. With exact set, the bit must
+  // have one possible value.
+  task automatic check_status(logic [1:0] low, bit low_known, bit exact, string what, output logic [31:0] value);
+    cfg_read(STATUS, value);
+    judge_status(value, low, low_known, exact, what);
+  endtask
+
+  function automatic void judge_status(logic [31:0] value, logic [1:0] low, bit low_known, bit exact, string what);
+    int first;
+    int last;
+    bit can_one;
+    bit can_zero;
+    access_window(first, last);
+    saturated_range(first, last, can_one, can_zero);
+    if (exact && can_one && can_zero)
+      fail($sformatf("%s: SATURATED may be 0 or 1 at edges %0d to %0d", what, first, last));
+    if (value[31:3] !== '0 || value[2] !== 1'b1 && value[2] !== 1'b0 || (low_known && value[1:0] !== low))
+      fail($sformatf("read of %s gave %h, expected %h", what, value, {29'd0, can_one, low}));
+    else if (value[2] ? !can_one : !can_zero)
+      fail($sformatf("read of %s gave %h, SATURATED %0d, expected %0d after %0d saturated records",
+                     what, value, value[2], can_one, saturated_edges.size()));
+  endfunction
+
+  task automatic expect_status(logic [1:0] low, string what);
+    logic [31:0] value;
+    check_status(low, 1'b1, 1'b1, what, value);
   endtask
 
   task automatic cfg_read(logic [11:0] addr, output logic [31:0] rdata);
@@ -672,7 +785,7 @@
     cfg_reset_active = 1'b0;
     check_read(ID, ID_VALUE, "ID");
     check_read(CTRL, 32'h1, "CTRL after reset");
-    check_read(STATUS, 32'h3, "STATUS after reset");
+    expect_status(2'b11, "STATUS after reset");
 
     // the first beat waits at the port while TABLE_LOAD is set
     stream_limit = 1;
@@ -687,7 +800,7 @@
     wait_outputs();
     if (position[2] != order_count)
       fail($sformatf("%0d cost records for %0d blocks", position[2], order_count));
-    check_read(STATUS, 32'h3, "STATUS at the end");
+    expect_status(2'b11, "STATUS at the end");
   endtask
 
   // TESTS
@@ -789,7 +902,7 @@
     cfg_write(STATUS, 32'h0);
     cfg_write(ID, 32'h0);
     cfg_write(12'h100, 32'hFFFF_FFFF);
-    check_read(STATUS, 32'h3, "STATUS after a write");
+    expect_status(2'b11, "STATUS after a write");
     check_read(ID, ID_VALUE, "ID after a write");
     check_read(12'h100, 32'h0, "an unused address after a write");
     shadow_qp = 'h2A;
@@ -818,21 +931,21 @@
     ready_percent = '{0, 0, 0};
     run_blocks(last, block_count, 0);
     clk_cycles(4);
-    check_read(STATUS, 32'h0, "STATUS with a block in the lanes");
+    expect_status(2'b00, "STATUS with a block in the lanes");
     begin
       logic [31:0] status;
       int polled;
       polled = now;
       do begin
-        cfg_read(STATUS, status);
-        if (status !== 32'h0 && status !== 32'h1)
+        check_status(2'b00, 1'b0, 1'b1, "STATUS while the last block is scored", status);
+        if (status[1:0] !== 2'b00 && status[1:0] !== 2'b01)
           fail($sformatf("STATUS reads %h while the last block is scored with its outputs stalled", status));
-      end while (status === 32'h0 && now - polled < 6000);
-      if (status !== 32'h1)
+      end while (status[1:0] === 2'b00 && now - polled < 6000);
+      if (status[1:0] !== 2'b01)
         fail($sformatf("STATUS still %h %0d cycles after the last block arrived", status, now - polled));
     end
     set_table_load();
-    check_read(STATUS, 32'h1, "STATUS after TABLE_LOAD with the outputs stalled");
+    expect_status(2'b01, "STATUS after TABLE_LOAD with the outputs stalled");
     clear_table_load();
     ready_percent = '{100, 100, 100};
     finish_checks();
@@ -869,6 +982,7 @@
     rst_n = 1'b0;
     reset_fall_time = $realtime;
     clk_reset_active = 1'b1;
+    settle_edge = MAX_CYCLES;
     clk_cycles(3);
     reset_flushes++;
     clk_reset_quiet = 1'b1;
@@ -885,6 +999,8 @@
     rst_n = 1'b1;
     reset_rise_time = $realtime;
     reset_rises++;
+    saturation_reset_edge = now;
+    settle_edge = now + 40;
     clk_cycles(3);
     clk_reset_quiet = 1'b0;
     clk_reset_active = 1'b0;
@@ -894,7 +1010,7 @@
   // goes in again, tables included.
   task automatic reload_after_reset(int block);
     check_read(CTRL, 32'h1, "CTRL after rst_n");
-    check_read(STATUS, 32'h3, "STATUS after rst_n");
+    expect_status(2'b11, "STATUS after rst_n");
     check_read(DROPPED, 32'h0, "DROPPED after rst_n");
     check_read(CAND_MASK, 32'h7F, "CAND_MASK after rst_n");
     shadow_mask = 'h7F;
@@ -1062,6 +1178,7 @@
         cfg_rst_n = 1'b0;
         cfg_req = 1'b0;
         cfg_reset_active = 1'b1;
+        settle_edge = MAX_CYCLES;
         cfg_cycles(3);
         cfg_reset_quiet = 1'b1;
         cfg_cycles(13 + $urandom_range(8));
@@ -1070,6 +1187,7 @@
         cfg_reset_quiet = 1'b0;
         cfg_reset_active = 1'b0;
         cfg_end_time = -1.0;
+        settle_edge = now + 40;
         $display("group %0d: cfg_rst_n low %0d cycles after TABLE_LOAD was issued, released at %0t",
                  group, delay, $realtime);
         check_read(QP, 32'(shadow_qp), "QP in the first cycle after cfg_rst_n");
@@ -1136,6 +1254,273 @@
     finish_checks();
   endtask
 
+  // SATURATION FLAG
+  // A write of CTRL with TABLE_LOAD = 1, made with intake open at a block
+  // boundary and no beat offered, shows its performing edge at the pins:
+  // res_ready is high at that edge and low from the next. Every access
+  // crosses the same request synchronizer, and cfg_clk is exactly four clk
+  // periods at a fixed phase, so the delay from the cfg_clk edge that raises
+  // cfg_req to that edge holds for STATUS accesses too. The same-edge reads
+  // of STATUS below confirm it from their own outcome.
+  task automatic calibrate_access();
+    logic [31:0] unused;
+    int delay;
+    while (!(res_ready === 1'b1 && !res_valid && beat == 0 && next_block == stream_limit)) @(posedge clk);
+    clk_cycles(4);
+    calibration_edge = -1;
+    calibrating = 1'b1;
+    cfg_start(1'b1, CTRL, 32'h1 | ($urandom & 32'hFFFF_FFFE));
+    cfg_finish(unused);
+    intake_closed = 1'b1;
+    calibrating = 1'b0;
+    delay = calibration_edge - cfg_raise_edge;
+    $display("TABLE_LOAD raised at edge %0d, res_ready high last at edge %0d, acknowledged at edge %0d",
+             cfg_raise_edge, calibration_edge, cfg_ack_edge);
+    if (calibration_edge < 0 || delay < 2 || calibration_edge > cfg_ack_edge)
+      fail($sformatf("res_ready did not fall within the TABLE_LOAD write (last high at edge %0d)", calibration_edge));
+    else if (access_delay >= 0 && delay != access_delay)
+      fail($sformatf("access delay %0d clk edges, %0d at the calibration before", delay, access_delay));
+    else
+      access_delay = delay;
+    clear_table_load();
+  endtask
+
+  function automatic bit waiting_record_saturated();
+    logic [63:0] record;
+    if (position[2] >= order_count) return 1'b0;
+    record = expected_word(order[position[2]], 2, 0);
+    return record[28:0] == 29'h1FFF_FFFF;
+  endfunction
+
+  // Raises cost_ready for the one edge target and checks that the waiting
+  // record transferred there.
+  task automatic release_record(int target);
+    int records_before;
+    records_before = costs_seen;
+    cost_release_edge = target;
+    while (now < target) @(posedge clk);
+    cost_release_edge = -1;
+    if (costs_seen != records_before + 1 || last_cost_edge != target)
+      fail($sformatf("cost record meant for edge %0d transferred at edge %0d", target, last_cost_edge));
+  endtask
+
+  // Waits, with cost_ready low, until a saturated record is offered.
+  // Records that do not saturate are let through on the way.
+  task automatic wait_saturated_record();
+    int waited;
+    waited = 0;
+    forever begin
+      while (cost_valid !== 1'b1 && waited < 4000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (cost_valid !== 1'b1) begin
+        fail($sformatf("no cost record offered within %0d cycles", waited));
+        return;
+      end
+      if (waiting_record_saturated()) return;
+      release_record(now + 2);
+    end
+  endtask
+
+  // STATUS while the swept blocks wait for the cost stream.
+  function automatic logic [1:0] swept_status();
+    return position[2] < order_count ? 2'b01 : 2'b11;
+  endfunction
+
+  // Lets swept blocks in until eight wait for the cost stream, which the
+  // cluster can hold scored, and waits until STATUS shows them drained.
+  int sweep_end = 0;
+
+  task automatic fill_sweep();
+    logic [31:0] value;
+    int polled;
+    stream_limit = position[2] + 8 < sweep_end ? position[2] + 8 : sweep_end;
+    while (sent_upto < stream_limit) @(posedge clk);
+    polled = now;
+    do check_status(2'b00, 1'b0, 1'b1, "STATUS while the swept blocks are scored", value);
+    while (value[1:0] !== swept_status() && now - polled < 8000);
+    if (value[1:0] !== swept_status())
+      fail($sformatf("STATUS reads %h with every swept block received", value));
+  endtask
+
+  // Software writes STATUS only after reading SATURATED = 1, so a waiting
+  // saturated record is let through first where the bit is clear.
+  task automatic read_saturated();
+    logic [31:0] value;
+    fill_sweep();
+    check_status(swept_status(), 1'b1, 1'b1, "STATUS before a clear", value);
+    if (value[2] === 1'b1) return;
+    wait_saturated_record();
+    release_record(now + 2);
+    check_status(swept_status(), 1'b1, 1'b1, "STATUS after a saturated record", value);
+    if (value[2] !== 1'b1) fail("SATURATED clear after a saturated record");
+  endtask
+
+  // A saturated record transfers offset edges after the edge at which the
+  // clk side performs a read of STATUS, cleared before. The read returns the
+  // bit from before its edge.
+  task automatic read_beside_record(int offset);
+    logic [31:0] value;
+    int target;
+    read_saturated();
+    cfg_write(STATUS, $urandom);
+    wait_saturated_record();
+    expect_status(2'b01, "STATUS after a clear with a saturated record waiting");
+    cfg_start(1'b0, STATUS, '0);
+    target = cfg_raise_edge + access_delay + offset;
+    fork
+      release_record(target);
+      cfg_finish(value);
+    join
+    judge_status(value, 2'b01, 1'b1, 1'b1, $sformatf("STATUS read %0d edges from a saturated record", offset));
+    if (value[2] !== (offset < 0))
+      fail($sformatf("read of STATUS with a saturated record %0d edges after it gave SATURATED %b", offset, value[2]));
+    expect_status(swept_status(), $sformatf("STATUS after a read %0d edges from a saturated record", offset));
+  endtask
+
+  // A saturated record transfers offset edges after the edge at which the
+  // clk side performs a write to STATUS. The later of the two decides, and
+  // the record wins at the same edge.
+  task automatic clear_beside_record(int offset);
+    logic [31:0] value;
+    logic [31:0] unused;
+    int target;
+    read_saturated();
+    wait_saturated_record();
+    cfg_start(1'b1, STATUS, $urandom);
+    target = cfg_raise_edge + access_delay + offset;
+    fork
+      release_record(target);
+      cfg_finish(unused);
+    join
+    note_clear();
+    check_status(swept_status(), 1'b1, 1'b1, $sformatf("STATUS after a clear %0d edges from a saturated record", offset),
+                 value);
+    if (value[2] !== (offset >= 0))
+      fail($sformatf("SATURATED is %b after a clear with a saturated record %0d edges after it", value[2], offset));
+  endtask
+
+  // cfg_rst_n alone. With records set, cost_ready is raised during the
+  // reset until a saturated record has transferred.
+  task automatic cfg_reset_pulse(bit records);
+    int saturations;
+    #(($urandom_range(999) + 1) * cfg_period_ns / 1000.0);
+    cfg_rst_n = 1'b0;
+    cfg_req = 1'b0;
+    cfg_reset_active = 1'b1;
+    settle_edge = MAX_CYCLES;
+    cfg_cycles(3);
+    cfg_reset_quiet = 1'b1;
+    saturations = saturated_edges.size();
+    if (records) ready_percent[2] = 100;
+    cfg_cycles(13 + $urandom_range(8));
+    if (records) begin
+      while (saturated_edges.size() == saturations && now < cycle_limit) @(posedge clk);
+      ready_percent[2] = 0;
+    end
+    #(($urandom_range(999) + 1) * cfg_period_ns / 1000.0);
+    cfg_rst_n = 1'b1;
+    cfg_reset_quiet = 1'b0;
+    cfg_reset_active = 1'b0;
+    cfg_end_time = -1.0;
+    settle_edge = now + 40;
+  endtask
+
+  task automatic test_saturate();
+    logic [31:0] value;
+    int rises;
+    int sweep_first;
+    int cleared;
+    int clears;
+
+    sweep_first = int'(counts[4]);
+    sweep_end = sweep_first + int'(counts[5]);
+    cycle_limit = 80000;
+    apply_config(0);
+    calibrate_access();
+    check_status(2'b00, 1'b0, 1'b1, "STATUS before the first saturated record", value);
+    if (value[2] !== 1'b0) fail("SATURATED set before the first saturated record");
+
+    // traffic until the first saturated record
+    gap_percent = 5;
+    ready_percent = '{90, 90, 75};
+    stream_limit = sweep_first;
+    while (saturated_edges.size() == 0) @(posedge clk);
+    check_status(2'b00, 1'b0, 1'b1, "STATUS after the first saturated record", value);
+    if (value[2] !== 1'b1) fail("SATURATED clear after the first saturated record");
+
+    // clears in traffic, each after a read of SATURATED = 1 and followed by
+    // a read
+    cleared = 0;
+    clears = 0;
+    while (clears < 8 && position[2] < sweep_first - 1) begin
+      clk_cycles($urandom_range(200));
+      check_status(2'b00, 1'b0, 1'b1, "STATUS in traffic", value);
+      if (value[2] === 1'b1) begin
+        cfg_write(STATUS, $urandom);
+        check_status(2'b00, 1'b0, 1'b1, "STATUS after a clear in traffic", value);
+        clears++;
+        if (value[2] === 1'b0) cleared++;
+      end
+    end
+    $display("%0d clears in traffic, %0d of them read back SATURATED = 0", clears, cleared);
+    if (clears < 5) fail($sformatf("only %0d clears in traffic", clears));
+    while (sent_upto < sweep_first) @(posedge clk);
+    wait_outputs();
+    ready_percent = '{100, 100, 100};
+
+    // records beside reads and clears of STATUS, every block of the sweep
+    // scored and held by the cost stream
+    calibrate_access();
+    gap_percent = 0;
+    ready_percent[2] = 0;
+    for (int offset = -1; offset <= 1; offset++) read_beside_record(offset);
+    for (int offset = 0; offset <= 2; offset++) clear_beside_record(offset);
+    clear_beside_record(-1);
+    clear_beside_record(-2);
+
+    // rst_n alone in traffic, with SATURATED set
+    gap_percent = 5;
+    ready_percent = '{90, 90, 75};
+    stream_limit = block_count;
+    while (started_upto < sweep_end + 4) @(posedge clk);
+    check_status(2'b00, 1'b0, 1'b1, "STATUS before rst_n", value);
+    if (value[2] !== 1'b1) fail("SATURATED clear before rst_n");
+    rises = reset_rises;
+    fork
+      clk_reset_pulse(30 + $urandom_range(30));
+      begin
+        while (reset_rises == rises) #(0.01);
+        cfg_end_time = -1.0;
+        check_read(STATUS, 32'h3, "STATUS in the first cycle after rst_n");
+      end
+    join
+    check_read(LAMBDA, 32'h0, "LAMBDA after rst_n");
+    shadow_lambda = 0;
+    reload_after_reset(stream_base);
+
+    // cfg_rst_n alone in traffic, SATURATED set and records held
+    while (saturated_edges.size() == 0 || saturated_edges[$] <= saturation_reset_edge) @(posedge clk);
+    ready_percent[2] = 0;
+    clk_cycles(8);
+    cfg_reset_pulse(1'b0);
+    check_status(2'b00, 1'b0, 1'b1, "STATUS in the first cycle after cfg_rst_n", value);
+    if (value[2] !== 1'b1) fail("SATURATED clear after cfg_rst_n");
+
+    // and again with SATURATED clear and a saturated record during the reset
+    wait_saturated_record();
+    cfg_write(STATUS, $urandom);
+    check_status(2'b00, 1'b0, 1'b1, "STATUS after a clear with records held", value);
+    if (value[2] !== 1'b0) fail("SATURATED set after a clear with records held");
+    cfg_reset_pulse(1'b1);
+    check_status(2'b00, 1'b0, 1'b1, "STATUS in the first cycle after cfg_rst_n", value);
+    if (value[2] !== 1'b1) fail("SATURATED clear after a saturated record during cfg_rst_n");
+    ready_percent = '{100, 100, 100};
+    while (sent_upto < block_count) @(posedge clk);
+    finish_checks();
+  endtask
+
   initial begin
     logic [31:0] value;
     if (!$value$plusargs("test=%s", test)) test = "workload";
@@ -1143,16 +1528,16 @@
     void'($urandom(seed));
 
     counts = '{default: '0};
-    $readmemh($sformatf("tests/cases/top/%s_count.hex", case_name()), counts);
+    $readmemh($sformatf("%s/%s_count.hex", case_folder(), case_name()), counts);
     block_count = int'(counts[1]);
     two_sets = counts[2] == 2;
     if (counts[0] !== MAGIC || block_count < 1 || block_count > MAX_BLOCKS) begin
       fail($sformatf("no usable case files for test %s", test));
       finish_run();
     end
-    $readmemh($sformatf("tests/cases/top/%s_blocks.hex", case_name()), blocks);
-    $readmemh($sformatf("tests/cases/top/%s_expect.hex", case_name()), expect_main);
-    if (two_sets) $readmemh($sformatf("tests/cases/top/%s_expect_alt.hex", case_name()), expect_alt);
+    $readmemh($sformatf("%s/%s_blocks.hex", case_folder(), case_name()), blocks);
+    $readmemh($sformatf("%s/%s_expect.hex", case_folder(), case_name()), expect_main);
+    if (two_sets) $readmemh($sformatf("%s/%s_expect_alt.hex", case_folder(), case_name()), expect_alt);
     for (int set = 0; set < TABLE_SETS; set++)
       $readmemh($sformatf("tests/cases/top/tables_%0d.hex", set), tables, set * TABLE_WORDS, (set + 1) * TABLE_WORDS - 1);
     if ($isunknown(blocks[block_count * BLOCK_WORDS - 1]) || $isunknown(expect_main[block_count * EXPECT_WORDS - 1]) ||
@@ -1177,6 +1562,7 @@
       "reload":     test_reload();
       "reset_clk":  test_reset_clk();
       "reset_cfg":  test_reset_cfg();
+      "saturate":   test_saturate();
       default:      fail($sformatf("unknown test %s", test));
     endcase
     summary();
@@ -1188,4 +1574,10 @@
     return test;
   endfunction
 
+  // Runs of the metal revision have their cases apart, and share the tables.
+  function automatic string case_folder();
+    if (test == "saturate") return "tests/cases/eco";
+    return "tests/cases/top";
+  endfunction
+
 endmodule
