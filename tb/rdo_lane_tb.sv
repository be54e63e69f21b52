`timescale 1ns/1ps

// Self-checking testbench of one lane at its pins.
module rdo_lane_tb;

  localparam int JOB_WORDS   = 52;
  localparam int MAX_JOBS    = 40;
  localparam int TABLE_WORDS = 1056;
  localparam int TABLE_SETS  = 3;
  localparam real CANDIDATE_CYCLES = 256.0;
  localparam int MAX_CYCLES  = 250000;
  localparam int HANG_CYCLES = 6000;
  localparam logic [31:0] MAGIC = 32'h5244_4F4C;

  // CLOCK
  real period_ns = 1.25;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // LANE
  logic        rst_n = 1'b0;
  logic        job_valid = 1'b0;
  logic        job_ready;
  logic [63:0] job_data = '0;
  logic        load_valid = 1'b0;
  logic [10:0] load_addr = '0;
  logic [31:0] load_data = '0;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [42:0] rpt_data;
  logic        fetch_valid = 1'b0;
  logic        fetch_ready;
  logic [2:0]  fetch_slot = '0;
  logic        fetch_keep = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic        idle;
  logic [3:0]  scan_out;

  rdo_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_data    (job_data),
    .load_valid  (load_valid),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_slot  (fetch_slot),
    .fetch_keep  (fetch_keep),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .idle        (idle),
    .scan_en     (1'b0),
    .scan_in     (4'b0),
    .scan_out    (scan_out)
  );

  // CASE FILES
  string test;
  int    seed;
  logic [63:0] jobs [MAX_JOBS * JOB_WORDS];
  logic [31:0] tables [TABLE_SETS * TABLE_WORDS];
  logic [31:0] counts [4];
  int    job_count;

  function automatic int job_size(int job);
    return jobs[job * JOB_WORDS][6] ? 8 : 4;
  endfunction

  function automatic int job_table(int job);
    return int'(jobs[job * JOB_WORDS + 50]);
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

  // CONTROLS SET BY THE SEQUENCER
  int send_base = 0;           // first job after a reset
  int send_limit = 0;          // jobs below this may be sent
  int job_gap = 0;             // most idle cycles between jobs
  int rpt_ready_percent = 100;
  int rpt_hold_percent = 0;    // chance of a long window with rpt_ready low
  int rpt_hold_min = 0;
  int rpt_hold_max = 0;
  int out_ready_percent = 100;
  int fetch_percent = 100;     // chance of fetching in a cycle where allowed
  int keep_percent = 70;
  int fetch_batch = 1;         // reported slots to gather before fetching
  int load_gap = 4;
  int load_set = 0;
  int load_requests = 0;
  int reset_requests = 0;
  int reset_length = 16;
  int load_order [TABLE_WORDS];

  // STATE OF THE CYCLE PROCESS
  int now = 0;                 // rising edges so far
  int next_send = 0;
  int sent_count = 0;
  int reports_seen = 0;
  int words_seen = 0;
  int fetches_sent = 0;
  int loads_done = 0;
  int resets_done = 0;
  int reset_left = 0;
  int rpt_hold_left = 0;
  int reset_age = 0;           // cycles since rst_n last fell, as of the sampled cycle
  bit rst_n_before = 1'b0;
  int since_reset = 1000;      // cycles since rst_n last rose, as of the sampled cycle
  int first_header_after_reset = -1;
  int first_ready_after_reset = -1;
  int last_progress = 0;
  int last_report = 0;
  int last_header = 0;

  int inflight [$];            // jobs sent and not yet reported
  int pool_job [$];            // reported, not yet fetched
  int pool_slot [$];
  bit slot_used [8];
  int header_cycle [MAX_JOBS];
  int report_cycle [MAX_JOBS];
  int idle_count [MAX_CYCLES]; // idle cycles up to and including each cycle

  bit sending = 1'b0;
  int send_job;
  int send_beat;
  int gap_left = 0;

  bit fetch_busy = 1'b0;
  int out_job;
  int out_slot;
  int out_word;
  int fetch_wait = 0;

  bit loading = 1'b0;
  int load_index;
  int load_wait;

  logic [3:0] rpt_ready_seen = '0;  // bit k: rpt_ready in cycle now-1-k
  logic [3:0] out_ready_seen = '0;
  logic [1:0] job_ready_seen = '0;  // bit k: job_ready in cycle now-1-k
  logic [1:0] fetch_ready_seen = '0;

  // CYCLE PROCESS
  // Every lane input is driven here at a rising edge and every output is
  // sampled here, so the lane sees the bench as a set of registers.
  always @(posedge clk) begin : cycle_process
    logic [63:0] expected;
    int words;
    int pick;
    bit in_reset;
    bit header_allowed;

    now++;
    if (now == 1) void'($urandom(seed + 1));
    rpt_ready_seen = {rpt_ready_seen[2:0], rpt_ready};
    out_ready_seen = {out_ready_seen[2:0], out_ready};
    job_ready_seen = {job_ready_seen[0], job_ready};
    fetch_ready_seen = {fetch_ready_seen[0], fetch_ready};
    reset_age = (!rst_n && rst_n_before) ? 0 : reset_age + 1;
    rst_n_before = rst_n;
    since_reset = rst_n ? since_reset + 1 : 0;
    if (now - 1 < MAX_CYCLES)
      idle_count[now - 1] = (now > 1 ? idle_count[now - 2] : 0) + (idle === 1'b1);

    // REPORTS AND OUTPUT WORDS OF THE CYCLE JUST ENDED
    if (!rst_n && reset_age < 4) begin
      // The lane may still show beats from before the reset reached its
      // registers. They are taken and not checked.
    end else if (!rst_n) begin
      if (rpt_valid !== 1'b0) fail($sformatf("rpt_valid is %b during reset at cycle %0d", rpt_valid, now - 1));
      if (out_valid !== 1'b0) fail($sformatf("out_valid is %b during reset at cycle %0d", out_valid, now - 1));
    end else begin
      if (rpt_valid === 1'b1) begin
        if (!rpt_ready_seen[2])
          fail($sformatf("report in cycle %0d although rpt_ready was low two cycles before", now - 1));
        if (inflight.size() == 0) begin
          fail($sformatf("report %h in cycle %0d with no job outstanding", rpt_data, now - 1));
        end else begin
          int job;
          job = inflight.pop_front();
          expected = jobs[job * JOB_WORDS + 17];
          if (rpt_data[42:3] !== expected[42:3])
            fail($sformatf("job %0d report: cand %0d tag %0d eligible %0d cost %0d, expected cand %0d tag %0d eligible %0d cost %0d",
                           job, rpt_data[5:3], rpt_data[8:6], rpt_data[9], rpt_data[42:10],
                           expected[5:3], expected[8:6], expected[9], expected[42:10]));
          if (^rpt_data[2:0] === 1'bx) begin
            fail($sformatf("job %0d report carries slot %b", job, rpt_data[2:0]));
          end else begin
            if (slot_used[rpt_data[2:0]])
              fail($sformatf("job %0d reported in slot %0d, which still holds an earlier result", job, rpt_data[2:0]));
            slot_used[rpt_data[2:0]] = 1'b1;
            pool_job.push_back(job);
            pool_slot.push_back(int'(rpt_data[2:0]));
          end
          report_cycle[reports_seen] = now - 1;
          reports_seen++;
          last_report = now - 1;
          last_progress = now;
          if (now - 3 > header_cycle[job] + 3 && now - 3 < MAX_CYCLES &&
              idle_count[now - 3] != idle_count[header_cycle[job] + 3])
            fail($sformatf("idle was high while job %0d was in the lane (header in cycle %0d, report in cycle %0d)",
                           job, header_cycle[job], now - 1));
        end
      end else if (rpt_valid !== 1'b0) begin
        fail($sformatf("rpt_valid is %b in cycle %0d", rpt_valid, now - 1));
      end

      if (out_valid === 1'b1) begin
        if (!out_ready_seen[2])
          fail($sformatf("out word in cycle %0d although out_ready was low two cycles before", now - 1));
        if (!fetch_busy) begin
          fail($sformatf("out word %h in cycle %0d with no fetch in progress", out_data, now - 1));
        end else begin
          words = 2 * job_size(out_job) * job_size(out_job) / 4;
          expected = jobs[out_job * JOB_WORDS + 18 + out_word];
          if (out_data !== expected)
            fail($sformatf("job %0d slot %0d out word %0d: %h, expected %h", out_job, out_slot, out_word, out_data, expected));
          if (out_last !== (out_word == words - 1))
            fail($sformatf("job %0d out word %0d: out_last is %b", out_job, out_word, out_last));
          words_seen++;
          last_progress = now;
          if (out_word == words - 1 || out_last === 1'b1) begin
            fetch_busy = 1'b0;
            slot_used[out_slot] = 1'b0;
          end else begin
            out_word++;
          end
        end
      end else if (out_valid !== 1'b0) begin
        fail($sformatf("out_valid is %b in cycle %0d", out_valid, now - 1));
      end
    end

    // IDLE
    if (rst_n && since_reset > 8 && inflight.size() == 0 && !sending &&
        now - 1 - last_report > 8 && now - 1 - last_header > 8 && idle !== 1'b1)
      fail($sformatf("idle is %b in cycle %0d with every job reported", idle, now - 1));

    // RESET
    in_reset = 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      in_reset = reset_left > 0;
      if (reset_left == 0) resets_done++;
    end else if (reset_requests != resets_done) begin
      reset_left = reset_length;
      in_reset = 1'b1;
    end
    rst_n <= !in_reset;

    if (in_reset) begin
      sending = 1'b0;
      loading = 1'b0;
      fetch_busy = 1'b0;
      inflight.delete();
      pool_job.delete();
      pool_slot.delete();
      slot_used = '{default: 1'b0};
      next_send = send_base;
      first_header_after_reset = -1;
      first_ready_after_reset = -1;
      gap_left = 0;
      job_valid <= 1'b0;
      fetch_valid <= 1'b0;
      load_valid <= 1'b0;
      rpt_ready <= 1'b0;
      out_ready <= 1'b0;
      last_progress = now;
    end else begin
      if (first_ready_after_reset < 0 && rst_n && job_ready === 1'b1) first_ready_after_reset = now - 1;

      // TABLE LOADS
      load_valid <= 1'b0;
      if (!loading && load_requests != loads_done && inflight.size() == 0 && !sending && idle === 1'b1) begin
        loading = 1'b1;
        load_index = 0;
        load_wait = 0;
      end
      if (loading) begin
        if (load_wait > 0) begin
          load_wait--;
        end else if (load_index == TABLE_WORDS) begin
          loading = 1'b0;
          loads_done++;
        end else begin
          int entry;
          entry = load_order[load_index];
          load_valid <= 1'b1;
          load_addr <= entry < 32 ? 11'(entry) : {1'b1, 10'(entry - 32)};
          load_data <= tables[load_set * TABLE_WORDS + entry];
          load_index++;
          load_wait = load_gap - 1;
        end
      end

      // JOBS
      // A header needs job_ready two cycles before. The residual beats
      // follow without a gap.
      header_allowed = job_ready_seen[1] === 1'b1;
      if (sending) begin
        job_valid <= 1'b1;
        job_data <= jobs[send_job * JOB_WORDS + send_beat];
        if (send_beat == job_size(send_job) * job_size(send_job) / 4) begin
          sending = 1'b0;
          gap_left = job_gap > 0 ? $urandom_range(job_gap) : 0;
        end else begin
          send_beat++;
        end
      end else if (gap_left > 0) begin
        gap_left--;
        job_valid <= 1'b0;
      end else if (!loading && load_requests == loads_done && next_send < send_limit && header_allowed) begin
        job_valid <= 1'b1;
        job_data <= jobs[next_send * JOB_WORDS];
        send_job = next_send;
        send_beat = 1;
        sending = 1'b1;
        header_cycle[next_send] = now;
        inflight.push_back(next_send);
        if (first_header_after_reset < 0) first_header_after_reset = now;
        last_header = now;
        last_progress = now;
        next_send++;
        sent_count++;
      end else begin
        job_valid <= 1'b0;
        job_data <= {$urandom, $urandom};
      end

      // FETCHES
      // One fetch at a time: a kept slot streams out before the next fetch.
      fetch_valid <= 1'b0;
      if (pool_job.size() > 0) fetch_wait++;
      if (!fetch_busy && pool_job.size() > 0 && fetch_ready_seen[1] === 1'b1 && chance(fetch_percent) &&
          (pool_job.size() >= fetch_batch || fetch_wait > 200 ||
           (inflight.size() == 0 && next_send >= send_limit))) begin
        bit keep;
        pick = $urandom_range(pool_job.size() - 1);
        keep = chance(keep_percent);
        fetch_valid <= 1'b1;
        fetch_slot <= 3'(pool_slot[pick]);
        fetch_keep <= keep;
        if (keep) begin
          fetch_busy = 1'b1;
          out_job = pool_job[pick];
          out_slot = pool_slot[pick];
          out_word = 0;
        end else begin
          slot_used[pool_slot[pick]] = 1'b0;
        end
        pool_job.delete(pick);
        pool_slot.delete(pick);
        fetches_sent++;
        fetch_wait = 0;
      end

      if (rpt_hold_left > 0) begin
        rpt_hold_left--;
        rpt_ready <= 1'b0;
      end else if (rpt_hold_percent > 0 && chance(rpt_hold_percent)) begin
        rpt_hold_left = rpt_hold_min + $urandom_range(rpt_hold_max - rpt_hold_min);
        rpt_ready <= 1'b0;
      end else begin
        rpt_ready <= chance(rpt_ready_percent);
      end
      out_ready <= chance(out_ready_percent);
    end

    // WATCHDOG
    if ((inflight.size() > 0 || pool_job.size() > 0 || fetch_busy) && now - last_progress > HANG_CYCLES) begin
      fail($sformatf("no report or out word for %0d cycles: %0d jobs outstanding, %0d slots unfetched",
                     HANG_CYCLES, inflight.size(), pool_job.size()));
      finish_run();
    end
    if (now >= MAX_CYCLES) begin
      fail($sformatf("run did not end within %0d cycles", MAX_CYCLES));
      finish_run();
    end
  end

  // SEQUENCER
  int loaded_set = -1;

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // The rate tables do not survive rst_n, so every reset forces a reload.
  task automatic reset_lane();
    reset_requests++;
    while (resets_done != reset_requests) @(posedge clk);
    loaded_set = -1;
  endtask

  task automatic wait_reported();
    while (inflight.size() != 0 || sending || next_send != send_limit) @(posedge clk);
  endtask

  task automatic wait_fetched();
    while (pool_job.size() != 0 || fetch_busy) @(posedge clk);
    cycles(4);
  endtask

  task automatic load_tables(int set, bit shuffle);
    for (int i = 0; i < TABLE_WORDS; i++) load_order[i] = i;
    if (shuffle) begin
      for (int i = TABLE_WORDS - 1; i > 0; i--) begin
        int other;
        int swap;
        other = $urandom_range(i);
        swap = load_order[i];
        load_order[i] = load_order[other];
        load_order[other] = swap;
      end
    end
    load_set = set;
    load_requests++;
    while (loads_done != load_requests) @(posedge clk);
    loaded_set = set;
  endtask

  // Sends jobs first to last-1, reloading the tables between jobs that use
  // different sets.
  task automatic run_jobs(int first, int last, bit shuffle);
    int stop;
    send_base = first;
    while (next_send < first) @(posedge clk);
    for (int job = first; job < last; job = stop) begin
      if (job_table(job) != loaded_set) begin
        wait_reported();
        wait_fetched();
        load_tables(job_table(job), shuffle);
      end
      stop = job + 1;
      while (stop < last && job_table(stop) == job_table(job)) stop++;
      send_limit = stop;
      while (next_send < stop) @(posedge clk);
    end
  endtask

  task automatic finish_jobs();
    wait_reported();
    wait_fetched();
    cycles(20);
  endtask

  function automatic void summary();
    $display("%s: %0d jobs sent, %0d reports, %0d fetches, %0d out words, %0d cycles",
             test, sent_count, reports_seen, fetches_sent, words_seen, now);
  endfunction

  // TESTS
  task automatic test_workload();
    real interval;
    keep_percent = 70;
    load_tables(0, 1'b0);
    run_jobs(0, job_count, 1'b0);
    finish_jobs();
    if (reports_seen != job_count) begin
      fail($sformatf("%0d reports for %0d jobs", reports_seen, job_count));
    end else begin
      interval = real'(report_cycle[job_count - 1] - report_cycle[8]) / real'(job_count - 9);
      $display("FIGURE cycles_per_candidate %0.1f", interval);
      $display("FIGURE steady_from_ns %0.1f", report_cycle[8] * period_ns);
      // The forward units are idle before the last four reports.
      $display("FIGURE steady_to_ns %0.1f", report_cycle[job_count - 5] * period_ns);
      if (interval > CANDIDATE_CYCLES)
        fail($sformatf("%0.2f cycles per candidate, more than %0.0f", interval, CANDIDATE_CYCLES));
    end
  endtask

  task automatic test_mixed();
    fetch_batch = 3;
    keep_percent = 60;
    job_gap = 2;
    run_jobs(0, job_count, 1'b0);
    finish_jobs();
  endtask

  task automatic test_stalls();
    rpt_ready_percent = 45;
    rpt_hold_percent = 2;
    rpt_hold_min = 300;
    rpt_hold_max = 800;
    out_ready_percent = 40;
    fetch_percent = 30;
    fetch_batch = 4;
    keep_percent = 60;
    job_gap = 6;
    load_gap = 5;
    run_jobs(0, job_count, 1'b0);
    finish_jobs();
  endtask

  task automatic test_reset();
    int first_mark;
    int second_mark;
    first_mark = int'(counts[2]);
    second_mark = int'(counts[3]);

    // first pulse once a few reports are in and a readout is likely running
    fetch_batch = 2;
    keep_percent = 80;
    load_tables(0, 1'b0);
    send_limit = first_mark;
    while (reports_seen < 4) @(posedge clk);
    while (!fetch_busy && inflight.size() > 0) @(posedge clk);
    cycles($urandom_range(5));
    send_base = first_mark;
    send_limit = first_mark;
    reset_lane();
    $display("reset at cycle %0d with %0d jobs sent", now, sent_count);

    // reload another set, then send
    run_jobs(first_mark, second_mark, 1'b0);
    while (reports_seen < first_mark / 2 + 6) @(posedge clk);
    cycles($urandom_range(40));

    // second pulse: the first table write goes in the first cycle after
    // the reset, and the next header as soon as the tables are back
    send_base = second_mark;
    send_limit = second_mark;
    reset_lane();
    load_tables(job_table(second_mark), 1'b0);
    send_limit = job_count;
    while (first_header_after_reset < 0) @(posedge clk);
    $display("after reset: job_ready high in cycle %0d, first header in cycle %0d (reset released in cycle %0d)",
             first_ready_after_reset, first_header_after_reset, now - since_reset);
    run_jobs(second_mark, job_count, 1'b0);
    finish_jobs();
  endtask

  task automatic test_edge();
    keep_percent = 100;
    fetch_batch = 2;
    run_jobs(0, job_count, 1'b0);
    finish_jobs();
  endtask

  task automatic test_tables();
    keep_percent = 90;
    load_gap = 4;
    run_jobs(0, job_count, 1'b1);
    finish_jobs();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    counts = '{default: '0};
    $readmemh($sformatf("tests/cases/lane/%s_count.hex", test), counts);
    $readmemh($sformatf("tests/cases/lane/%s_jobs.hex", test), jobs);
    for (int set = 0; set < TABLE_SETS; set++)
      $readmemh($sformatf("tests/cases/lane/tables_%0d.hex", set), tables, set * TABLE_WORDS, (set + 1) * TABLE_WORDS - 1);
    job_count = int'(counts[1]);
    if (counts[0] !== MAGIC || job_count < 1 || job_count > MAX_JOBS) begin
      fail($sformatf("no usable case files for test %s", test));
      finish_run();
    end
    if ($isunknown(tables[TABLE_SETS * TABLE_WORDS - 1])) begin
      fail("table files are incomplete");
      finish_run();
    end
    for (int job = 0; job < job_count; job++)
      if (jobs[job * JOB_WORDS + 51] !== 64'(job)) begin
        fail($sformatf("case file of test %s is damaged at job %0d", test, job));
        finish_run();
      end

    reset_length = 16;
    reset_lane();
    cycles(4);

    case (test)
      "workload": test_workload();
      "mixed":    test_mixed();
      "stalls":   test_stalls();
      "reset":    test_reset();
      "edge":     test_edge();
      "tables":   test_tables();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    summary();
    if (!rst_n || idle !== 1'b1) fail($sformatf("lane not idle at the end (idle %b)", idle));
    finish_run();
  end

endmodule
