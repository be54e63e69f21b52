// Folded cost unit against the release 1.0 unit: reports and copy credits in order, each unit with its own copy ring.
module rdo_cost_fold_tb;

  localparam int MAX_CANDIDATES = 512;
  localparam int MIN_COMPARED = 150;
  localparam int RUN_LIMIT = 300000;
  localparam int STALL_LIMIT = 3000;
  localparam int REPORT_LIMIT = 12;
  localparam int LIMIT_8X8 = 256;
  localparam int LIMIT_4X4 = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CANDIDATES
  // Both units take the same list, each at the pace of its own handshakes.
  logic        cand_size8 [MAX_CANDIDATES];
  logic [42:0] cand_desc [MAX_CANDIDATES];
  logic [15:0] cand_rate [MAX_CANDIDATES];
  logic        cand_eligible [MAX_CANDIDATES];
  logic [63:0] cand_recon [MAX_CANDIDATES][16];
  logic [63:0] cand_original [MAX_CANDIDATES][16];
  bit          cand_measured [MAX_CANDIDATES];
  int          cand_total = 0;

  // SEQUENCER CONTROLS
  int  released = 0;         // candidates the drivers may start
  int  restart_point = 0;    // first candidate after the latest reset
  int  offer_percent = 100;  // chance of a beat in a free cycle
  int  ready_percent = 100;  // chance of cr_ready
  int  write_percent = 100;  // chance of a copy word write in a free cycle
  bit  isolate = 1'b0;       // a candidate starts only once the one before is reported
  bit  hold_payload = 1'b0;  // keep the last beat on rc_* between beats instead of noise

  function automatic int beats_of(input int index);
    return cand_size8[index] ? 16 : 4;
  endfunction

  // SCOREBOARD STATE
  int     compared = 0;
  int     credits_compared = 0;
  int     saturated = 0;         // reports at the largest cost
  int     zero_cost = 0;
  int     errors = 0;
  longint last_progress = 0;
  int     span_max [2][2];     // [side][size8]
  int     span_count [2][2];

  function automatic void report_error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // SIDES
  // Side 0 is the unit under test and side 1 the reference. Each has its
  // own copy ring, written ahead of its beats as the forward path does and
  // rewritten as soon as its own credits allow, so that a credit returned
  // too early shows up as a wrong cost.
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic        rc_valid = 1'b0;
    logic        rc_ready;
    logic [63:0] rc_data = '0;
    logic        rc_last = 1'b0;
    logic [42:0] rc_desc = '0;
    logic [15:0] rc_rate = '0;
    logic        rc_eligible = 1'b0;
    logic        copy_rd_en;
    logic [5:0]  copy_rd_addr;
    logic [63:0] copy_rd_data;
    logic        copy_free_valid;
    logic [4:0]  copy_free_words;
    logic        cr_valid;
    logic        cr_ready = 1'b0;
    logic [42:0] cr_data;
    logic        copy_wr_en = 1'b0;
    logic [5:0]  copy_wr_addr = '0;
    logic [63:0] copy_wr_data = '0;

    if (side == 0) begin : g_unit
      rdo_cost u_cost (
        .clk             (clk),
        .rst_n           (rst_n),
        .rc_valid        (rc_valid),
        .rc_ready        (rc_ready),
        .rc_data         (rc_data),
        .rc_last         (rc_last),
        .rc_desc         (rc_desc),
        .rc_rate         (rc_rate),
        .rc_eligible     (rc_eligible),
        .copy_rd_en      (copy_rd_en),
        .copy_rd_addr    (copy_rd_addr),
        .copy_rd_data    (copy_rd_data),
        .copy_free_valid (copy_free_valid),
        .copy_free_words (copy_free_words),
        .cr_valid        (cr_valid),
        .cr_ready        (cr_ready),
        .cr_data         (cr_data)
      );
    end else begin : g_unit
      rdo_cost_ref u_cost (
        .clk             (clk),
        .rst_n           (rst_n),
        .rc_valid        (rc_valid),
        .rc_ready        (rc_ready),
        .rc_data         (rc_data),
        .rc_last         (rc_last),
        .rc_desc         (rc_desc),
        .rc_rate         (rc_rate),
        .rc_eligible     (rc_eligible),
        .copy_rd_en      (copy_rd_en),
        .copy_rd_addr    (copy_rd_addr),
        .copy_rd_data    (copy_rd_data),
        .copy_free_valid (copy_free_valid),
        .copy_free_words (copy_free_words),
        .cr_valid        (cr_valid),
        .cr_ready        (cr_ready),
        .cr_data         (cr_data)
      );
    end

    rdo_tile_ram u_copy (
      .clk     (clk),
      .wr_en   (copy_wr_en),
      .wr_addr (copy_wr_addr),
      .wr_mask ('1),
      .wr_data (copy_wr_data),
      .rd_en   (copy_rd_en),
      .rd_addr (copy_rd_addr),
      .rd_data (copy_rd_data),
      .test_enable (1'b0)
    );

    // COPY RING WRITER
    int       write_next = 0;      // candidate whose copy is written next
    int       write_word = 0;
    bit       writing = 1'b0;
    logic [5:0] write_pointer = '0;
    int       ring_free = 64;
    logic     credit_valid = 1'b0;
    logic [4:0] credit_words = '0;

    always @(posedge clk) begin
      if (!rst_n) begin
        write_next    <= restart_point;
        write_word    <= 0;
        writing       <= 1'b0;
        write_pointer <= '0;
        ring_free     <= 64;
        credit_valid  <= 1'b0;
        copy_wr_en    <= 1'b0;
      end else begin
        int  free_now;
        bit  busy;
        int  word;
        int  next;
        credit_valid <= copy_free_valid;
        credit_words <= copy_free_words;
        free_now = ring_free + (credit_valid ? int'(credit_words) : 0);
        busy = writing;
        word = write_word;
        next = write_next;
        if (!busy && next < released && free_now >= beats_of(next)) begin
          busy = 1'b1;
          word = 0;
          free_now -= beats_of(next);
        end
        copy_wr_en <= 1'b0;
        if (busy && $urandom_range(0, 99) < write_percent) begin
          copy_wr_en    <= 1'b1;
          copy_wr_addr  <= write_pointer;
          copy_wr_data  <= cand_original[next][word];
          write_pointer <= write_pointer + 6'd1;
          if (word == beats_of(next) - 1) begin
            busy = 1'b0;
            next++;
          end else begin
            word++;
          end
        end
        writing    <= busy;
        write_word <= word;
        write_next <= next;
        ring_free  <= free_now;
      end
    end

    // BEAT DRIVER
    int     beat_next = 0;       // candidate of the next beat
    int     beat_index = 0;
    int     reported = 0;        // candidates whose report has been taken
    longint first_taken [MAX_CANDIDATES];

    always @(posedge clk) begin
      if (!rst_n) begin
        rc_valid   <= 1'b0;
        beat_next  <= restart_point;
        beat_index <= 0;
      end else begin
        bit take;
        int next;
        int index;
        bit may_offer;
        take = rc_valid && rc_ready;
        next = beat_next;
        index = beat_index;
        if (take) begin
          if (index == 0) begin
            first_taken[next] = cycle;
          end
          if (index == beats_of(next) - 1) begin
            next++;
            index = 0;
          end else begin
            index++;
          end
        end
        if (index == 0) begin
          // The copy is written in full before the first beat, as in the lane.
          may_offer = next < released && write_next > next && (!isolate || reported == next);
        end else begin
          may_offer = 1'b1;
        end
        if (rc_valid && !take) begin
          // held until taken
        end else if (may_offer && $urandom_range(0, 99) < offer_percent) begin
          rc_valid    <= 1'b1;
          rc_data     <= cand_recon[next][index];
          rc_last     <= index == beats_of(next) - 1;
          rc_desc     <= cand_desc[next];
          rc_rate     <= cand_rate[next];
          rc_eligible <= cand_eligible[next];
        end else begin
          rc_valid <= 1'b0;
          if (!hold_payload) begin
            rc_data     <= {$urandom, $urandom};
            rc_last     <= 1'($urandom);
            rc_desc     <= {11'($urandom), $urandom};
            rc_rate     <= 16'($urandom);
            rc_eligible <= 1'($urandom);
          end
        end
        beat_next  <= next;
        beat_index <= index;
      end
    end

    // REPORTS AND CREDITS
    logic [42:0] report_queue [$];
    logic [4:0]  credit_queue [$];
    logic        report_waiting = 1'b0;
    logic [42:0] report_held;
    bit          report_rose;

    always @(posedge clk) begin
      cr_ready <= $urandom_range(0, 99) < ready_percent;
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        report_queue.delete();
        credit_queue.delete();
        reported <= restart_point;
        report_waiting <= 1'b0;
      end else begin
        if (cr_valid && cr_ready) begin
          report_queue.push_back(cr_data);
          reported <= reported + 1;
          last_progress = cycle;
        end
        if (copy_free_valid) begin
          credit_queue.push_back(copy_free_words);
        end
        if (side == 0) begin
          if (report_waiting && (!cr_valid || cr_data !== report_held)) begin
            report_error("report changed or dropped before cr_ready");
          end
          if ($isunknown({cr_valid, copy_free_valid, rc_ready})) begin
            report_error("unknown bits on a handshake");
          end
        end
        report_waiting <= cr_valid && !cr_ready;
        report_held    <= cr_data;
        // Cycles from the first beat taken to the report, for candidates
        // sent alone with every handshake ready.
        if (cr_valid && !report_waiting && reported < MAX_CANDIDATES && cand_measured[reported]) begin
          int span;
          int size8;
          span = int'(cycle - first_taken[reported]);
          size8 = int'(cand_size8[reported]);
          span_count[side][size8]++;
          if (span > span_max[side][size8]) span_max[side][size8] = span;
        end
      end
    end
  end

  // COMPARE
  always @(posedge clk) begin
    if (rst_n) begin
      while (g_side[0].report_queue.size() > 0 && g_side[1].report_queue.size() > 0) begin
        logic [42:0] got;
        logic [42:0] want;
        got = g_side[0].report_queue.pop_front();
        want = g_side[1].report_queue.pop_front();
        if (want[42:10] == '1) saturated++;
        if (want[42:10] == '0) zero_cost++;
        if (got !== want) begin
          report_error($sformatf("report %0d: cost %h eligible %b tag %0d candidate %0d slot %0d, expected cost %h eligible %b tag %0d candidate %0d slot %0d",
                                 compared, got[42:10], got[9], got[8:6], got[5:3], got[2:0],
                                 want[42:10], want[9], want[8:6], want[5:3], want[2:0]));
        end
        compared++;
      end
      while (g_side[0].credit_queue.size() > 0 && g_side[1].credit_queue.size() > 0) begin
        logic [4:0] got;
        logic [4:0] want;
        got = g_side[0].credit_queue.pop_front();
        want = g_side[1].credit_queue.pop_front();
        if (got !== want) begin
          report_error($sformatf("copy credit %0d: %0d words, expected %0d", credits_compared, got, want));
        end
        credits_compared++;
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > RUN_LIMIT) begin
      $display("ERROR watchdog: %0d cycles", cycle);
      $display("BENCH FAIL compared %0d", compared);
      $finish;
    end
    if (rst_n && g_side[0].reported < released && cycle - last_progress > STALL_LIMIT) begin
      $display("ERROR watchdog: no report for %0d cycles with candidate %0d of %0d outstanding",
               STALL_LIMIT, g_side[0].reported, released);
      $display("BENCH FAIL compared %0d", compared);
      $finish;
    end
  end

  // CANDIDATE MAKING
  function automatic logic [15:0] pick_sample(input int style);
    case (style)
      0: return 16'($signed($urandom_range(0, 16383)) - 8192);
      1: return 16'($signed($urandom_range(0, 64)) - 32);
      2: return ($urandom_range(0, 1) == 0) ? 16'h7fff : 16'h8000;
      default: return 16'($signed($urandom_range(0, 2047)) - 1024);
    endcase
  endfunction

  function automatic void make_candidate(input logic size8, input int style, input logic [23:0] lambda,
                                         input logic [15:0] rate);
    int index;
    index = cand_total;
    cand_total++;
    cand_size8[index] = size8;
    cand_desc[index] = {3'($urandom), lambda, 6'($urandom), 3'($urandom), size8, 3'($urandom_range(0, 6)),
                        3'($urandom)};
    cand_rate[index] = rate;
    cand_eligible[index] = 1'($urandom);
    cand_measured[index] = 1'b0;
    for (int beat = 0; beat < 16; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] original;
        logic [15:0] recon;
        // The copy holds the job's 11-bit residual samples, sign extended.
        case (style)
          2: begin
            original = ($urandom_range(0, 1) == 0) ? 16'sd1023 : -16'sd1024;
            recon = original[15] ? 16'h7fff : 16'h8000;
          end
          4: begin
            original = 16'($signed($urandom_range(0, 2047)) - 1024);
            recon = original;
          end
          default: begin
            original = 16'($signed($urandom_range(0, 2047)) - 1024);
            recon = pick_sample(style);
          end
        endcase
        cand_original[index][beat][16*lane +: 16] = original;
        cand_recon[index][beat][16*lane +: 16] = recon;
      end
    end
  endfunction

  function automatic logic [23:0] pick_lambda();
    case ($urandom_range(0, 7))
      0:       return 24'd0;
      1:       return 24'hffffff;
      2:       return 24'($urandom_range(1, 255));
      default: return 24'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] pick_rate();
    case ($urandom_range(0, 7))
      0:       return 16'd0;
      1:       return 16'hffff;
      2:       return 16'($urandom_range(0, 400));
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic release_all();
    released = cand_total;
  endtask

  task automatic wait_reported(input int limit);
    int waited;
    waited = 0;
    while ((g_side[0].reported < released || g_side[1].reported < released) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("candidates not reported after %0d cycles (unit %0d, reference %0d of %0d)",
                             limit, g_side[0].reported, g_side[1].reported, released));
    end
  endtask

  // SEQUENCE
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    hold_payload = $test$plusargs("hold_payload");
    void'($urandom(seed));
    span_max = '{'{0, 0}, '{0, 0}};
    span_count = '{'{0, 0}, '{0, 0}};
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Extremes: saturated SSE, saturated lambda x rate, zero error, both sizes
    make_candidate(1'b1, 2, 24'hffffff, 16'hffff);
    make_candidate(1'b1, 2, 24'd0, 16'd0);
    make_candidate(1'b0, 2, 24'hffffff, 16'hffff);
    make_candidate(1'b1, 4, 24'hffffff, 16'hffff);
    make_candidate(1'b0, 4, 24'd0, 16'd0);
    make_candidate(1'b1, 4, 24'd0, 16'd0);
    make_candidate(1'b1, 0, 24'hffffff, 16'h8000);
    make_candidate(1'b0, 0, 24'd1, 16'hffff);
    make_candidate(1'b0, 2, 24'd0, 16'd1);
    make_candidate(1'b1, 2, 24'd0, 16'd0);
    release_all();
    wait_reported(4000);

    // Back to back, sizes mixed, every handshake ready
    for (int i = 0; i < 40; i++) begin
      make_candidate(1'($urandom), i % 4, pick_lambda(), pick_rate());
    end
    release_all();
    wait_reported(8000);

    // Random gaps, report and copy stalls
    offer_percent = 60;
    ready_percent = 50;
    write_percent = 70;
    for (int i = 0; i < 60; i++) begin
      make_candidate(1'($urandom), i % 4, pick_lambda(), pick_rate());
    end
    release_all();
    wait_reported(20000);

    // Reports held back for long, so that the next candidate waits at the beats
    offer_percent = 90;
    ready_percent = 3;
    for (int i = 0; i < 16; i++) begin
      make_candidate(1'($urandom), i % 4, pick_lambda(), pick_rate());
    end
    release_all();
    wait_reported(40000);

    // Reset with a candidate half taken by the unit under test
    offer_percent = 80;
    ready_percent = 80;
    write_percent = 100;
    for (int i = 0; i < 3; i++) begin
      make_candidate(1'b1, 0, pick_lambda(), pick_rate());
    end
    release_all();
    while (!(g_side[0].beat_next == released - 2 && g_side[0].beat_index >= 5)) begin
      @(posedge clk);
    end
    $display("reset with candidate %0d at beat %0d in the unit under test", released - 2, g_side[0].beat_index);
    rst_n <= 1'b0;
    restart_point = released;
    repeat ($urandom_range(16, 24)) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < 30; i++) begin
      make_candidate(1'($urandom), i % 4, pick_lambda(), pick_rate());
    end
    release_all();
    wait_reported(20000);

    // A reset just after a report, then traffic again
    offer_percent = 100;
    ready_percent = 100;
    make_candidate(1'b0, 0, pick_lambda(), pick_rate());
    make_candidate(1'b0, 0, pick_lambda(), pick_rate());
    release_all();
    while (g_side[0].reported != released - 1) begin
      @(posedge clk);
    end
    rst_n <= 1'b0;
    restart_point = released;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < 20; i++) begin
      make_candidate(1'($urandom), i % 4, pick_lambda(), pick_rate());
    end
    release_all();
    wait_reported(10000);

    // RATE
    // Each candidate alone with every handshake ready, from its first beat taken to its report
    isolate = 1'b1;
    for (int i = 0; i < 16; i++) begin
      make_candidate(1'(i % 2), i % 4, pick_lambda(), pick_rate());
      cand_measured[cand_total - 1] = 1'b1;
    end
    release_all();
    wait_reported(10000);
    isolate = 1'b0;

    repeat (20) @(posedge clk);

    // VERDICT
    if (g_side[0].report_queue.size() != 0 || g_side[1].report_queue.size() != 0) begin
      report_error($sformatf("reports left over: %0d from the unit, %0d from the reference",
                             g_side[0].report_queue.size(), g_side[1].report_queue.size()));
    end
    if (g_side[0].credit_queue.size() != 0 || g_side[1].credit_queue.size() != 0) begin
      report_error($sformatf("credits left over: %0d from the unit, %0d from the reference",
                             g_side[0].credit_queue.size(), g_side[1].credit_queue.size()));
    end
    if (saturated == 0 || zero_cost == 0) begin
      report_error($sformatf("reports at the largest cost: %0d, at zero: %0d, both needed", saturated, zero_cost));
    end
    if (compared < MIN_COMPARED) begin
      report_error($sformatf("only %0d reports compared, at least %0d needed", compared, MIN_COMPARED));
    end
    if (span_count[0][1] == 0 || span_count[0][0] == 0) begin
      report_error("no candidate was measured for the rate");
    end
    if (span_max[0][1] > LIMIT_8X8 || span_max[0][0] > LIMIT_4X4) begin
      report_error($sformatf("too slow: 8x8 %0d cycles (at most %0d), 4x4 %0d cycles (at most %0d)",
                             span_max[0][1], LIMIT_8X8, span_max[0][0], LIMIT_4X4));
    end
    $display("RATE first beat taken to report: 8x8 %0d cycles (at most %0d), 4x4 %0d cycles (at most %0d); release 1.0 %0d and %0d",
             span_max[0][1], LIMIT_8X8, span_max[0][0], LIMIT_4X4, span_max[1][1], span_max[1][0]);
    $display("candidates %0d, copy credits compared %0d, saturated costs %0d, zero costs %0d, errors %0d",
             cand_total, credits_compared, saturated, zero_cost, errors);
    if (errors == 0) begin
      $display("BENCH PASS compared %0d", compared);
    end else begin
      $display("BENCH FAIL compared %0d", compared);
    end
    $finish;
  end

endmodule
