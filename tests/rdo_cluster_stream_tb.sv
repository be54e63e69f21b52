`timescale 1ns/1ps

// Rate of the cluster on a stream of 4x4 blocks, checked at its pins and lane ports.
module rdo_cluster_stream_tb;

  localparam int BLOCK_WORDS  = 17;
  localparam int EXPECT_WORDS = 33;
  localparam int MAX_BLOCKS   = 128;
  localparam int CANDIDATES   = 7;
  localparam int LANES        = 8;
  localparam int BLOCK_BEATS  = 4;
  localparam int TABLE_WORDS  = 1056;
  localparam int MAX_CYCLES   = 200000;
  localparam int HANG_CYCLES  = 5000;
  localparam int STREAMS      = 3;
  localparam int SKIP_FIRST   = 16;    // cost records before the steady part
  localparam int SKIP_LAST    = 8;     // cost records after it
  localparam logic [31:0] MAGIC = 32'h5244_4F53;

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] QP          = 12'h001;
  localparam logic [11:0] LAMBDA      = 12'h002;
  localparam logic [11:0] CAND_MASK   = 12'h003;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] ID          = 12'h006;
  localparam logic [11:0] RATE_BASE   = 12'h200;
  localparam logic [11:0] KERNEL_BASE = 12'h400;
  localparam logic [31:0] ID_VALUE    = 32'h5244_4F02;

  // CLOCKS
  real   period_ns = 1.25;
  real   cfg_period_ns = 5.0;
  real   cfg_phase_ns;
  real   block_limit = 103.0;    // cycles per block at 7.78 M blocks a second and 800 MHz
  logic  clk = 1'b0;
  logic  cfg_clk = 1'b0;
  string test;
  string case_dir;
  int    seed;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts at an odd offset so that its edges never meet
  // those of clk.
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
    .test_mode  (1'b0),
    .scan_in    (20'b0),
    .scan_out   (scan_out)
  );

  // LANE PORTS
  logic [LANES-1:0] lane_job_valid;
  logic [63:0]      lane_job_data [LANES];
  logic [LANES-1:0] lane_rpt_valid;
  logic [42:0]      lane_rpt_data [LANES];

`define LANE_PORTS(n) \
  assign lane_job_valid[n] = dut.u_lane_``n.job_valid; \
  assign lane_job_data[n]  = dut.u_lane_``n.job_data; \
  assign lane_rpt_valid[n] = dut.u_lane_``n.rpt_valid; \
  assign lane_rpt_data[n]  = dut.u_lane_``n.rpt_data;

  `LANE_PORTS(0)
  `LANE_PORTS(1)
  `LANE_PORTS(2)
  `LANE_PORTS(3)
  `LANE_PORTS(4)
  `LANE_PORTS(5)
  `LANE_PORTS(6)
  `LANE_PORTS(7)
