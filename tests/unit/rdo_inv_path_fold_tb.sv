// Folded inverse path against the release 1.0 unit: result writes, reconstruction beats and tile writes, value by value.
module rdo_inv_path_fold_tb;

  localparam int MAX_CANDIDATES = 320;
  localparam int MIN_COMPARED = 1500;
  localparam int RUN_LIMIT = 600000;
  localparam int STALL_LIMIT = 4000;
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
  // Levels go in scan order, as the traceback sends them.
  logic        cand_size8 [MAX_CANDIDATES];
  logic [42:0] cand_desc [MAX_CANDIDATES];
  logic [15:0] cand_rate [MAX_CANDIDATES];
  logic        cand_eligible [MAX_CANDIDATES];
  logic [15:0] cand_level [MAX_CANDIDATES][64];
  logic [1:0]  cand_state [MAX_CANDIDATES][64];
  bit          cand_measured [MAX_CANDIDATES];
  int          cand_total = 0;

  function automatic int levels_of(input int index);
    return cand_size8[index] ? 64 : 16;
  endfunction

  function automatic bit lfnst_of(input int index);
    return cand_desc[index][5:3] == 3'd5 || cand_desc[index][5:3] == 3'd6;
  endfunction

  // SEQUENCER CONTROLS
  int  released = 0;
  int  restart_point = 0;
  int  offer_percent = 100;
  int  rw_percent = 100;     // chance of rw_ready
  int  rc_percent = 100;     // chance of rc_ready
  bit  isolate = 1'b0;       // a candidate starts only once the one before is out
  bit  hold_payload = 1'b0;

  // KERNEL LOADS
  logic        load_en = 1'b0;
  logic [9:0]  load_addr = '0;
  logic [31:0] load_data = '0;

  // SCOREBOARD STATE
  int     compared = 0;          // rc beats and result words
  int     tile_compared = 0;     // lane writes of the coefficient and transpose tiles
  int     errors = 0;
  longint last_progress = 0;
  int     lfnst_span_max [2][2];   // [side][size8]
  int     lfnst_span_count [2][2];
  int     handover_max [2][2];
  int     kernel_span_max [2][2];
  int     clip_high = 0;
  int     clip_low = 0;

  function automatic void report_error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // SIDES
  // Side 0 is the unit under test and side 1 the reference.
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic         lv_valid = 1'b0;
    logic         lv_ready;
    logic [15:0]  lv_level = '0;
    logic [1:0]   lv_state = '0;
    logic [5:0]   lv_pos = '0;
    logic         lv_last = 1'b0;
    logic [42:0]  lv_desc = '0;
    logic [15:0]  lv_rate = '0;
    logic         lv_eligible = 1'b0;
    logic         kinv_rd_en;
    logic [7:0]   kinv_rd_addr;
    logic [127:0] kinv_rd_data;
    logic         itile_wr_en;
    logic [5:0]   itile_wr_addr;
    logic [63:0]  itile_wr_mask;
    logic [63:0]  itile_wr_data;
    logic         itile_rd_en;
    logic [5:0]   itile_rd_addr;
    logic [63:0]  itile_rd_data;
    logic         rw_valid;
    logic         rw_ready = 1'b0;
    logic [7:0]   rw_addr;
    logic [63:0]  rw_data;
    logic         rc_valid;
    logic         rc_ready = 1'b0;
    logic [63:0]  rc_data;
    logic         rc_last;
    logic [42:0]  rc_desc;
    logic [15:0]  rc_rate;
    logic         rc_eligible;

    if (side == 0) begin : g_unit
      rdo_inv_path u_inv (
        .clk           (clk),
        .rst_n         (rst_n),
        .lv_valid      (lv_valid),
        .lv_ready      (lv_ready),
        .lv_level      (lv_level),
        .lv_state      (lv_state),
        .lv_pos        (lv_pos),
        .lv_last       (lv_last),
        .lv_desc       (lv_desc),
        .lv_rate       (lv_rate),
        .lv_eligible   (lv_eligible),
        .kinv_rd_en    (kinv_rd_en),
        .kinv_rd_addr  (kinv_rd_addr),
        .kinv_rd_data  (kinv_rd_data),
        .itile_wr_en   (itile_wr_en),
        .itile_wr_addr (itile_wr_addr),
        .itile_wr_mask (itile_wr_mask),
        .itile_wr_data (itile_wr_data),
        .itile_rd_en   (itile_rd_en),
        .itile_rd_addr (itile_rd_addr),
        .itile_rd_data (itile_rd_data),
        .rw_valid      (rw_valid),
        .rw_ready      (rw_ready),
        .rw_addr       (rw_addr),
        .rw_data       (rw_data),
        .rc_valid      (rc_valid),
        .rc_ready      (rc_ready),
        .rc_data       (rc_data),
        .rc_last       (rc_last),
        .rc_desc       (rc_desc),
        .rc_rate       (rc_rate),
        .rc_eligible   (rc_eligible)
      );
    end else begin : g_unit
      rdo_inv_path_ref u_inv (
        .clk           (clk),
        .rst_n         (rst_n),
        .lv_valid      (lv_valid),
        .lv_ready      (lv_ready),
        .lv_level      (lv_level),
        .lv_state      (lv_state),
        .lv_pos        (lv_pos),
        .lv_last       (lv_last),
        .lv_desc       (lv_desc),
        .lv_rate       (lv_rate),
        .lv_eligible   (lv_eligible),
        .kinv_rd_en    (kinv_rd_en),
        .kinv_rd_addr  (kinv_rd_addr),
        .kinv_rd_data  (kinv_rd_data),
        .itile_wr_en   (itile_wr_en),
        .itile_wr_addr (itile_wr_addr),
        .itile_wr_mask (itile_wr_mask),
        .itile_wr_data (itile_wr_data),
        .itile_rd_en   (itile_rd_en),
        .itile_rd_addr (itile_rd_addr),
        .itile_rd_data (itile_rd_data),
        .rw_valid      (rw_valid),
        .rw_ready      (rw_ready),
        .rw_addr       (rw_addr),
        .rw_data       (rw_data),
        .rc_valid      (rc_valid),
        .rc_ready      (rc_ready),
        .rc_data       (rc_data),
        .rc_last       (rc_last),
        .rc_desc       (rc_desc),
        .rc_rate       (rc_rate),
        .rc_eligible   (rc_eligible)
      );
    end

    rdo_kernel_ram u_kernel (
      .clk       (clk),
      .rst_n     (rst_n),
      .rd_en     (kinv_rd_en),
      .rd_addr   (kinv_rd_addr),
      .rd_data   (kinv_rd_data),
      .load_en   (load_en),
      .load_addr (load_addr),
      .load_data (load_data),
      .test_enable (1'b0)
    );

    rdo_tile_ram u_tile (
      .clk     (clk),
      .wr_en   (itile_wr_en),
      .wr_addr (itile_wr_addr),
      .wr_mask (itile_wr_mask),
      .wr_data (itile_wr_data),
      .rd_en   (itile_rd_en),
      .rd_addr (itile_rd_addr),
      .rd_data (itile_rd_data),
      .test_enable (1'b0)
    );

    // LEVEL DRIVER
    // A slot is given to a new candidate only once the last beat of the
    // slot's previous candidate has left, as the lane frees slots later still.
    int     level_next = 0;
    int     level_index = 0;
    int     finished = 0;          // candidates whose last reconstruction beat has been taken
    logic [7:0] slot_busy = '0;
    longint first_taken [MAX_CANDIDATES];
    longint finish_cycle [MAX_CANDIDATES];

    always @(posedge clk) begin
      if (!rst_n) begin
        lv_valid    <= 1'b0;
        level_next  <= restart_point;
        level_index <= 0;
        slot_busy   <= '0;
      end else begin
        bit         take;
        int         next;
        int         index;
        bit         may_offer;
        logic [7:0] busy;
        take = lv_valid && lv_ready;
        next = level_next;
        index = level_index;
        busy = slot_busy;
        if (rc_valid && rc_ready && rc_last) begin
          busy[rc_desc[42:40]] = 1'b0;
        end
        if (take) begin
          last_progress = cycle;
          if (index == 0) begin
            first_taken[next] = cycle;
            busy[cand_desc[next][42:40]] = 1'b1;
          end
          if (index == levels_of(next) - 1) begin
            next++;
            index = 0;
          end else begin
            index++;
          end
        end
        if (index == 0) begin
          may_offer = next < released && !busy[cand_desc[next][42:40]] && !slot_busy[cand_desc[next][42:40]]
                      && (!isolate || finished == next);
        end else begin
          may_offer = 1'b1;
        end
        if (lv_valid && !take) begin
          // held until taken
        end else if (may_offer && $urandom_range(0, 99) < offer_percent) begin
          lv_valid    <= 1'b1;
          lv_level    <= cand_level[next][index];
          lv_state    <= cand_state[next][index];
          lv_pos      <= 6'(index);
          lv_last     <= index == levels_of(next) - 1;
          lv_desc     <= cand_desc[next];
          lv_rate     <= cand_rate[next];
          lv_eligible <= cand_eligible[next];
        end else begin
          lv_valid <= 1'b0;
          if (!hold_payload) begin
            lv_level    <= 16'($urandom);
            lv_state    <= 2'($urandom);
            lv_pos      <= 6'($urandom);
            lv_last     <= 1'($urandom);
            lv_desc     <= {11'($urandom), $urandom};
            lv_rate     <= 16'($urandom);
            lv_eligible <= 1'($urandom);
          end
        end
        level_next  <= next;
        level_index <= index;
        slot_busy   <= busy;
      end
    end

    // OUTPUT STREAMS
    // Level words and reconstruction words share the result port, and a fold
    // may interleave them differently, so each kind is kept in order of its own.
    logic [71:0]  level_words [$];     // {addr, data}
    logic [71:0]  recon_words [$];
    logic [124:0] recon_beats [$];     // {last, eligible, rate, desc, data}
    logic [31:0]  lane_writes [256][$];  // {mask, data} of lane 4 x word + lane
    logic         rw_waiting = 1'b0;
    logic         rc_waiting = 1'b0;
    logic [71:0]  rw_held;
    logic [124:0] rc_held;
    longint       kernel_first = -1;
    longint       kernel_last = -1;
    longint       ctile_last_write = -1;
    longint       ctile_first_read = -1;

    always @(posedge clk) begin
      rw_ready <= $urandom_range(0, 99) < rw_percent;
      rc_ready <= $urandom_range(0, 99) < rc_percent;
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        level_words.delete();
        recon_words.delete();
        recon_beats.delete();
        foreach (lane_writes[key]) lane_writes[key].delete();
        finished <= restart_point;
        rw_waiting <= 1'b0;
        rc_waiting <= 1'b0;
        kernel_first = -1;
        ctile_last_write = -1;
        ctile_first_read = -1;
      end else begin
        if (rw_valid && rw_ready) begin
          if (rw_addr[4]) begin
            recon_words.push_back({rw_addr, rw_data});
          end else begin
            level_words.push_back({rw_addr, rw_data});
          end
          last_progress = cycle;
        end
        if (rc_valid && rc_ready) begin
          recon_beats.push_back({rc_last, rc_eligible, rc_rate, rc_desc, rc_data});
          last_progress = cycle;
          if (rc_last) begin
            finished <= finished + 1;
            if (finished < MAX_CANDIDATES) finish_cycle[finished] = cycle;
            // LFNST time of a candidate sent alone: from its first kernel
            // read to its last write into the coefficient tile.
            if (finished < MAX_CANDIDATES && cand_measured[finished]) begin
              int size8;
              size8 = int'(cand_size8[finished]);
              if (lfnst_of(finished) && kernel_first >= 0) begin
                int span;
                span = int'(ctile_last_write - kernel_first) + 1;
                lfnst_span_count[side][size8]++;
                if (span > lfnst_span_max[side][size8]) lfnst_span_max[side][size8] = span;
                span = int'(kernel_last - kernel_first) + 1;
                if (span > kernel_span_max[side][size8]) kernel_span_max[side][size8] = span;
              end
              if (ctile_first_read >= 0 && int'(ctile_first_read - first_taken[finished]) > handover_max[side][size8]) begin
                handover_max[side][size8] = int'(ctile_first_read - first_taken[finished]);
              end
            end
            kernel_first = -1;
            ctile_last_write = -1;
            ctile_first_read = -1;
          end
        end
        if (kinv_rd_en === 1'b1) begin
          if (kernel_first < 0) kernel_first = cycle;
          kernel_last = cycle;
        end
        if (itile_rd_en === 1'b1 && !itile_rd_addr[5] && ctile_first_read < 0) begin
          ctile_first_read = cycle;
        end
        if (itile_wr_en === 1'b1) begin
          if (!itile_wr_addr[5]) begin
            ctile_last_write = cycle;
          end
          for (int lane = 0; lane < 4; lane++) begin
            logic [15:0] mask;
            mask = itile_wr_mask[16*lane +: 16];
            if (mask != '0) begin
              lane_writes[4*int'(itile_wr_addr) + lane].push_back({mask, itile_wr_data[16*lane +: 16] & mask});
            end
          end
        end
        if (side == 0) begin
          if (rw_waiting && (!rw_valid || {rw_addr, rw_data} !== rw_held)) begin
            report_error("result write changed or dropped before rw_ready");
          end
          if (rc_waiting && (!rc_valid || {rc_last, rc_eligible, rc_rate, rc_desc, rc_data} !== rc_held)) begin
            report_error("reconstruction beat changed or dropped before rc_ready");
          end
          if ($isunknown({rw_valid, rc_valid, lv_ready, kinv_rd_en, itile_wr_en, itile_rd_en})) begin
            report_error("unknown bits on a handshake or a memory enable");
          end
        end
        rw_waiting <= rw_valid && !rw_ready;
        rw_held    <= {rw_addr, rw_data};
        rc_waiting <= rc_valid && !rc_ready;
        rc_held    <= {rc_last, rc_eligible, rc_rate, rc_desc, rc_data};
      end
    end
  end

  // COMPARE
  function automatic void compare_words(input string kind, input logic [71:0] got, input logic [71:0] want);
    if (got !== want) begin
      report_error($sformatf("%s word %0d: address %h data %h, expected address %h data %h", kind, compared,
                             got[71:64], got[63:0], want[71:64], want[63:0]));
    end
    compared++;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      while (g_side[0].level_words.size() > 0 && g_side[1].level_words.size() > 0) begin
        compare_words("level", g_side[0].level_words.pop_front(), g_side[1].level_words.pop_front());
      end
      while (g_side[0].recon_words.size() > 0 && g_side[1].recon_words.size() > 0) begin
        compare_words("reconstruction", g_side[0].recon_words.pop_front(), g_side[1].recon_words.pop_front());
      end
      while (g_side[0].recon_beats.size() > 0 && g_side[1].recon_beats.size() > 0) begin
        logic [124:0] got;
        logic [124:0] want;
        got = g_side[0].recon_beats.pop_front();
        want = g_side[1].recon_beats.pop_front();
        if (got !== want) begin
          report_error($sformatf("rc beat %0d: last %b eligible %b rate %h desc %h data %h, expected %b %b %h %h %h",
                                 compared, got[124], got[123], got[122:107], got[106:64], got[63:0],
                                 want[124], want[123], want[122:107], want[106:64], want[63:0]));
        end
        compared++;
      end
      for (int key = 0; key < 256; key++) begin
        while (g_side[0].lane_writes[key].size() > 0 && g_side[1].lane_writes[key].size() > 0) begin
          logic [31:0] got;
          logic [31:0] want;
          got = g_side[0].lane_writes[key].pop_front();
          want = g_side[1].lane_writes[key].pop_front();
          if (key < 128 && want[15:0] == 16'h7fff) clip_high++;
          if (key < 128 && want[15:0] == 16'h8000) clip_low++;
          if (got !== want) begin
            report_error($sformatf("tile word %0d lane %0d: mask %h value %h, expected mask %h value %h",
                                   key / 4, key % 4, got[31:16], got[15:0], want[31:16], want[15:0]));
          end
          tile_compared++;
        end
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
    if (rst_n && g_side[0].finished < released && cycle - last_progress > STALL_LIMIT) begin
      $display("ERROR watchdog: nothing moved for %0d cycles with candidate %0d of %0d outstanding",
               STALL_LIMIT, g_side[0].finished, released);
      $display("BENCH FAIL compared %0d", compared);
      $finish;
    end
  end

  // CANDIDATE MAKING
  // Levels stay within the traceback's reach (magnitude at most 16385), and
  // those of an LFNST candidate beyond scan position 7 are zero.
  function automatic logic [15:0] pick_level(input int style);
    case (style)
      0: return 16'($signed($urandom_range(0, 64)) - 32);
      1: return ($urandom_range(0, 2) == 0) ? 16'($signed($urandom_range(0, 32770)) - 16385) : 16'd0;
      2: return ($urandom_range(0, 1) == 0) ? 16'sd16385 : -16'sd16385;
      3: return 16'($signed($urandom_range(0, 32770)) - 16385);
      default: return ($urandom_range(0, 3) == 0) ? 16'($signed($urandom_range(0, 8)) - 4) : 16'd0;
    endcase
  endfunction

  function automatic void make_candidate(input logic size8, input logic [2:0] candidate, input int style,
                                         input logic [5:0] qp, input logic [2:0] slot);
    int index;
    index = cand_total;
    cand_total++;
    cand_size8[index] = size8;
    cand_desc[index] = {slot, 24'($urandom), qp, 1'($urandom), 2'($urandom), size8, candidate, 3'($urandom)};
    cand_rate[index] = 16'($urandom);
    cand_eligible[index] = 1'($urandom);
    cand_measured[index] = 1'b0;
    for (int n = 0; n < 64; n++) begin
      cand_state[index][n] = 2'($urandom);
      cand_level[index][n] = (lfnst_of(index) && n >= 8) ? 16'd0 : pick_level(style);
    end
  endfunction

  function automatic logic [2:0] pick_candidate();
    case ($urandom_range(0, 5))
      0, 1:    return 3'd5;
      2, 3:    return 3'd6;
      default: return 3'($urandom_range(0, 4));
    endcase
  endfunction

  function automatic void random_candidate(input int style);
    make_candidate(1'($urandom), pick_candidate(), style, 6'($urandom_range(0, 63)), 3'(cand_total % 8));
  endfunction

  task automatic load_kernels(input int style);
    for (int part = 0; part < 1024; part++) begin
      logic [31:0] word;
      for (int b = 0; b < 4; b++) begin
        case (style)
          0:       word[8*b +: 8] = 8'($urandom);
          1:       word[8*b +: 8] = 8'h7f;
          2:       word[8*b +: 8] = 8'h80;
          default: word[8*b +: 8] = ($urandom_range(0, 1) == 0) ? 8'h7f : 8'h80;
        endcase
      end
      @(posedge clk);
      load_en   <= 1'b1;
      load_addr <= 10'(part);
      load_data <= word;
      @(posedge clk);
      load_en   <= 1'b0;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic release_all();
    released = cand_total;
  endtask

  task automatic wait_finished(input int limit);
    int waited;
    waited = 0;
    while ((g_side[0].finished < released || g_side[1].finished < released) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("candidates not finished after %0d cycles (unit %0d, reference %0d of %0d)",
                             limit, g_side[0].finished, g_side[1].finished, released));
    end
    repeat (8) @(posedge clk);
  endtask

  // SEQUENCE
  int seed;
  int stop_level;
  int interval_start;
  real interval [2];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    hold_payload = $test$plusargs("hold_payload");
    void'($urandom(seed));
    lfnst_span_max = '{'{0, 0}, '{0, 0}};
    lfnst_span_count = '{'{0, 0}, '{0, 0}};
    handover_max = '{'{0, 0}, '{0, 0}};
    kernel_span_max = '{'{0, 0}, '{0, 0}};
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Largest levels at QP 63 against kernels of 127 and -128, so that the
    // dequantizer and the LFNST reach both 16-bit limits
    load_kernels(3);
    for (int c = 5; c <= 6; c++) begin
      make_candidate(1'b1, 3'(c), 2, 6'd63, 3'(cand_total % 8));
      make_candidate(1'b0, 3'(c), 2, 6'd63, 3'(cand_total % 8));
      make_candidate(1'b1, 3'(c), 3, 6'd63, 3'(cand_total % 8));
      make_candidate(1'b0, 3'(c), 3, 6'd40, 3'(cand_total % 8));
    end
    make_candidate(1'b1, 3'd0, 3, 6'd63, 3'(cand_total % 8));
    make_candidate(1'b0, 3'd3, 3, 6'd63, 3'(cand_total % 8));
    make_candidate(1'b1, 3'd1, 0, 6'd0, 3'(cand_total % 8));
    make_candidate(1'b0, 3'd6, 0, 6'd0, 3'(cand_total % 8));
    release_all();
    wait_finished(40000);
    load_kernels(1);
    for (int i = 0; i < 6; i++) begin
      make_candidate(1'(i % 2), 3'(5 + i / 3 % 2), 2, 6'd63, 3'(cand_total % 8));
    end
    release_all();
    wait_finished(20000);

    // Random kernels, back to back, 4x4 and 8x8 mixed, every handshake ready
    load_kernels(0);
    for (int i = 0; i < 40; i++) random_candidate(i % 5);
    release_all();
    wait_finished(60000);

    // Runs of one 8x8 and four 4x4 candidates
    for (int i = 0; i < 25; i++) begin
      make_candidate(1'(i % 5 == 0), pick_candidate(), i % 5, 6'($urandom_range(0, 63)), 3'(cand_total % 8));
    end
    release_all();
    wait_finished(40000);

    // Gaps in the levels and stalls on both outputs, slots in random order
    offer_percent = 60;
    rw_percent = 60;
    rc_percent = 50;
    for (int i = 0; i < 40; i++) begin
      make_candidate(1'($urandom), pick_candidate(), i % 5, 6'($urandom_range(0, 63)), 3'($urandom));
    end
    release_all();
    wait_finished(100000);

    // Long stalls of the reconstruction beats
    offer_percent = 100;
    rw_percent = 90;
    rc_percent = 3;
    for (int i = 0; i < 10; i++) random_candidate(i % 5);
    release_all();
    wait_finished(100000);

    // Reset while an 8x8 LFNST candidate is in the LFNST, then clean traffic
    offer_percent = 100;
    rw_percent = 90;
    rc_percent = 90;
    make_candidate(1'b1, 3'd1, 1, 6'd30, 3'(cand_total % 8));
    make_candidate(1'b1, 3'd6, 1, 6'd30, 3'(cand_total % 8));
    make_candidate(1'b0, 3'd5, 1, 6'd30, 3'(cand_total % 8));
    release_all();
    stop_level = $urandom_range(10, 40);
    while (!(g_side[0].level_next == released - 2 && g_side[0].level_index >= stop_level)) begin
      @(posedge clk);
    end
    $display("reset at level %0d of candidate %0d in the unit under test", g_side[0].level_index, released - 2);
    rst_n <= 1'b0;
    restart_point = released;
    repeat ($urandom_range(16, 24)) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < 30; i++) random_candidate(i % 5);
    release_all();
    wait_finished(60000);

    // Reset while the engines send rows
    make_candidate(1'b1, 3'd2, 1, 6'd20, 3'(cand_total % 8));
    make_candidate(1'b0, 3'd0, 1, 6'd20, 3'(cand_total % 8));
    release_all();
    while (g_side[0].rc_valid !== 1'b1) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b0;
    restart_point = released;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < 20; i++) random_candidate(i % 5);
    release_all();
    wait_finished(40000);

    // RATE
    // Each candidate alone with every handshake ready
    rw_percent = 100;
    rc_percent = 100;
    isolate = 1'b1;
    for (int i = 0; i < 16; i++) begin
      make_candidate(1'(i % 2), 3'(5 + (i / 2) % 2), 1, 6'($urandom_range(0, 63)), 3'(cand_total % 8));
      cand_desc[cand_total - 1][9] = 1'((i / 4) % 2);
      cand_measured[cand_total - 1] = 1'b1;
    end
    release_all();
    wait_finished(30000);
    isolate = 1'b0;

    // Back to back 4x4 LFNST candidates, for the interval between their last beats
    for (int i = 0; i < 24; i++) begin
      make_candidate(1'b0, 3'(5 + i % 2), 1, 6'($urandom_range(0, 63)), 3'(cand_total % 8));
    end
    interval_start = cand_total - 24;
    release_all();
    wait_finished(30000);

    repeat (20) @(posedge clk);
    for (int side = 0; side < 2; side++) begin
      longint first;
      longint last;
      first = (side == 0) ? g_side[0].finish_cycle[interval_start + 4] : g_side[1].finish_cycle[interval_start + 4];
      last = (side == 0) ? g_side[0].finish_cycle[cand_total - 1] : g_side[1].finish_cycle[cand_total - 1];
      interval[side] = real'(last - first) / real'(cand_total - 1 - interval_start - 4);
    end

    // VERDICT
    if (g_side[0].level_words.size() != 0 || g_side[1].level_words.size() != 0
        || g_side[0].recon_words.size() != 0 || g_side[1].recon_words.size() != 0
        || g_side[0].recon_beats.size() != 0 || g_side[1].recon_beats.size() != 0) begin
      report_error("result words or reconstruction beats left over");
    end
    for (int key = 0; key < 256; key++) begin
      if (g_side[0].lane_writes[key].size() != 0 || g_side[1].lane_writes[key].size() != 0) begin
        report_error($sformatf("tile word %0d lane %0d: %0d writes left over from the unit, %0d from the reference",
                               key / 4, key % 4, g_side[0].lane_writes[key].size(),
                               g_side[1].lane_writes[key].size()));
      end
    end
    if (compared < MIN_COMPARED) begin
      report_error($sformatf("only %0d beats and words compared, at least %0d needed", compared, MIN_COMPARED));
    end
    if (clip_high == 0 || clip_low == 0) begin
      report_error($sformatf("coefficient tile values at 32767: %0d, at -32768: %0d, both needed", clip_high, clip_low));
    end
    if (lfnst_span_count[0][0] == 0 || lfnst_span_count[0][1] == 0) begin
      report_error("no LFNST candidate of one size was measured");
    end
    if (lfnst_span_max[0][1] > LIMIT_8X8 || lfnst_span_max[0][0] > LIMIT_4X4) begin
      report_error("an LFNST candidate took longer than its limit");
    end
    $display("RATE first kernel read to last coefficient tile write: 8x8 %0d (at most %0d), 4x4 %0d (at most %0d); release 1.0 %0d, %0d",
             lfnst_span_max[0][1], LIMIT_8X8, lfnst_span_max[0][0], LIMIT_4X4, lfnst_span_max[1][1],
             lfnst_span_max[1][0]);
    $display("RATE first to last kernel read of an LFNST candidate: 8x8 %0d, 4x4 %0d; release 1.0 %0d, %0d",
             kernel_span_max[0][1], kernel_span_max[0][0], kernel_span_max[1][1], kernel_span_max[1][0]);
    $display("RATE first level taken to first coefficient tile read: 8x8 %0d, 4x4 %0d; release 1.0 %0d, %0d",
             handover_max[0][1], handover_max[0][0], handover_max[1][1], handover_max[1][0]);
    $display("RATE back to back 4x4 LFNST candidates, one every %0.1f cycles; release 1.0 %0.1f",
             interval[0], interval[1]);
    $display("candidates %0d, tile lane writes compared %0d, tile values clipped high %0d and low %0d, errors %0d",
             cand_total, tile_compared, clip_high, clip_low, errors);
    if (errors == 0) begin
      $display("BENCH PASS compared %0d", compared);
    end else begin
      $display("BENCH FAIL compared %0d", compared);
    end
    $finish;
  end

endmodule
