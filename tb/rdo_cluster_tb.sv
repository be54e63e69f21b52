`timescale 1ns/1ps

// Self-checking testbench of the cluster at its pins.
module rdo_cluster_tb;

  localparam int BLOCK_WORDS  = 17;
  localparam int EXPECT_WORDS = 33;
  localparam int MAX_BLOCKS   = 128;
  localparam int TABLE_WORDS  = 1056;
  localparam int TABLE_SETS   = 4;
  localparam int MAX_CYCLES   = 600000;
  localparam int HANG_CYCLES  = 30000;
  localparam int STREAMS      = 3;
  localparam real BLOCK_CYCLES = 224.0;
  localparam logic [31:0] MAGIC = 32'h5244_4F54;

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] QP          = 12'h001;
  localparam logic [11:0] LAMBDA      = 12'h002;
  localparam logic [11:0] CAND_MASK   = 12'h003;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] DROPPED     = 12'h005;
  localparam logic [11:0] ID          = 12'h006;
  localparam logic [11:0] RATE_BASE   = 12'h200;
  localparam logic [11:0] KERNEL_BASE = 12'h400;
  localparam logic [31:0] ID_VALUE    = 32'h5244_4F02;

  // CLOCKS
  // The register clock starts at an odd offset so that its edges never meet
  // those of clk.
  real  period_ns = 1.25;
  real  cfg_period_ns = 5.0;
  real  cfg_phase_ns = 0.37;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  string test;
  int    seed;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cfg_phase_ns = 0.11 + 0.23 * (seed % 17);
    #(cfg_phase_ns);
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // CLUSTER
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        res_valid = 1'b0;
  logic        res_ready;
  logic [63:0] res_data = '0;
  logic        lvl_valid;
  logic        lvl_ready = 1'b0;
  logic [63:0] lvl_data;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic [63:0] rec_data;
  logic        cost_valid;
  logic        cost_ready = 1'b0;
  logic [31:0] cost_data;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [19:0] scan_out;
  logic        test_mode = 1'b0;

  rdo_cluster dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .lvl_valid  (lvl_valid),
    .lvl_ready  (lvl_ready),
    .lvl_data   (lvl_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .cost_valid (cost_valid),
    .cost_ready (cost_ready),
    .cost_data  (cost_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (20'b0),
    .scan_out   (scan_out)
  );

  // CASE FILES
  logic [63:0] blocks [MAX_BLOCKS * BLOCK_WORDS];
  logic [63:0] expect_main [MAX_BLOCKS * EXPECT_WORDS];
  logic [63:0] expect_alt [MAX_BLOCKS * EXPECT_WORDS];
  logic [31:0] tables [TABLE_SETS * TABLE_WORDS];
  logic [31:0] counts [8];
  int    block_count;
  bit    two_sets;

  function automatic int block_beats(int block);
    return blocks[block * BLOCK_WORDS][44] ? 16 : 4;
  endfunction

  function automatic logic [63:0] block_config(int block);
    return blocks[block * BLOCK_WORDS + 16];
  endfunction

  function automatic int config_set(logic [63:0] config_word);
    return int'(config_word[43:40]);
  endfunction

  // CHECKS
  int errors = 0;

  // Some simulators stop at the first $error, so the verdict goes out first.
  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL");
    $error("%s", what);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // CONTROLS SET BY THE SEQUENCER
  int  stream_limit = 0;        // blocks below this may start
  int  stream_base = 0;         // first block after a reset of clk
  int  stream_restarts = 0;     // requests to restart the stream at stream_base
  int  gap_percent = 0;         // chance of a bubble before a beat
  int  pause_block = -1;        // hold back beat pause_beat of this block
  int  pause_beat = 0;
  int  ready_percent [STREAMS] = '{100, 100, 100};
  int  stall_stream = -1;       // stream whose ready follows long stalls
  bit  stall_hold = 1'b0;       // keeps that stream's ready low
  int  stall_low_min = 150;
  int  stall_low_max = 600;
  int  cycle_limit = MAX_CYCLES;
  bit  intake_closed = 1'b1;    // TABLE_LOAD is known to be set and drained, or clk is in reset
  int  table_epoch = 0;         // completed table loads that changed the expectation
  bit  clk_reset_active = 1'b0; // rst_n is low or was low a few cycles ago
  bit  clk_reset_quiet = 1'b0;  // the synchronized rst_n is surely asserted
  bit  powering_up = 1'b1;      // outputs mean nothing before the first reset acts
  int  reset_flushes = 0;
  int  reset_rises = 0;
  bit  stall_order_check = 1'b0;

  // STATE OF THE CLK PROCESS
  int now = 0;
  int next_block = 0;
  int beat = 0;
  int beats_in = 0;
  int started_upto = 0;         // one past the last block whose first beat transferred
  int sent_upto = 0;            // one past the last block fully received
  int order [MAX_BLOCKS];       // blocks in the order of their first beats
  int order_count = 0;
  int block_epoch [MAX_BLOCKS];
  int first_beat_cycle [MAX_BLOCKS] = '{default: -1};
  int last_beat_cycle [MAX_BLOCKS] = '{default: -1};
  int position [STREAMS] = '{0, 0, 0};  // blocks fully out on each stream, as an index into order
  int out_beat [STREAMS] = '{0, 0, 0};
  int cost_cycle [MAX_BLOCKS];
  int costs_seen = 0;
  int beats_out [STREAMS] = '{0, 0, 0};
  int last_progress = 0;
  int restarts_done = 0;
  int flushes_done = 0;
  int first_transfer_after_restart = -1;
  int stall_left = 0;
  bit stall_low = 1'b0;
  int stall_length = 0;
  int stall_aim = -1;           // next low window starts at any beat (-1), a first (0) or a last beat (1)
  int hold_last_percent = 0;    // chance that a flowing stream holds a block's last beat
  int hold_left [STREAMS] = '{0, 0, 0};
  int hold_block [STREAMS] = '{-1, -1, -1};
  int stall_windows = 0;
  int stall_checks = 0;
  bit lead_reported = 1'b0;
  logic [STREAMS-1:0] held_valid = '0;   // valid and not ready in the cycle just ended
  logic [63:0]        held_data [STREAMS];
  int cost_release_edge = -1;   // cost_ready high at this edge alone
  int last_cost_edge = -1;
  bit calibrating = 1'b0;
  int calibration_edge = -1;    // last edge with res_ready high after a TABLE_LOAD write

  // SATURATED AS EXPECTED
  // Edges are counts of clk rising edges, as in now. A STATUS write clears
  // at one edge of its window, which is a single edge once the access delay
  // is calibrated.
  int saturated_edges [$];
  int clear_first [$];
  int clear_last [$];
  int saturation_reset_edge = 0;

  function automatic logic [63:0] expected_word(int block, int stream, int index);
    int base;
    base = block * EXPECT_WORDS;
    if (two_sets && block_epoch[block] % 2 == 1) begin
      case (stream)
        0: return expect_alt[base + 1 + index];
        1: return expect_alt[base + 17 + index];
        default: return {32'b0, expect_alt[base][31:0]};
      endcase
    end
    case (stream)
      0: return expect_main[base + 1 + index];
      1: return expect_main[base + 17 + index];
      default: return {32'b0, expect_main[base][31:0]};
    endcase
  endfunction

  function automatic string stream_name(int stream);
    case (stream)
      0: return "lvl";
      1: return "rec";
      default: return "cost";
    endcase
  endfunction

  // One beat seen on an output stream.
  function automatic void take_output(int stream, logic [63:0] data);
    int block;
    int length;
    logic [63:0] expected;
    if (position[stream] >= order_count) begin
      fail($sformatf("%s beat %h in cycle %0d with no block outstanding", stream_name(stream), data, now - 1));
      return;
    end
    block = order[position[stream]];
    length = stream == 2 ? 1 : block_beats(block);
    if (last_beat_cycle[block] < 0 || last_beat_cycle[block] >= now - 1)
      fail($sformatf("%s beat of block %0d in cycle %0d before the block was received", stream_name(stream), block, now - 1));
    expected = expected_word(block, stream, out_beat[stream]);
    if (stream == 2) begin
      if (data[31:0] !== expected[31:0])
        fail($sformatf("block %0d cost record %h (winner %0d, cost %0d), expected %h (winner %0d, cost %0d)",
                       block, data[31:0], data[31:29], data[28:0], expected[31:0], expected[31:29], expected[28:0]));
      cost_cycle[costs_seen] = now - 1;
      costs_seen++;
      last_cost_edge = now;
      if (expected[28:0] == 29'h1FFF_FFFF) saturated_edges.push_back(now);
    end else if (data !== expected) begin
      fail($sformatf("block %0d %s beat %0d: %h, expected %h", block, stream_name(stream), out_beat[stream], data, expected));
    end
    beats_out[stream]++;
    last_progress = now;
    if (out_beat[stream] == length - 1) begin
      out_beat[stream] = 0;
      position[stream]++;
    end else begin
      out_beat[stream]++;
    end
  endfunction

  // CLK PROCESS
  // Drives the residual stream and the output readies at rising edges of
  // clk and samples every clk output there.
  always @(posedge clk) begin : clk_process
    logic [STREAMS-1:0] valid;
    logic [STREAMS-1:0] ready;
    logic [63:0] data [STREAMS];
    bit transfer;

    now++;
    if (now == 1) void'($urandom(seed + 1));
    valid = {cost_valid, rec_valid, lvl_valid};
    ready = {cost_ready, rec_ready, lvl_ready};
    data[0] = lvl_data;
    data[1] = rec_data;
    data[2] = {32'b0, cost_data};

    if (calibrating && calibration_edge < 0 && res_ready !== 1'b1) calibration_edge = now - 1;

    // RESIDUAL STREAM
    transfer = res_valid && res_ready === 1'b1;
    if (res_valid && res_ready !== 1'b1 && res_ready !== 1'b0 && !clk_reset_active)
      fail($sformatf("res_ready is %b in cycle %0d", res_ready, now - 1));
    if (transfer) begin
      if (intake_closed)
        fail($sformatf("beat %0d of block %0d taken in cycle %0d while intake must be closed", beat, next_block, now - 1));
      if (beat == 0) begin
        order[order_count] = next_block;
        order_count++;
        block_epoch[next_block] = table_epoch;
        first_beat_cycle[next_block] = now - 1;
        started_upto = next_block + 1;
        if (first_transfer_after_restart < 0) first_transfer_after_restart = now - 1;
      end
      beats_in++;
      last_progress = now;
      if (beat == block_beats(next_block) - 1) begin
        last_beat_cycle[next_block] = now - 1;
        sent_upto = next_block + 1;
        next_block++;
        beat = 0;
      end else begin
        beat++;
      end
    end

    // A restart drops the block being sent; the sequencer asks for it only
    // while res_ready is held low.
    if (restarts_done != stream_restarts) begin
      next_block = stream_base;
      beat = 0;
      restarts_done++;
      first_transfer_after_restart = -1;
      transfer = 1'b1;
    end

    if (res_valid && !transfer) begin
      // hold the beat until it transfers
    end else if (next_block < stream_limit && next_block < block_count &&
                 !(next_block == pause_block && beat == pause_beat) && !chance(gap_percent)) begin
      res_valid <= 1'b1;
      res_data <= blocks[next_block * BLOCK_WORDS + beat];
    end else begin
      res_valid <= 1'b0;
      res_data <= {$urandom, $urandom};
    end

    // OUTPUT STREAMS
    if (reset_flushes != flushes_done) begin
      // rst_n has reached the logic: every block started so far is dropped
      for (int stream = 0; stream < STREAMS; stream++) begin
        position[stream] = order_count;
        out_beat[stream] = 0;
      end
      held_valid = '0;
      flushes_done++;
    end
    if (clk_reset_quiet && res_ready !== 1'b0)
      fail($sformatf("res_ready is %b in cycle %0d during reset", res_ready, now - 1));
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (clk_reset_quiet) begin
        held_valid[stream] = 1'b0;
        if (valid[stream] !== 1'b0)
          fail($sformatf("%s_valid is %b in cycle %0d during reset", stream_name(stream), valid[stream], now - 1));
      end else if (clk_reset_active) begin
        held_valid[stream] = 1'b0;
        if (!powering_up && valid[stream] === 1'b1 && ready[stream]) take_output(stream, data[stream]);
      end else if (valid[stream] !== 1'b0 && valid[stream] !== 1'b1) begin
        fail($sformatf("%s_valid is %b in cycle %0d", stream_name(stream), valid[stream], now - 1));
      end else begin
        if (held_valid[stream] && (valid[stream] !== 1'b1 || data[stream] !== held_data[stream]))
          fail($sformatf("%s beat changed or withdrawn before its transfer in cycle %0d", stream_name(stream), now - 1));
        if (valid[stream] && ready[stream]) take_output(stream, data[stream]);
        held_valid[stream] = valid[stream] && !ready[stream];
        held_data[stream] = data[stream];
      end
    end

    // No stream runs ahead of another by more than one 8x8 block, so none
    // starts a block before every stream has finished the block before.
    if (stall_order_check && stall_stream >= 0 && !clk_reset_active && !lead_reported) begin
      for (int ahead = 0; ahead < STREAMS; ahead++) begin
        for (int behind = 0; behind < STREAMS; behind++) begin
          if (ahead != behind && !lead_reported &&
              (position[ahead] > position[behind] + 1 ||
               (position[ahead] == position[behind] + 1 && out_beat[ahead] > 0)))
          begin
            fail($sformatf("%s is at block %0d beat %0d while %s%s is at block %0d beat %0d",
                           stream_name(ahead), position[ahead], out_beat[ahead],
                           stall_label(behind), stream_name(behind), position[behind], out_beat[behind]));
            lead_reported = 1'b1;
          end
        end
      end
    end

    // READIES
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic next_ready;
      next_ready = chance(ready_percent[stream]);
      if (stream == stall_stream && stall_hold) begin
        next_ready = 1'b0;
      end else if (stream == stall_stream && stall_left == 0 && !stall_low && !stall_aim_reached()) begin
        next_ready = 1'b1;
      end else if (stream == stall_stream) begin
        if (stall_left == 0) begin
          if (stall_low) begin
            stall_windows++;
            check_stall_window(valid[stream]);
          end
          stall_low = !stall_low;
          stall_left = stall_low ? stall_low_min + $urandom_range(stall_low_max - stall_low_min) : 1 + $urandom_range(30);
          stall_length = stall_left;
          if (!stall_low) stall_aim = stall_windows % 3 == 0 ? 1 : int'($urandom_range(2)) - 1;
        end
        stall_left--;
        next_ready = !stall_low;
      end else if (hold_left[stream] > 0) begin
        hold_left[stream]--;
        next_ready = 1'b0;
      end else if (hold_last_percent > 0 && position[stream] < order_count && hold_block[stream] != position[stream] &&
                   out_beat[stream] == stream_beats(stream) - 1) begin
        hold_block[stream] = position[stream];
        if (chance(hold_last_percent)) begin
          hold_left[stream] = 19 + $urandom_range(30);
          next_ready = 1'b0;
        end
      end
      if (stream == 2 && cost_release_edge >= 0) next_ready = now + 1 == cost_release_edge;
      case (stream)
        0: lvl_ready <= next_ready;
        1: rec_ready <= next_ready;
        default: cost_ready <= next_ready;
      endcase
    end

    // WATCHDOG
    if (order_count > position[0] && now - last_progress > HANG_CYCLES) begin
      fail($sformatf("no beat in or out for %0d cycles with %0d blocks outstanding", HANG_CYCLES, order_count - position[0]));
      finish_run();
    end
    if (now >= cycle_limit) begin
      fail($sformatf("run did not end within %0d cycles", cycle_limit));
      finish_run();
    end
  end

  function automatic string stall_label(int stream);
    if (stream == stall_stream) return "stalled ";
    return "";
  endfunction

  function automatic int stream_beats(int stream);
    return stream == 2 ? 1 : block_beats(order[position[stream]]);
  endfunction

  // A low window aimed at a block's last beat starts with the stalled stream
  // holding that beat, when the others could take the next block too soon.
  function automatic bit stall_aim_reached();
    if (stall_aim < 0) return 1'b1;
    if (position[stall_stream] >= order_count) return 1'b0;
    return out_beat[stall_stream] == (stall_aim == 0 ? 0 : stream_beats(stall_stream) - 1);
  endfunction

  // At the end of a long stall the others must have taken exactly the block
  // that the stalled stream holds, once that block has had time to be scored,
  // and the stalled stream must offer its beat although its ready is low.
  function automatic void check_stall_window(logic stalled_valid);
    int held;
    if (!stall_order_check) return;
    if (position[stall_stream] >= order_count) return;
    held = order[position[stall_stream]];
    if (last_beat_cycle[held] < 0 || now - last_beat_cycle[held] < 2000) return;
    stall_checks++;
    if (stalled_valid !== 1'b1)
      fail($sformatf("%s_valid is %b at the end of a stall of %0d cycles with block %0d scored",
                     stream_name(stall_stream), stalled_valid, stall_length, held));
    for (int other = 0; other < STREAMS; other++)
      if (other != stall_stream && (position[other] != position[stall_stream] + 1 || out_beat[other] != 0))
        fail($sformatf("after a stall of %0d cycles %s has %0d blocks out and stalled %s %0d",
                       stall_length, stream_name(other), position[other], stream_name(stall_stream),
                       position[stall_stream]));
  endfunction

  // REGISTER PORT MONITOR
  int   cfg_now = 0;
  logic cfg_req_before = 1'b0;
  logic cfg_ack_before = 1'b0;
  logic [31:0] cfg_rdata_before;
  bit   cfg_reset_active = 1'b0;
  bit   cfg_reset_quiet = 1'b0;
  int   acks_seen = 0;

  always @(posedge cfg_clk) begin : cfg_monitor
    cfg_now++;
    if (cfg_reset_quiet && cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack is %b at %0t during cfg reset", cfg_ack, $realtime));
    if (!cfg_reset_active) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        fail($sformatf("cfg_ack is %b at %0t", cfg_ack, $realtime));
      if (cfg_ack === 1'b1 && !cfg_ack_before && !cfg_req_before)
        fail($sformatf("cfg_ack rose at %0t with no request", $realtime));
      if (cfg_ack === 1'b1 && cfg_ack_before && cfg_rdata !== cfg_rdata_before)
        fail($sformatf("cfg_rdata changed while cfg_ack was high at %0t", $realtime));
      if (cfg_ack === 1'b0 && cfg_ack_before && cfg_req_before)
        fail($sformatf("cfg_ack fell at %0t before cfg_req", $realtime));
      if (cfg_ack === 1'b1 && !cfg_ack_before) acks_seen++;
    end
    cfg_req_before = cfg_req;
    cfg_ack_before = cfg_ack === 1'b1;
    cfg_rdata_before = cfg_rdata;
  end

  // REGISTER ACCESSES
  int   shadow_qp = 0;
  int   shadow_lambda = 0;
  int   shadow_mask = 'h7F;
  bit   table_known [TABLE_WORDS];
  logic [31:0] table_shadow [TABLE_WORDS];
  int   access_count = 0;
  real  ack_time;

  // The request is raised at once when the previous access has just ended
  // at a cfg_clk edge, else at the next edge.
  realtime cfg_end_time = -1.0;

  // ACCESS TIMING
  // access_delay is the number of clk edges from the cfg_clk edge that
  // raises cfg_req to the edge at which the clk side performs the access,
  // once calibrated. Accesses near a reset are not given an exact edge.
  int cfg_raise_edge = 0;
  int cfg_ack_edge = 0;
  int access_delay = -1;
  int settle_edge = 0;          // accesses raised before this edge may meet a reset

  function automatic bit access_exact();
    return access_delay >= 0 && cfg_raise_edge > settle_edge;
  endfunction

  task automatic cfg_start(bit write, logic [11:0] addr, logic [31:0] data);
    if ($realtime != cfg_end_time) @(posedge cfg_clk);
    cfg_raise_edge = now;
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= addr;
    cfg_wdata <= write ? data : $urandom;
  endtask

  task automatic cfg_finish(output logic [31:0] rdata);
    do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
    ack_time = $realtime;
    cfg_ack_edge = now;
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    cfg_we <= 1'($urandom);
    cfg_addr <= 12'($urandom);
    cfg_wdata <= $urandom;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
    cfg_end_time = $realtime;
    access_count++;
  endtask

  task automatic cfg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    cfg_start(1'b1, addr, data);
    cfg_finish(unused);
    if (addr == STATUS) note_clear();
  endtask

  // The edges at which the last access can have been performed.
  function automatic void access_window(output int first, output int last);
    if (access_exact()) begin
      first = cfg_raise_edge + access_delay;
      last = first;
      if (first > cfg_ack_edge)
        fail($sformatf("access raised at edge %0d acknowledged at edge %0d, before its calibrated edge %0d",
                       cfg_raise_edge, cfg_ack_edge, first));
    end else begin
      first = cfg_raise_edge + 1;
      last = cfg_ack_edge;
    end
  endfunction

  function automatic void note_clear();
    int first;
    int last;
    access_window(first, last);
    clear_first.push_back(first);
    clear_last.push_back(last);
  endfunction

  // Whether SATURATED can read 1 and 0 at an access performed at one of the
  // edges first to last. A record and a clear at the same edge leave it set,
  // and rst_n voids every record before it.
  function automatic void saturated_range(int first, int last, output bit can_one, output bit can_zero);
    can_one = 1'b0;
    can_zero = 1'b0;
    for (int edge_number = first; edge_number <= last; edge_number++) begin
      int latest;
      bit one;
      latest = -1;
      foreach (saturated_edges[index])
        if (saturated_edges[index] > saturation_reset_edge && saturated_edges[index] < edge_number)
          latest = saturated_edges[index];
      if (latest < 0) begin
        can_zero = 1'b1;
        continue;
      end
      one = 1'b1;
      foreach (clear_first[index]) begin
        if (clear_first[index] > latest && clear_last[index] < edge_number) one = 1'b0;
        if (clear_first[index] < edge_number && clear_last[index] > latest && latest + 1 < edge_number)
          can_zero = 1'b1;
      end
      if (one) can_one = 1'b1;
    end
  endfunction

  // Reads STATUS and checks SATURATED against the records and clears so
  // far, and DRAINED and EMPTY where known. With exact set, the bit must
  // have one possible value.
  task automatic check_status(logic [1:0] low, bit low_known, bit exact, string what, output logic [31:0] value);
    cfg_read(STATUS, value);
    judge_status(value, low, low_known, exact, what);
  endtask

  function automatic void judge_status(logic [31:0] value, logic [1:0] low, bit low_known, bit exact, string what);
    int first;
    int last;
    bit can_one;
    bit can_zero;
    access_window(first, last);
    saturated_range(first, last, can_one, can_zero);
    if (exact && can_one && can_zero)
      fail($sformatf("%s: SATURATED may be 0 or 1 at edges %0d to %0d", what, first, last));
    if (value[31:3] !== '0 || value[2] !== 1'b1 && value[2] !== 1'b0 || (low_known && value[1:0] !== low))
      fail($sformatf("read of %s gave %h, expected %h", what, value, {29'd0, can_one, low}));
    else if (value[2] ? !can_one : !can_zero)
      fail($sformatf("read of %s gave %h, SATURATED %0d, expected %0d after %0d saturated records",
                     what, value, value[2], can_one, saturated_edges.size()));
  endfunction

  task automatic expect_status(logic [1:0] low, string what);
    logic [31:0] value;
    check_status(low, 1'b1, 1'b1, what, value);
  endtask

  task automatic cfg_read(logic [11:0] addr, output logic [31:0] rdata);
    cfg_start(1'b0, addr, '0);
    cfg_finish(rdata);
  endtask

  task automatic check_read(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read(addr, value);
    if (value !== expected)
      fail($sformatf("read of %s (0x%03h) gave %h, expected %h", what, addr, value, expected));
  endtask

  task automatic set_table_load();
    cfg_write(CTRL, 32'h1 | ($urandom & 32'hFFFF_FFFE));
    intake_closed = 1'b1;
    if (res_ready === 1'b1) begin
      @(posedge clk);
      if (res_ready === 1'b1) fail($sformatf("res_ready high at %0t after TABLE_LOAD was acknowledged", $realtime));
    end
  endtask

  task automatic clear_table_load();
    cfg_start(1'b1, CTRL, $urandom & 32'hFFFF_FFFE);
    intake_closed = 1'b0;
    begin
      logic [31:0] unused;
      cfg_finish(unused);
    end
  endtask

  // Writes the table words that the case uses and the cluster may not hold.
  task automatic write_tables(int set);
    logic [31:0] use_mask;
    use_mask = counts[3];
    for (int entry = 0; entry < TABLE_WORDS; entry++) begin
      int address;
      bit needed;
      logic [31:0] value;
      if (entry < 32) begin
        needed = 1'b1;
      end else begin
        address = (entry - 32) >> 2;
        needed = use_mask[2 * ((address >> 5) >> 1) + ((address & 3) != 3)];
      end
      value = tables[set * TABLE_WORDS + entry];
      if (needed && !(table_known[entry] && table_shadow[entry] === value)) begin
        cfg_write(entry < 32 ? RATE_BASE + 12'(entry) : KERNEL_BASE + 12'(entry - 32), value);
        table_known[entry] = 1'b1;
        table_shadow[entry] = value;
      end
    end
  endtask

  int loaded_set = -1;

  task automatic load_tables(int set);
    set_table_load();
    write_tables(set);
    loaded_set = set;
    clear_table_load();
  endtask

  // Writes what block's configuration changes. The stream must be held at
  // the block boundary.
  task automatic apply_config(int block);
    logic [63:0] config_word;
    config_word = block_config(block);
    if (int'(config_word[5:0]) != shadow_qp) begin
      shadow_qp = int'(config_word[5:0]);
      cfg_write(QP, {26'($urandom), config_word[5:0]});
    end
    if (int'(config_word[31:8]) != shadow_lambda) begin
      shadow_lambda = int'(config_word[31:8]);
      cfg_write(LAMBDA, {8'($urandom), config_word[31:8]});
    end
    if (int'({config_word[38:33], 1'b1}) != shadow_mask) begin
      shadow_mask = int'({config_word[38:33], 1'b1});
      cfg_write(CAND_MASK, {25'($urandom), config_word[38:32]});
    end
    if (config_set(config_word) != loaded_set) load_tables(config_set(config_word));
  endtask

  function automatic bit same_config(int first, int second);
    return block_config(first) == block_config(second);
  endfunction

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Sends blocks first to last-1, writing each change of configuration with
  // the stream held at the boundary. With mid_block set, some writes start
  // while the previous block is still arriving.
  task automatic run_blocks(int first, int last, int mid_percent);
    int stop;
    for (int block = first; block < last; block = stop) begin
      apply_config(block);
      stop = block + 1;
      while (stop < last && same_config(stop, block)) stop++;
      stream_limit = stop;
      if (stop < last) begin
        if (chance(mid_percent)) begin
          while (started_upto < stop) @(posedge clk);
          clk_cycles($urandom_range(3));
        end else begin
          while (sent_upto < stop) @(posedge clk);
          clk_cycles($urandom_range(200));
        end
      end
    end
    while (sent_upto < last) @(posedge clk);
  endtask

  task automatic wait_outputs();
    while (position[0] < order_count || position[1] < order_count || position[2] < order_count) @(posedge clk);
    clk_cycles(20);
  endtask

  // Reset of both domains at power-up, then the reset values.
  task automatic power_up();
    intake_closed = 1'b1;
    clk_reset_active = 1'b1;
    cfg_reset_active = 1'b1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    clk_cycles(4);
    clk_reset_quiet = 1'b1;
    powering_up = 1'b0;
    cfg_cycles(4);
    cfg_reset_quiet = 1'b1;
    clk_cycles(40);
    #(0.31);
    rst_n = 1'b1;
    #(1.7);
    cfg_rst_n = 1'b1;
    clk_cycles(4);
    clk_reset_quiet = 1'b0;
    clk_reset_active = 1'b0;
    cfg_reset_quiet = 1'b0;
    cfg_cycles(3);
    cfg_reset_active = 1'b0;
    check_read(ID, ID_VALUE, "ID");
    check_read(CTRL, 32'h1, "CTRL after reset");
    expect_status(2'b11, "STATUS after reset");

    // the first beat waits at the port while TABLE_LOAD is set
    stream_limit = 1;
  endtask

  task automatic summary();
    $display("%s: %0d blocks started, %0d beats in, %0d/%0d/%0d beats out, %0d register accesses, %0d clk cycles",
             test, order_count, beats_in, beats_out[0], beats_out[1], beats_out[2], access_count, now);
  endtask

  task automatic finish_checks();
    wait_outputs();
    if (position[2] != order_count)
      fail($sformatf("%0d cost records for %0d blocks", position[2], order_count));
    expect_status(2'b11, "STATUS at the end");
  endtask

  // TESTS
  task automatic test_workload();
    real interval;
    int first;
    int span;
    int last;
    run_blocks(0, block_count, 0);
    finish_checks();

    // The gaps between cost records follow a pattern that repeats every
    // eight blocks, so the figure is the mean of eight windows of eleven
    // periods, one starting at each record of a period. A period takes 1,791
    // to 1,795 cycles, so the figure is judged as printed, to 0.1 cycle.
    first = 24;
    span = 88;
    last = first + 7 + span;
    if (costs_seen != block_count || last >= costs_seen) begin
      fail($sformatf("%0d cost records for %0d blocks", costs_seen, block_count));
    end else begin
      interval = 0.0;
      for (int start = first; start < first + 8; start++)
        interval += real'(cost_cycle[start + span] - cost_cycle[start]) / real'(span);
      interval = interval / 8.0;
      $display("FIGURE cycles_per_block %0.1f", interval);
      if (interval >= BLOCK_CYCLES + 0.05)
        fail($sformatf("%0.2f cycles per block, more than %0.0f", interval, BLOCK_CYCLES));
      $display("FIGURE steady_from_ns %0.1f", cost_cycle[first] * period_ns);
      $display("FIGURE steady_to_ns %0.1f", cost_cycle[last] * period_ns);
      $display("block latency: first beat to cost record %0d cycles for block 0, %0d for block %0d",
               cost_cycle[0] - first_beat_cycle[0], cost_cycle[last] - first_beat_cycle[order[last]], order[last]);
    end
  endtask

  task automatic test_stall(int stream);
    stall_stream = stream;
    stall_hold = 1'b1;
    stall_order_check = 1'b1;
    apply_config(0);
    stream_limit = block_count;

    // held from the start until two blocks are surely scored: the others
    // take the first block and wait with the second
    while (sent_upto < 2 || now - last_beat_cycle[1] < 2200) @(posedge clk);
    stall_length = now;
    case (stream)
      0: check_stall_window(lvl_valid);
      1: check_stall_window(rec_valid);
      default: check_stall_window(cost_valid);
    endcase
    stall_hold = 1'b0;

    // random windows, the other two streams stalling against each other and
    // often holding the last beat of a block
    ready_percent = '{70, 70, 70};
    hold_last_percent = 50;
    while (sent_upto < block_count) @(posedge clk);
    wait_outputs();
    ready_percent = '{100, 100, 100};
    hold_last_percent = 0;
    stall_order_check = 1'b0;
    stall_stream = -1;
    finish_checks();
    $display("%s stalled in %0d windows, %0d of them checked for the others' lead", stream_name(stream),
             stall_windows, stall_checks);
    if (stall_checks == 0) fail("no stall window was long enough to check");
  endtask

  task automatic test_mixed();
    int entry;
    gap_percent = 10;
    ready_percent = '{85, 90, 70};

    // A kernel write with TABLE_LOAD clear goes in before the first block.
    // It hits row 0 of kernel 5, 4x4 part, which candidate 6 uses on the
    // case's 4x4 blocks (LFNST set 2), and candidate 6 wins three of them.
    apply_config(0);
    entry = 32 + 4 * (32 * 5 + 3);
    cfg_write(KERNEL_BASE + 12'(entry - 32), ~table_shadow[entry]);
    check_read(DROPPED, 32'h1, "DROPPED after a kernel write with TABLE_LOAD clear");

    run_blocks(0, block_count, 0);
    finish_checks();
  endtask

  // Register semantics at reset, then configuration written under traffic,
  // dropped table writes, and STATUS with blocks in the lanes and in the
  // output buffers.
  task automatic test_config();
    logic [11:0] unused [9] = '{12'h007, 12'h00F, 12'h0FF, 12'h1FF, 12'h220, 12'h3FF, 12'h800, 12'hA5A, 12'hFFF};
    int last;

    check_read(QP, 32'h0, "QP after reset");
    check_read(LAMBDA, 32'h0, "LAMBDA after reset");
    check_read(CAND_MASK, 32'h7F, "CAND_MASK after reset");
    check_read(DROPPED, 32'h0, "DROPPED after reset");
    foreach (unused[index]) check_read(unused[index], 32'h0, "an unused address");
    check_read(RATE_BASE + 12'd3, 32'h0, "a RATE word");
    check_read(KERNEL_BASE + 12'd517, 32'h0, "a KERNEL part");
    cfg_write(QP, 32'hFFFF_FFEA);
    check_read(QP, 32'h2A, "QP");
    cfg_write(LAMBDA, 32'h9912_3456);
    check_read(LAMBDA, 32'h12_3456, "LAMBDA");
    cfg_write(CAND_MASK, 32'hFFFF_FF5A);
    check_read(CAND_MASK, 32'h5B, "CAND_MASK");
    cfg_write(CAND_MASK, 32'h0);
    check_read(CAND_MASK, 32'h1, "CAND_MASK");
    cfg_write(STATUS, 32'h0);
    cfg_write(ID, 32'h0);
    cfg_write(12'h100, 32'hFFFF_FFFF);
    expect_status(2'b11, "STATUS after a write");
    check_read(ID, ID_VALUE, "ID after a write");
    check_read(12'h100, 32'h0, "an unused address after a write");
    shadow_qp = 'h2A;
    shadow_lambda = 'h12_3456;
    shadow_mask = 'h1;

    // writes under traffic, some while the block before is still arriving
    gap_percent = 5;
    last = block_count - 1;
    run_blocks(0, last, 50);
    check_read(QP, 32'(shadow_qp), "QP");
    check_read(LAMBDA, 32'(shadow_lambda), "LAMBDA");
    check_read(CAND_MASK, 32'(shadow_mask), "CAND_MASK");
    check_read(CTRL, 32'h0, "CTRL with TABLE_LOAD clear");

    // table writes with TABLE_LOAD clear are dropped and leave the tables alone
    cfg_write(RATE_BASE + 12'd5, 32'hDEAD_BEEF);
    cfg_write(KERNEL_BASE + 12'd9, 32'h1234_5678);
    cfg_write(RATE_BASE + 12'd0, 32'hFFFF_FFFF);
    check_read(DROPPED, 32'h3, "DROPPED");
    cfg_write(DROPPED, 32'h0000_1234);
    check_read(DROPPED, 32'h0, "DROPPED after its clear");

    // the last block with every output stalled
    wait_outputs();
    ready_percent = '{0, 0, 0};
    run_blocks(last, block_count, 0);
    clk_cycles(4);
    expect_status(2'b00, "STATUS with a block in the lanes");
    begin
      logic [31:0] status;
      int polled;
      polled = now;
      do begin
        check_status(2'b00, 1'b0, 1'b1, "STATUS while the last block is scored", status);
        if (status[1:0] !== 2'b00 && status[1:0] !== 2'b01)
          fail($sformatf("STATUS reads %h while the last block is scored with its outputs stalled", status));
      end while (status[1:0] === 2'b00 && now - polled < 6000);
      if (status[1:0] !== 2'b01)
        fail($sformatf("STATUS still %h %0d cycles after the last block arrived", status, now - polled));
    end
    set_table_load();
    expect_status(2'b01, "STATUS after TABLE_LOAD with the outputs stalled");
    clear_table_load();
    ready_percent = '{100, 100, 100};
    finish_checks();
  endtask

  // Each DC block goes into an empty cluster. Dispatch then sends its
  // candidates 1 to 3 to lane 0 whatever the random timing, which decides
  // the lanes of every later block.
  task automatic test_directed();
    int dc_blocks;
    dc_blocks = int'(counts[4]);
    for (int block = 0; block < dc_blocks; block++) begin
      run_blocks(block, block + 1, 0);
      wait_outputs();
    end
    run_blocks(dc_blocks, block_count, 0);
    finish_checks();
  endtask

  task automatic test_lanes();
    run_blocks(0, block_count, 0);
    finish_checks();
  endtask


  // RESETS IN TRAFFIC
  realtime reset_fall_time;
  realtime reset_rise_time;

  // rst_n alone, falling and rising at random phases of clk.
  task automatic clk_reset_pulse(int hold);
    int dropped;
    #(($urandom_range(999) + 1) * period_ns / 1000.0);
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    clk_reset_active = 1'b1;
    settle_edge = MAX_CYCLES;
    clk_cycles(3);
    reset_flushes++;
    clk_reset_quiet = 1'b1;
    intake_closed = 1'b1;
    dropped = order_count - position[0];
    for (int stream = 1; stream < STREAMS; stream++)
      if (order_count - position[stream] > dropped) dropped = order_count - position[stream];
    $display("rst_n fell at %0t: %0d beats taken, %0d blocks started, %0d of them dropped, block %0d cut at beat %0d",
             reset_fall_time, beats_in, order_count, dropped, next_block, beat);
    stream_base = started_upto;
    stream_restarts++;
    clk_cycles(hold);
    #(($urandom_range(999) + 1) * period_ns / 1000.0);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    reset_rises++;
    saturation_reset_edge = now;
    settle_edge = now + 40;
    clk_cycles(3);
    clk_reset_quiet = 1'b0;
    clk_reset_active = 1'b0;
  endtask

  // After rst_n every register is back at reset and the whole configuration
  // goes in again, tables included.
  task automatic reload_after_reset(int block);
    check_read(CTRL, 32'h1, "CTRL after rst_n");
    expect_status(2'b11, "STATUS after rst_n");
    check_read(DROPPED, 32'h0, "DROPPED after rst_n");
    check_read(CAND_MASK, 32'h7F, "CAND_MASK after rst_n");
    shadow_mask = 'h7F;
    loaded_set = -1;
    table_known = '{default: 1'b0};
    apply_config(block);
    begin
      int opened;
      opened = now;
      while (first_transfer_after_restart < 0 && now - opened < 40) @(posedge clk);
      if (first_transfer_after_restart < 0)
        fail($sformatf("no beat taken within 40 cycles after TABLE_LOAD was cleared at %0t", $realtime));
      else
        $display("first beat after the reset taken in cycle %0d, the clear acknowledged in cycle %0d",
                 first_transfer_after_restart, opened);
    end
  endtask

  task automatic test_reset_clk();
    logic [31:0] value;
    int          written_qp;
    int          written_lambda;
    realtime     qp_ack;
    int          falls;
    int          rises;

    gap_percent = 5;
    apply_config(0);

    // a table write with TABLE_LOAD clear is dropped and counted
    cfg_write(RATE_BASE + 12'd7, $urandom);
    check_read(DROPPED, 32'h1, "DROPPED");

    // first pulse in the middle of a block, with outputs flowing and a QP
    // write in flight
    stream_limit = 9;
    while (position[1] < 1) @(posedge clk);
    stream_limit = 12;
    while (started_upto < 10) @(posedge clk);
    written_qp = shadow_qp ^ 'h2A;
    rises = reset_rises;
    fork
      begin
        cfg_write(QP, 32'(written_qp));
        qp_ack = ack_time;
        // a read in the first cfg_clk cycle after rst_n rises, if the port
        // is free by then
        if (reset_rises == rises) begin
          while (reset_rises == rises) #(0.01);
          cfg_end_time = -1.0;
          check_read(CTRL, 32'h1, "CTRL read in the first cycle after rst_n");
          $display("CTRL read in the first cfg_clk cycle after rst_n rose");
        end
      end
      begin
        clk_cycles(1 + $urandom_range(10));
        clk_reset_pulse(70 + $urandom_range(40));
      end
    join
    cfg_read(QP, value);
    $display("QP write acknowledged at %0t, rst_n low from %0t to %0t, QP reads %0d",
             qp_ack, reset_fall_time, reset_rise_time, value);
    if (qp_ack < reset_fall_time && value !== 32'h0)
      fail($sformatf("QP write acknowledged before rst_n fell reads %0d after the reset, expected 0", value));
    else if (qp_ack > reset_rise_time && value !== 32'(written_qp))
      fail($sformatf("QP write acknowledged after the reset reads %0d, expected %0d", value, written_qp));
    else if (value !== 32'h0 && value !== 32'(written_qp))
      fail($sformatf("QP reads %0d after the reset, expected 0 or %0d", value, written_qp));
    shadow_qp = int'(value);
    check_read(LAMBDA, 32'h0, "LAMBDA after rst_n");
    shadow_lambda = 0;
    stream_limit = stream_base + 5;
    reload_after_reset(stream_base);

    // second pulse, with a LAMBDA write issued while clk is in reset
    while (started_upto < stream_limit - 1) @(posedge clk);
    written_lambda = 32'h00AB_CDEF;
    falls = reset_flushes;
    fork
      clk_reset_pulse(40 + $urandom_range(30));
      begin
        while (reset_flushes == falls) @(posedge clk);
        clk_cycles(2);
        cfg_end_time = -1.0;
        cfg_write(LAMBDA, written_lambda);
        if (ack_time < reset_rise_time)
          fail($sformatf("LAMBDA write issued in reset acknowledged at %0t, before rst_n rose at %0t",
                         ack_time, reset_rise_time));
      end
    join
    check_read(LAMBDA, written_lambda, "LAMBDA written during the reset");
    check_read(QP, 32'h0, "QP after rst_n");
    shadow_qp = 0;
    shadow_lambda = written_lambda;
    stream_limit = block_count;
    reload_after_reset(stream_base);
    while (sent_upto < block_count) @(posedge clk);

    // third pulse while a TABLE_LOAD write waits for the last block: the
    // write is performed again after the reset
    rises = reset_rises;
    fork
      begin
        cfg_write(CTRL, 32'h1);
        if (reset_rises == rises || ack_time < reset_rise_time)
          fail($sformatf("TABLE_LOAD write acknowledged at %0t, not after rst_n rose", ack_time));
      end
      begin
        clk_cycles(60 + $urandom_range(40));
        clk_reset_pulse(20 + $urandom_range(20));
      end
    join
    check_read(CTRL, 32'h1, "CTRL after a TABLE_LOAD write cut by rst_n");

    // fourth pulse with the port free: a QP write issued in the first
    // cfg_clk cycle after rst_n rises takes effect
    written_qp = 'h2B;
    rises = reset_rises;
    fork
      clk_reset_pulse(20 + $urandom_range(20));
      begin
        while (reset_rises == rises) #(0.01);
        cfg_end_time = -1.0;
        cfg_write(QP, 32'(written_qp));
      end
    join
    check_read(QP, 32'(written_qp), "QP written in the first cycle after rst_n");
    check_read(CTRL, 32'h1, "CTRL after rst_n");
    check_read(LAMBDA, 32'h0, "LAMBDA after rst_n");
    finish_checks();
  endtask

  // cfg_rst_n alone while a TABLE_LOAD write waits for the drain. Reads
  // issued in the first cycle after the reset must get their own data.
  task automatic test_reset_cfg();
    logic [31:0] value;
    int group_start;
    int group_end;
    int drain_cycles;
    int issued;
    int delay;

    drain_cycles = 0;
    for (int group = 0; group * 4 < block_count; group++) begin
      group_start = group * 4;
      group_end = group_start + 4;
      apply_config(group_start);
      stream_limit = group_end;
      while (started_upto < group_end - 1) @(posedge clk);

      cfg_start(1'b1, CTRL, 32'h1);
      issued = now;
      if (group == 0) begin
        cfg_finish(value);
        drain_cycles = now - issued;
        $display("TABLE_LOAD acknowledged %0d cycles after it was issued", drain_cycles);
      end else begin
        // the drain ends before, during or just after the reset
        if (group == 1) delay = drain_cycles - 80 + $urandom_range(40);
        else delay = drain_cycles - 130 + $urandom_range(50);
        if (delay < 30) delay = 30;
        while (now - issued < delay && cfg_ack !== 1'b1) @(posedge clk);
        if (cfg_ack === 1'b1) $display("group %0d: TABLE_LOAD acknowledged before cfg_rst_n", group);
        #(($urandom_range(999) + 1) * cfg_period_ns / 1000.0);
        cfg_rst_n = 1'b0;
        cfg_req = 1'b0;
        cfg_reset_active = 1'b1;
        settle_edge = MAX_CYCLES;
        cfg_cycles(3);
        cfg_reset_quiet = 1'b1;
        cfg_cycles(13 + $urandom_range(8));
        #(($urandom_range(999) + 1) * cfg_period_ns / 1000.0);
        cfg_rst_n = 1'b1;
        cfg_reset_quiet = 1'b0;
        cfg_reset_active = 1'b0;
        cfg_end_time = -1.0;
        settle_edge = now + 40;
        $display("group %0d: cfg_rst_n low %0d cycles after TABLE_LOAD was issued, released at %0t",
                 group, delay, $realtime);
        check_read(QP, 32'(shadow_qp), "QP in the first cycle after cfg_rst_n");
      end
      check_read(CTRL, 32'h1, "CTRL with TABLE_LOAD set");
      intake_closed = 1'b1;
      check_read(LAMBDA, 32'(shadow_lambda), "LAMBDA");
      clear_table_load();
    end
    while (sent_upto < block_count) @(posedge clk);
    finish_checks();
  endtask

  // TABLE LOADS IN TRAFFIC
  task automatic reload_now(int set);
    set_table_load();
    table_epoch++;
    write_tables(set);
    loaded_set = set;
    clear_table_load();
  endtask

  task automatic test_reload();
    int partial;
    int issued;
    logic [31:0] value;

    apply_config(0);
    partial = 6;
    stream_limit = partial;

    // under continuous traffic
    while (started_upto < 3) @(posedge clk);
    reload_now(1);
    while (sent_upto < partial) @(posedge clk);
    wait_outputs();

    // TABLE_LOAD set while a block is half received and every lane is idle
    pause_block = partial;
    pause_beat = 1 + $urandom_range(block_beats(partial) - 2);
    stream_limit = block_count;
    while (!(next_block == partial && beat == pause_beat)) @(posedge clk);
    cfg_start(1'b1, CTRL, 32'h1);
    issued = now;
    clk_cycles(400);
    if (acks_seen != access_count || cfg_ack === 1'b1)
      fail($sformatf("TABLE_LOAD acknowledged while block %0d had %0d of %0d beats", partial, pause_beat,
                     block_beats(partial)));
    pause_block = -1;
    cfg_finish(value);
    intake_closed = 1'b1;
    table_epoch++;
    $display("TABLE_LOAD issued with block %0d at beat %0d, block received in cycle %0d, acknowledged in cycle %0d",
             partial, pause_beat, last_beat_cycle[partial], now);
    if (sent_upto <= partial || now - last_beat_cycle[partial] < 64)
      fail($sformatf("TABLE_LOAD acknowledged in cycle %0d, too soon after block %0d was received in cycle %0d",
                     now, partial, last_beat_cycle[partial]));
    // the new rate table goes in at once, so that a block still in a lane
    // would be scored with it
    write_tables(0);
    loaded_set = 0;
    clear_table_load();
    while (sent_upto < block_count) @(posedge clk);
    finish_checks();
  endtask

  // SATURATION FLAG
  // A write of CTRL with TABLE_LOAD = 1, made with intake open at a block
  // boundary and no beat offered, shows its performing edge at the pins:
  // res_ready is high at that edge and low from the next. Every access
  // crosses the same request synchronizer, and cfg_clk is exactly four clk
  // periods at a fixed phase, so the delay from the cfg_clk edge that raises
  // cfg_req to that edge holds for STATUS accesses too. The same-edge reads
  // of STATUS below confirm it from their own outcome.
  task automatic calibrate_access();
    logic [31:0] unused;
    int delay;
    while (!(res_ready === 1'b1 && !res_valid && beat == 0 && next_block == stream_limit)) @(posedge clk);
    clk_cycles(4);
    calibration_edge = -1;
    calibrating = 1'b1;
    cfg_start(1'b1, CTRL, 32'h1 | ($urandom & 32'hFFFF_FFFE));
    cfg_finish(unused);
    intake_closed = 1'b1;
    calibrating = 1'b0;
    delay = calibration_edge - cfg_raise_edge;
    $display("TABLE_LOAD raised at edge %0d, res_ready high last at edge %0d, acknowledged at edge %0d",
             cfg_raise_edge, calibration_edge, cfg_ack_edge);
    if (calibration_edge < 0 || delay < 2 || calibration_edge > cfg_ack_edge)
      fail($sformatf("res_ready did not fall within the TABLE_LOAD write (last high at edge %0d)", calibration_edge));
    else if (access_delay >= 0 && delay != access_delay)
      fail($sformatf("access delay %0d clk edges, %0d at the calibration before", delay, access_delay));
    else
      access_delay = delay;
    clear_table_load();
  endtask

  function automatic bit waiting_record_saturated();
    logic [63:0] record;
    if (position[2] >= order_count) return 1'b0;
    record = expected_word(order[position[2]], 2, 0);
    return record[28:0] == 29'h1FFF_FFFF;
  endfunction

  // Raises cost_ready for the one edge target and checks that the waiting
  // record transferred there.
  task automatic release_record(int target);
    int records_before;
    records_before = costs_seen;
    cost_release_edge = target;
    while (now < target) @(posedge clk);
    cost_release_edge = -1;
    if (costs_seen != records_before + 1 || last_cost_edge != target)
      fail($sformatf("cost record meant for edge %0d transferred at edge %0d", target, last_cost_edge));
  endtask

  // Waits, with cost_ready low, until a saturated record is offered.
  // Records that do not saturate are let through on the way.
  task automatic wait_saturated_record();
    int waited;
    waited = 0;
    forever begin
      while (cost_valid !== 1'b1 && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      if (cost_valid !== 1'b1) begin
        fail($sformatf("no cost record offered within %0d cycles", waited));
        return;
      end
      if (waiting_record_saturated()) return;
      release_record(now + 2);
    end
  endtask

  // STATUS while the swept blocks wait for the cost stream.
  function automatic logic [1:0] swept_status();
    return position[2] < order_count ? 2'b01 : 2'b11;
  endfunction

  // Lets swept blocks in until eight wait for the cost stream, which the
  // cluster can hold scored, and waits until STATUS shows them drained.
  int sweep_end = 0;

  task automatic fill_sweep();
    logic [31:0] value;
    int polled;
    stream_limit = position[2] + 8 < sweep_end ? position[2] + 8 : sweep_end;
    while (sent_upto < stream_limit) @(posedge clk);
    polled = now;
    do check_status(2'b00, 1'b0, 1'b1, "STATUS while the swept blocks are scored", value);
    while (value[1:0] !== swept_status() && now - polled < 8000);
    if (value[1:0] !== swept_status())
      fail($sformatf("STATUS reads %h with every swept block received", value));
  endtask

  // Software writes STATUS only after reading SATURATED = 1, so a waiting
  // saturated record is let through first where the bit is clear.
  task automatic read_saturated();
    logic [31:0] value;
    fill_sweep();
    check_status(swept_status(), 1'b1, 1'b1, "STATUS before a clear", value);
    if (value[2] === 1'b1) return;
    wait_saturated_record();
    release_record(now + 2);
    check_status(swept_status(), 1'b1, 1'b1, "STATUS after a saturated record", value);
    if (value[2] !== 1'b1) fail("SATURATED clear after a saturated record");
  endtask

  // A saturated record transfers offset edges after the edge at which the
  // clk side performs a read of STATUS, cleared before. The read returns the
  // bit from before its edge.
  task automatic read_beside_record(int offset);
    logic [31:0] value;
    int target;
    read_saturated();
    cfg_write(STATUS, $urandom);
    wait_saturated_record();
    expect_status(2'b01, "STATUS after a clear with a saturated record waiting");
    cfg_start(1'b0, STATUS, '0);
    target = cfg_raise_edge + access_delay + offset;
    fork
      release_record(target);
      cfg_finish(value);
    join
    judge_status(value, 2'b01, 1'b1, 1'b1, $sformatf("STATUS read %0d edges from a saturated record", offset));
    if (value[2] !== (offset < 0))
      fail($sformatf("read of STATUS with a saturated record %0d edges after it gave SATURATED %b", offset, value[2]));
    expect_status(swept_status(), $sformatf("STATUS after a read %0d edges from a saturated record", offset));
  endtask

  // A saturated record transfers offset edges after the edge at which the
  // clk side performs a write to STATUS. The later of the two decides, and
  // the record wins at the same edge.
  task automatic clear_beside_record(int offset);
    logic [31:0] value;
    logic [31:0] unused;
    int target;
    read_saturated();
    wait_saturated_record();
    cfg_start(1'b1, STATUS, $urandom);
    target = cfg_raise_edge + access_delay + offset;
    fork
      release_record(target);
      cfg_finish(unused);
    join
    note_clear();
    check_status(swept_status(), 1'b1, 1'b1, $sformatf("STATUS after a clear %0d edges from a saturated record", offset),
                 value);
    if (value[2] !== (offset >= 0))
      fail($sformatf("SATURATED is %b after a clear with a saturated record %0d edges after it", value[2], offset));
  endtask

  // cfg_rst_n alone. With records set, cost_ready is raised during the
  // reset until a saturated record has transferred.
  task automatic cfg_reset_pulse(bit records);
    int saturations;
    #(($urandom_range(999) + 1) * cfg_period_ns / 1000.0);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_reset_active = 1'b1;
    settle_edge = MAX_CYCLES;
    cfg_cycles(3);
    cfg_reset_quiet = 1'b1;
    saturations = saturated_edges.size();
    if (records) ready_percent[2] = 100;
    cfg_cycles(13 + $urandom_range(8));
    if (records) begin
      while (saturated_edges.size() == saturations && now < cycle_limit) @(posedge clk);
      ready_percent[2] = 0;
    end
    #(($urandom_range(999) + 1) * cfg_period_ns / 1000.0);
    cfg_rst_n = 1'b1;
    cfg_reset_quiet = 1'b0;
    cfg_reset_active = 1'b0;
    cfg_end_time = -1.0;
    settle_edge = now + 40;
  endtask

  task automatic test_saturate();
    logic [31:0] value;
    int rises;
    int sweep_first;
    int cleared;
    int clears;

    sweep_first = int'(counts[4]);
    sweep_end = sweep_first + int'(counts[5]);
    cycle_limit = 80000;
    apply_config(0);
    calibrate_access();
    check_status(2'b00, 1'b0, 1'b1, "STATUS before the first saturated record", value);
    if (value[2] !== 1'b0) fail("SATURATED set before the first saturated record");

    // traffic until the first saturated record
    gap_percent = 5;
    ready_percent = '{90, 90, 75};
    stream_limit = sweep_first;
    while (saturated_edges.size() == 0) @(posedge clk);
    check_status(2'b00, 1'b0, 1'b1, "STATUS after the first saturated record", value);
    if (value[2] !== 1'b1) fail("SATURATED clear after the first saturated record");

    // clears in traffic, each after a read of SATURATED = 1 and followed by
    // a read
    cleared = 0;
    clears = 0;
    while (clears < 8 && position[2] < sweep_first - 1) begin
      clk_cycles($urandom_range(200));
      check_status(2'b00, 1'b0, 1'b1, "STATUS in traffic", value);
      if (value[2] === 1'b1) begin
        cfg_write(STATUS, $urandom);
        check_status(2'b00, 1'b0, 1'b1, "STATUS after a clear in traffic", value);
        clears++;
        if (value[2] === 1'b0) cleared++;
      end
    end
    $display("%0d clears in traffic, %0d of them read back SATURATED = 0", clears, cleared);
    if (clears < 5) fail($sformatf("only %0d clears in traffic", clears));
    while (sent_upto < sweep_first) @(posedge clk);
    wait_outputs();
    ready_percent = '{100, 100, 100};

    // records beside reads and clears of STATUS, every block of the sweep
    // scored and held by the cost stream
    calibrate_access();
    gap_percent = 0;
    ready_percent[2] = 0;
    for (int offset = -1; offset <= 1; offset++) read_beside_record(offset);
    for (int offset = 0; offset <= 2; offset++) clear_beside_record(offset);
    clear_beside_record(-1);
    clear_beside_record(-2);

    // rst_n alone in traffic, with SATURATED set
    gap_percent = 5;
    ready_percent = '{90, 90, 75};
    stream_limit = block_count;
    while (started_upto < sweep_end + 4) @(posedge clk);
    check_status(2'b00, 1'b0, 1'b1, "STATUS before rst_n", value);
    if (value[2] !== 1'b1) fail("SATURATED clear before rst_n");
    rises = reset_rises;
    fork
      clk_reset_pulse(30 + $urandom_range(30));
      begin
        while (reset_rises == rises) #(0.01);
        cfg_end_time = -1.0;
        check_read(STATUS, 32'h3, "STATUS in the first cycle after rst_n");
      end
    join
    check_read(LAMBDA, 32'h0, "LAMBDA after rst_n");
    shadow_lambda = 0;
    reload_after_reset(stream_base);

    // cfg_rst_n alone in traffic, SATURATED set and records held
    while (saturated_edges.size() == 0 || saturated_edges[$] <= saturation_reset_edge) @(posedge clk);
    ready_percent[2] = 0;
    clk_cycles(8);
    cfg_reset_pulse(1'b0);
    check_status(2'b00, 1'b0, 1'b1, "STATUS in the first cycle after cfg_rst_n", value);
    if (value[2] !== 1'b1) fail("SATURATED clear after cfg_rst_n");

    // and again with SATURATED clear and a saturated record during the reset
    wait_saturated_record();
    cfg_write(STATUS, $urandom);
    check_status(2'b00, 1'b0, 1'b1, "STATUS after a clear with records held", value);
    if (value[2] !== 1'b0) fail("SATURATED set after a clear with records held");
    cfg_reset_pulse(1'b1);
    check_status(2'b00, 1'b0, 1'b1, "STATUS in the first cycle after cfg_rst_n", value);
    if (value[2] !== 1'b1) fail("SATURATED clear after a saturated record during cfg_rst_n");
    ready_percent = '{100, 100, 100};
    while (sent_upto < block_count) @(posedge clk);
    finish_checks();
  endtask

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    counts = '{default: '0};
    $readmemh($sformatf("%s/%s_count.hex", case_folder(), case_name()), counts);
    block_count = int'(counts[1]);
    two_sets = counts[2] == 2;
    if (counts[0] !== MAGIC || block_count < 1 || block_count > MAX_BLOCKS) begin
      fail($sformatf("no usable case files for test %s", test));
      finish_run();
    end
    $readmemh($sformatf("%s/%s_blocks.hex", case_folder(), case_name()), blocks);
    $readmemh($sformatf("%s/%s_expect.hex", case_folder(), case_name()), expect_main);
    if (two_sets) $readmemh($sformatf("%s/%s_expect_alt.hex", case_folder(), case_name()), expect_alt);
    for (int set = 0; set < TABLE_SETS; set++)
      $readmemh($sformatf("tests/cases/top/tables_%0d.hex", set), tables, set * TABLE_WORDS, (set + 1) * TABLE_WORDS - 1);
    if ($isunknown(blocks[block_count * BLOCK_WORDS - 1]) || $isunknown(expect_main[block_count * EXPECT_WORDS - 1]) ||
        $isunknown(tables[TABLE_SETS * TABLE_WORDS - 1])) begin
      fail($sformatf("case files of test %s are incomplete", test));
      finish_run();
    end

    // The directed run holds test_mode high, so both resets bypass their
    // synchronizers.
    test_mode = test == "directed";
    power_up();
    case (test)
      "workload":   test_workload();
      "stall_lvl":  test_stall(0);
      "stall_rec":  test_stall(1);
      "stall_cost": test_stall(2);
      "mixed":      test_mixed();
      "config":     test_config();
      "directed":   test_directed();
      "lanes":      test_lanes();
      "reload":     test_reload();
      "reset_clk":  test_reset_clk();
      "reset_cfg":  test_reset_cfg();
      "saturate":   test_saturate();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    summary();
    finish_run();
  end

  function automatic string case_name();
    if (test.len() > 6 && test.substr(0, 5) == "stall_") return "stall";
    return test;
  endfunction

  // Runs of the metal revision have their cases apart, and share the tables.
  function automatic string case_folder();
    if (test == "saturate") return "tests/cases/eco";
    return "tests/cases/top";
  endfunction

endmodule