`undef LANE_PORTS

  // CASE FILES
  logic [63:0] blocks [MAX_BLOCKS * BLOCK_WORDS];
  logic [63:0] expected [MAX_BLOCKS * EXPECT_WORDS];
  logic [42:0] reports [MAX_BLOCKS * CANDIDATES];
  logic [31:0] tables [TABLE_WORDS];
  logic [31:0] counts [8];
  int block_count;

  function automatic logic [63:0] block_config(int block);
    return blocks[block * BLOCK_WORDS + 16];
  endfunction

  // CHECKS
  int errors = 0;

  // Some simulators stop at the first $error, so the verdict goes out first.
  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL");
    $error("%s", what);
  endfunction

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // STATE OF THE CLK PROCESS
  bit intake_closed = 1'b1;
  bit streaming = 1'b0;
  bit beat_taken = 1'b0;
  bit powering_up = 1'b1;
  int now = 0;
  int next_block = 0;
  int beat = 0;
  int last_progress = 0;
  int first_beat_cycle [MAX_BLOCKS];
  int last_beat_cycle [MAX_BLOCKS] = '{default: -1};
  int position [STREAMS] = '{0, 0, 0};
  int out_beat [STREAMS] = '{0, 0, 0};
  int cost_cycle [MAX_BLOCKS];
  int costs_seen = 0;

  function automatic string stream_name(int stream);
    case (stream)
      0: return "lvl";
      1: return "rec";
      default: return "cost";
    endcase
  endfunction

  function automatic logic [63:0] expected_word(int block, int stream, int index);
    case (stream)
      0: return expected[block * EXPECT_WORDS + 1 + index];
      1: return expected[block * EXPECT_WORDS + 17 + index];
      default: return {32'b0, expected[block * EXPECT_WORDS][31:0]};
    endcase
  endfunction

  function automatic void take_output(int stream, logic [63:0] data);
    int block;
    logic [63:0] wanted;
    block = position[stream];
    if (block >= next_block) begin
      fail($sformatf("%s beat %h in cycle %0d with no block outstanding", stream_name(stream), data, now - 1));
      return;
    end
    if (last_beat_cycle[block] < 0 || last_beat_cycle[block] >= now - 1)
      fail($sformatf("%s beat of block %0d in cycle %0d before the block was received", stream_name(stream), block, now - 1));
    wanted = expected_word(block, stream, out_beat[stream]);
    if (stream == 2) begin
      if (data[31:0] !== wanted[31:0])
        fail($sformatf("block %0d cost record %h (winner %0d, cost %0d), expected %h (winner %0d, cost %0d)",
                       block, data[31:0], data[31:29], data[28:0], wanted[31:0], wanted[31:29], wanted[28:0]));
      cost_cycle[costs_seen] = now - 1;
      costs_seen++;
    end else if (data !== wanted) begin
      fail($sformatf("block %0d %s beat %0d: %h, expected %h", block, stream_name(stream), out_beat[stream], data, wanted));
    end
    last_progress = now;
    if (stream == 2 || out_beat[stream] == BLOCK_BEATS - 1) begin
      out_beat[stream] = 0;
      position[stream]++;
    end else begin
      out_beat[stream]++;
    end
  endfunction

  // LANE MONITOR
  // Dispatch sends the seven candidates of each block in order, so header k
  // on the job bus is candidate k % 7 of block k / 7. Each lane reports its
  // jobs in the order it took them.
  localparam int MAX_JOBS = MAX_BLOCKS * CANDIDATES;

  int headers_seen = 0;
  int reports_seen = 0;
  logic [2:0] block_tag [MAX_BLOCKS];
  int job_beat [LANES] = '{default: 0};
  int job_block [LANES];
  int lane_job [LANES][MAX_JOBS];    // header number of each job taken
  int lane_header_cycle [LANES][MAX_JOBS];
  int lane_report_cycle [LANES][MAX_JOBS];
  int lane_taken [LANES] = '{default: 0};
  int lane_reported [LANES] = '{default: 0};
  int latency_sum [2] = '{0, 0};     // candidates 0 to 4, then 5 and 6
  int latency_max [2] = '{0, 0};
  int latency_count [2] = '{0, 0};
  int busy_interval_sum = 0;
  int busy_interval_count = 0;

  function automatic void take_job_beat(int lane, logic [63:0] data);
    int block;
    int cand;
    logic [63:0] config_word;
    logic [63:0] first;
    if (job_beat[lane] == 0) begin
      block = headers_seen / CANDIDATES;
      cand = headers_seen % CANDIDATES;
      if (block >= next_block) begin
        fail($sformatf("lane %0d header %h in cycle %0d for block %0d, not yet received", lane, data, now - 1, block));
        block = 0;
      end
      config_word = block_config(block);
      first = blocks[block * BLOCK_WORDS];
      if (cand == 0) block_tag[block] = data[2:0];
      if (data[2:0] !== block_tag[block] || data[5:3] !== 3'(cand) || data[6] !== 1'b0 ||
          data[8:7] !== first[46:45] || data[9] !== first[47] || data[15:10] !== config_word[5:0] ||
          data[39:16] !== config_word[31:8] || data[63:40] !== '0)
        fail($sformatf("lane %0d header %h in cycle %0d, expected candidate %0d of block %0d (tag %0d)",
                       lane, data, now - 1, cand, block, block_tag[block]));
      lane_job[lane][lane_taken[lane]] = headers_seen;
      lane_header_cycle[lane][lane_taken[lane]] = now - 1;
      lane_taken[lane]++;
      job_block[lane] = block;
      headers_seen++;
    end else begin
      block = job_block[lane];
      if (data !== {20'b0, blocks[block * BLOCK_WORDS + job_beat[lane] - 1][43:0]})
        fail($sformatf("lane %0d job beat %0d of block %0d: %h, expected %h", lane, job_beat[lane], block, data,
                       {20'b0, blocks[block * BLOCK_WORDS + job_beat[lane] - 1][43:0]}));
    end
    job_beat[lane] = job_beat[lane] == BLOCK_BEATS ? 0 : job_beat[lane] + 1;
  endfunction

  function automatic void take_report(int lane, logic [42:0] data);
    int header;
    int block;
    int cand;
    int kind;
    int latency;
    logic [42:0] wanted;
    if (lane_reported[lane] >= lane_taken[lane]) begin
      fail($sformatf("lane %0d report %h in cycle %0d with no job outstanding", lane, data, now - 1));
      return;
    end
    header = lane_job[lane][lane_reported[lane]];
    block = header / CANDIDATES;
    cand = header % CANDIDATES;
    wanted = reports[header];
    if (data[5:3] !== 3'(cand) || data[8:6] !== block_tag[block] || data[42:9] !== wanted[42:9])
      fail($sformatf("lane %0d report of block %0d candidate %0d: candidate %0d, tag %0d, eligible %0d, cost %0d; expected tag %0d, eligible %0d, cost %0d",
                     lane, block, cand, data[5:3], data[8:6], data[9], data[42:10],
                     block_tag[block], wanted[9], wanted[42:10]));
    latency = now - 1 - lane_header_cycle[lane][lane_reported[lane]];
    kind = cand >= 5 ? 1 : 0;
    latency_sum[kind] += latency;
    latency_count[kind]++;
    if (latency > latency_max[kind]) latency_max[kind] = latency;

    // A lane that held this job and the two before it when it reported the
    // job three back shows its own rate, not that of dispatch.
    if (lane_reported[lane] >= 3 &&
        lane_header_cycle[lane][lane_reported[lane]] < lane_report_cycle[lane][lane_reported[lane] - 3]) begin
      busy_interval_sum += now - 1 - lane_report_cycle[lane][lane_reported[lane] - 1];
      busy_interval_count++;
    end
    lane_report_cycle[lane][lane_reported[lane]] = now - 1;
    lane_reported[lane]++;
    reports_seen++;
  endfunction

  // CLK PROCESS
  always @(posedge clk) begin : clk_process
    logic [STREAMS-1:0] valid;
    logic [63:0] data [STREAMS];

    now++;
    valid = {cost_valid, rec_valid, lvl_valid};
    data[0] = lvl_data;
    data[1] = rec_data;
    data[2] = {32'b0, cost_data};

    // RESIDUAL STREAM
    if (beat_taken && next_block < block_count && !res_valid)
      fail($sformatf("gap in the residual stream in cycle %0d", now - 1));
    if (res_valid && res_ready !== 1'b1 && res_ready !== 1'b0)
      fail($sformatf("res_ready is %b in cycle %0d", res_ready, now - 1));
    if (res_valid && res_ready === 1'b1) begin
      if (intake_closed)
        fail($sformatf("beat %0d of block %0d taken in cycle %0d while intake must be closed", beat, next_block, now - 1));
      if (beat == 0) first_beat_cycle[next_block] = now - 1;
      beat_taken = 1'b1;
      last_progress = now;
      if (beat == BLOCK_BEATS - 1) begin
        last_beat_cycle[next_block] = now - 1;
        next_block++;
        beat = 0;
      end else begin
        beat++;
      end
      res_valid <= next_block < block_count;
      res_data <= blocks[next_block * BLOCK_WORDS + beat];
    end
    if (!res_valid && streaming && next_block < block_count) begin
      res_valid <= 1'b1;
      res_data <= blocks[next_block * BLOCK_WORDS + beat];
    end

    // OUTPUT STREAMS
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (powering_up) begin
        // outputs mean nothing before the reset reaches the logic
      end else if (valid[stream] !== 1'b0 && valid[stream] !== 1'b1) begin
        fail($sformatf("%s_valid is %b in cycle %0d", stream_name(stream), valid[stream], now - 1));
      end else if (valid[stream]) begin
        take_output(stream, data[stream]);
      end
    end

    // LANES
    for (int lane = 0; lane < LANES; lane++) begin
      if (powering_up) continue;
      if (lane_job_valid[lane] === 1'b1) take_job_beat(lane, lane_job_data[lane]);
      if (lane_rpt_valid[lane] === 1'b1) take_report(lane, lane_rpt_data[lane]);
    end

    // WATCHDOG
    if (next_block > position[0] && now - last_progress > HANG_CYCLES) begin
      fail($sformatf("no beat in or out for %0d cycles with %0d blocks outstanding", HANG_CYCLES, next_block - position[0]));
      finish_run();
    end
    if (now >= MAX_CYCLES) begin
      fail($sformatf("run did not end within %0d cycles", MAX_CYCLES));
      finish_run();
    end
  end

  // REGISTER ACCESSES
  // The request is raised at once when the previous access has just ended
  // at a cfg_clk edge, else at the next edge.
  realtime cfg_end_time = -1.0;
  int access_count = 0;

  task automatic cfg_start(bit write, logic [11:0] addr, logic [31:0] data);
    if ($realtime != cfg_end_time) @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_we <= write;
    cfg_addr <= addr;
    cfg_wdata <= write ? data : $urandom;
  endtask

  task automatic cfg_finish(output logic [31:0] rdata);
    do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    cfg_req <= 1'b0;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
    cfg_end_time = $realtime;
    access_count++;
  endtask

  task automatic cfg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    cfg_start(1'b1, addr, data);
    cfg_finish(unused);
  endtask

  task automatic check_read(logic [11:0] addr, logic [31:0] wanted, string what);
    logic [31:0] value;
    cfg_start(1'b0, addr, '0);
    cfg_finish(value);
    if (value !== wanted)
      fail($sformatf("read of %s (0x%03h) gave %h, expected %h", what, addr, value, wanted));
  endtask

  // Only the rate table and the kernel parts of the sizes and sets in use
  // are written, as each access takes about 36 clk cycles.
  task automatic write_tables();
    logic [31:0] use_mask;
    use_mask = counts[3];
    for (int entry = 0; entry < TABLE_WORDS; entry++) begin
      int address;
      bit needed;
      if (entry < 32) begin
        needed = 1'b1;
      end else begin
        address = (entry - 32) >> 2;
        needed = use_mask[2 * (address >> 6) + ((address & 3) != 3)];
      end
      if (needed)
        cfg_write(entry < 32 ? RATE_BASE + 12'(entry) : KERNEL_BASE + 12'(entry - 32), tables[entry]);
    end
  endtask

  task automatic power_up();
    repeat (4) @(posedge clk);
    powering_up = 1'b0;
    repeat (40) @(posedge clk);
    #(0.31);
    rst_n = 1'b1;
    #(1.7);
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    repeat (3) @(posedge cfg_clk);
    check_read(ID, ID_VALUE, "ID");
    check_read(CTRL, 32'h1, "CTRL after reset");
    check_read(STATUS, 32'h3, "STATUS after reset");
  endtask

  // The configuration goes in once, with TABLE_LOAD still set from the
  // reset. The first beat then waits at the port until intake opens.
  task automatic configure();
    logic [63:0] config_word;
    logic [31:0] unused;
    config_word = block_config(0);
    for (int block = 1; block < block_count; block++)
      if (block_config(block) !== config_word)
        fail($sformatf("block %0d has another configuration than block 0", block));
    if (config_word[38:32] !== 7'h7F) fail("the case does not enable every candidate");
    cfg_write(QP, {26'b0, config_word[5:0]});
    cfg_write(LAMBDA, {8'b0, config_word[31:8]});
    cfg_write(CAND_MASK, {25'b0, config_word[38:32]});
    write_tables();
    streaming = 1'b1;
    cfg_start(1'b1, CTRL, 32'h0);
    intake_closed = 1'b0;
    cfg_finish(unused);
  endtask

  // RATE
  task automatic measure();
    real interval;
    real input_interval;
    int first;
    int last;
    int shortest;
    int longest;
    first = SKIP_FIRST;
    last = costs_seen - 1 - SKIP_LAST;
    if (costs_seen != block_count || last - first < 32) begin
      fail($sformatf("%0d cost records for %0d blocks, too few to measure", costs_seen, block_count));
      return;
    end
    interval = real'(cost_cycle[last] - cost_cycle[first]) / real'(last - first);
    input_interval = real'(first_beat_cycle[last] - first_beat_cycle[first]) / real'(last - first);
    shortest = cost_cycle[first + 1] - cost_cycle[first];
    longest = shortest;
    for (int record = first + 1; record < last; record++) begin
      shortest = min(shortest, cost_cycle[record + 1] - cost_cycle[record]);
      longest = max(longest, cost_cycle[record + 1] - cost_cycle[record]);
    end
    $display("FIGURE cycles_per_block_4x4 %0.1f", interval);
    $display("steady part: cost records %0d to %0d, %0.1f ns to %0.1f ns, %0d to %0d cycles apart, first beats %0.1f cycles apart",
             first, last, cost_cycle[first] * period_ns, cost_cycle[last] * period_ns, shortest, longest, input_interval);
    $display("block latency: first beat to cost record %0d cycles for block 0, %0d for block %0d",
             cost_cycle[0] - first_beat_cycle[0], cost_cycle[last] - first_beat_cycle[last], last);
    if (interval > block_limit)
      fail($sformatf("%0.2f cycles per 4x4 block, more than %0.1f", interval, block_limit));
  endtask

  function automatic int min(int first, int second);
    return first < second ? first : second;
  endfunction

  function automatic int max(int first, int second);
    return first > second ? first : second;
  endfunction

  task automatic lane_summary();
    string taken;
    taken = "";
    for (int lane = 0; lane < LANES; lane++) begin
      taken = {taken, $sformatf(" %0d", lane_taken[lane])};
      if (lane_reported[lane] != lane_taken[lane])
        fail($sformatf("lane %0d took %0d jobs and reported %0d", lane, lane_taken[lane], lane_reported[lane]));
    end
    if (headers_seen != CANDIDATES * block_count || reports_seen != headers_seen)
      fail($sformatf("%0d headers and %0d reports for %0d blocks", headers_seen, reports_seen, block_count));
    $display("jobs by lane:%s", taken);
    if (busy_interval_count > 0)
      $display("FIGURE lane_cycles_per_candidate_4x4 %0.1f (%0d reports of busy lanes)",
               real'(busy_interval_sum) / real'(busy_interval_count), busy_interval_count);
    for (int kind = 0; kind < 2; kind++) begin
      string name;
      if (latency_count[kind] == 0) continue;
      name = kind == 1 ? "lane_latency_4x4_lfnst" : "lane_latency_4x4";
      $display("FIGURE %s_mean %0.1f", name, real'(latency_sum[kind]) / real'(latency_count[kind]));
      $display("FIGURE %s_max %0d", name, latency_max[kind]);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "stream4x4";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/stream";
    void'($value$plusargs("block_limit=%f", block_limit));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    counts = '{default: '0};
    $readmemh($sformatf("%s/%s_count.hex", case_dir, test), counts);
    block_count = int'(counts[1]);
    if (counts[0] !== MAGIC || block_count < 1 || block_count > MAX_BLOCKS) begin
      fail($sformatf("no usable case files for %s in %s", test, case_dir));
      finish_run();
    end
    $readmemh($sformatf("%s/%s_blocks.hex", case_dir, test), blocks);
    $readmemh($sformatf("%s/%s_expect.hex", case_dir, test), expected);
    $readmemh($sformatf("%s/%s_reports.hex", case_dir, test), reports);
    $readmemh($sformatf("%s/tables_0.hex", case_dir), tables);
    if ($isunknown(blocks[block_count * BLOCK_WORDS - 1]) || $isunknown(expected[block_count * EXPECT_WORDS - 1]) ||
        $isunknown(reports[block_count * CANDIDATES - 1]) || $isunknown(tables[TABLE_WORDS - 1])) begin
      fail($sformatf("case files of %s are incomplete", test));
      finish_run();
    end
    for (int block = 0; block < block_count; block++)
      if (blocks[block * BLOCK_WORDS][44] !== 1'b0) begin
        fail($sformatf("block %0d of %s is not 4x4", block, test));
        finish_run();
      end

    power_up();
    lvl_ready = 1'b1;
    rec_ready = 1'b1;
    cost_ready = 1'b1;
    configure();
    while (position[0] < block_count || position[1] < block_count || position[2] < block_count) @(posedge clk);
    repeat (20) @(posedge clk);
    check_read(STATUS, 32'h3, "STATUS at the end");
    measure();
    lane_summary();
    $display("%s: %0d blocks in, %0d cost records, %0d register accesses, %0d clk cycles",
             test, next_block, costs_seen, access_count, now);
    finish_run();
  end

endmodule
