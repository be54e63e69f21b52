// Folded forward LFNST against the release 1.0 unit: the coefficient stream in order, each unit with its own kernel memory.
module rdo_fwd_secondary_fold_tb;

  localparam int MAX_CANDIDATES = 320;
  localparam int MIN_COMPARED = 8000;
  localparam int RUN_LIMIT = 400000;
  localparam int STALL_LIMIT = 3000;
  localparam int REPORT_LIMIT = 12;
  localparam int LIMIT_8X8 = 256;
  localparam int LIMIT_4X4 = 32;
  localparam int LIMIT_4X4_LFNST = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CANDIDATES
  // Both units take the same list, each at the pace of its own handshakes.
  // Beats go column by column, rows in order, as the column engine sends them.
  logic        cand_size8 [MAX_CANDIDATES];
  logic [42:0] cand_desc [MAX_CANDIDATES];
  logic [15:0] cand_value [MAX_CANDIDATES][64];
  bit          cand_measured [MAX_CANDIDATES];
  int          cand_total = 0;

  function automatic int beats_of(input int index);
    return cand_size8[index] ? 64 : 16;
  endfunction

  function automatic logic [5:0] position_of(input int index, input int beat);
    int column;
    int row;
    if (cand_size8[index]) begin
      column = beat / 8;
      row = beat % 8;
      return 6'(8 * row + column);
    end
    column = beat / 4;
    row = beat % 4;
    return 6'(4 * row + column);
  endfunction

  function automatic bit lfnst_of(input int index);
    return cand_desc[index][5:3] == 3'd5 || cand_desc[index][5:3] == 3'd6;
  endfunction

  // SEQUENCER CONTROLS
  int  released = 0;
  int  restart_point = 0;
  int  offer_percent = 100;
  int  ready_percent = 100;
  bit  isolate = 1'b0;       // a candidate starts only once the one before is out
  bit  hold_payload = 1'b0;

  // KERNEL LOADS
  // The same part writes go to both kernel memories, only while both units are empty.
  logic        load_en = 1'b0;
  logic [9:0]  load_addr = '0;
  logic [31:0] load_data = '0;

  // SCOREBOARD STATE
  int     compared = 0;
  int     clip_high = 0;         // LFNST outputs at the 16-bit limits
  int     clip_low = 0;
  int     errors = 0;
  longint last_progress = 0;
  int     span_max [2][3];       // [side][class], class 0 = 4x4, 1 = 8x8, 2 = 4x4 LFNST
  int     span_count [2][3];
  int     kernel_span_max [2][2];   // [side][size8], LFNST candidates only

  function automatic void report_error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int class_of(input int index);
    if (cand_size8[index]) return 1;
    return lfnst_of(index) ? 2 : 0;
  endfunction

  // SIDES
  // Side 0 is the unit under test and side 1 the reference.
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic         pc_valid = 1'b0;
    logic         pc_ready;
    logic [15:0]  pc_data = '0;
    logic [5:0]   pc_pos = '0;
    logic         pc_last = 1'b0;
    logic [42:0]  pc_desc = '0;
    logic         sc_valid;
    logic         sc_ready = 1'b0;
    logic [15:0]  sc_data;
    logic [5:0]   sc_pos;
    logic         sc_last;
    logic [42:0]  sc_desc;
    logic         kfwd_rd_en;
    logic [7:0]   kfwd_rd_addr;
    logic [127:0] kfwd_rd_data;

    if (side == 0) begin : g_unit
      rdo_fwd_secondary u_secondary (
        .clk          (clk),
        .rst_n        (rst_n),
        .pc_valid     (pc_valid),
        .pc_ready     (pc_ready),
        .pc_data      (pc_data),
        .pc_pos       (pc_pos),
        .pc_last      (pc_last),
        .pc_desc      (pc_desc),
        .sc_valid     (sc_valid),
        .sc_ready     (sc_ready),
        .sc_data      (sc_data),
        .sc_pos       (sc_pos),
        .sc_last      (sc_last),
        .sc_desc      (sc_desc),
        .kfwd_rd_en   (kfwd_rd_en),
        .kfwd_rd_addr (kfwd_rd_addr),
        .kfwd_rd_data (kfwd_rd_data)
      );
    end else begin : g_unit
      rdo_fwd_secondary_ref u_secondary (
        .clk          (clk),
        .rst_n        (rst_n),
        .pc_valid     (pc_valid),
        .pc_ready     (pc_ready),
        .pc_data      (pc_data),
        .pc_pos       (pc_pos),
        .pc_last      (pc_last),
        .pc_desc      (pc_desc),
        .sc_valid     (sc_valid),
        .sc_ready     (sc_ready),
        .sc_data      (sc_data),
        .sc_pos       (sc_pos),
        .sc_last      (sc_last),
        .sc_desc      (sc_desc),
        .kfwd_rd_en   (kfwd_rd_en),
        .kfwd_rd_addr (kfwd_rd_addr),
        .kfwd_rd_data (kfwd_rd_data)
      );
    end

    rdo_kernel_ram u_kernel (
      .clk       (clk),
      .rst_n     (rst_n),
      .rd_en     (kfwd_rd_en),
      .rd_addr   (kfwd_rd_addr),
      .rd_data   (kfwd_rd_data),
      .load_en   (load_en),
      .load_addr (load_addr),
      .load_data (load_data),
      .test_enable (1'b0)
    );

    // BEAT DRIVER
    int     beat_next = 0;
    int     beat_index = 0;
    int     finished = 0;          // candidates whose last coefficient has been taken
    longint first_taken [MAX_CANDIDATES];

    always @(posedge clk) begin
      if (!rst_n) begin
        pc_valid   <= 1'b0;
        beat_next  <= restart_point;
        beat_index <= 0;
      end else begin
        bit take;
        int next;
        int index;
        bit may_offer;
        take = pc_valid && pc_ready;
        next = beat_next;
        index = beat_index;
        if (take) begin
          last_progress = cycle;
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
          may_offer = next < released && (!isolate || finished == next);
        end else begin
          may_offer = 1'b1;
        end
        if (pc_valid && !take) begin
          // held until taken
        end else if (may_offer && $urandom_range(0, 99) < offer_percent) begin
          pc_valid <= 1'b1;
          pc_data  <= cand_value[next][index];
          pc_pos   <= position_of(next, index);
          pc_last  <= index == beats_of(next) - 1;
          pc_desc  <= cand_desc[next];
        end else begin
          pc_valid <= 1'b0;
          if (!hold_payload) begin
            pc_data <= 16'($urandom);
            pc_pos  <= 6'($urandom);
            pc_last <= 1'($urandom);
            pc_desc <= {11'($urandom), $urandom};
          end
        end
        beat_next  <= next;
        beat_index <= index;
      end
    end

    // OUTPUT STREAM
    logic [65:0] out_queue [$];    // {last, pos, data, desc[42:0]}
    logic        out_waiting = 1'b0;
    logic [65:0] out_held;
    longint      kernel_first = -1;
    longint      kernel_last = -1;

    always @(posedge clk) begin
      sc_ready <= $urandom_range(0, 99) < ready_percent;
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        out_queue.delete();
        finished <= restart_point;
        out_waiting <= 1'b0;
        kernel_first = -1;
      end else begin
        if (kfwd_rd_en === 1'b1) begin
          if (kernel_first < 0) kernel_first = cycle;
          kernel_last = cycle;
        end
        if (sc_valid && sc_ready) begin
          out_queue.push_back({sc_last, sc_pos, sc_data, sc_desc});
          last_progress = cycle;
          if (sc_last) begin
            finished <= finished + 1;
            if (finished < MAX_CANDIDATES && cand_measured[finished]) begin
              int span;
              int kind;
              span = int'(cycle - first_taken[finished]) + 1;
              kind = class_of(finished);
              span_count[side][kind]++;
              if (span > span_max[side][kind]) span_max[side][kind] = span;
              if (lfnst_of(finished) && kernel_first >= 0) begin
                span = int'(kernel_last - kernel_first) + 1;
                if (span > kernel_span_max[side][cand_size8[finished]]) begin
                  kernel_span_max[side][cand_size8[finished]] = span;
                end
              end
            end
            kernel_first = -1;
          end
        end
        if (side == 0) begin
          if (out_waiting && (!sc_valid || {sc_last, sc_pos, sc_data, sc_desc} !== out_held)) begin
            report_error("coefficient changed or dropped before sc_ready");
          end
          if ($isunknown({sc_valid, pc_ready, kfwd_rd_en})) begin
            report_error("unknown bits on a handshake or the kernel read enable");
          end
        end
        out_waiting <= sc_valid && !sc_ready;
        out_held    <= {sc_last, sc_pos, sc_data, sc_desc};
      end
    end
  end

  // COMPARE
  always @(posedge clk) begin
    if (rst_n) begin
      while (g_side[0].out_queue.size() > 0 && g_side[1].out_queue.size() > 0) begin
        logic [65:0] got;
        logic [65:0] want;
        got = g_side[0].out_queue.pop_front();
        want = g_side[1].out_queue.pop_front();
        if (want[5:3] >= 3'd5 && want[58:43] == 16'h7fff) clip_high++;
        if (want[5:3] >= 3'd5 && want[58:43] == 16'h8000) clip_low++;
        if (got !== want) begin
          report_error($sformatf("coefficient %0d: value %h pos %0d last %b desc %h, expected value %h pos %0d last %b desc %h",
                                 compared, got[58:43], got[64:59], got[65], got[42:0],
                                 want[58:43], want[64:59], want[65], want[42:0]));
        end
        compared++;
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
  function automatic logic [15:0] pick_value(input int style);
    case (style)
      0: return 16'($urandom);
      1: return 16'($signed($urandom_range(0, 2000)) - 1000);
      2: begin
        case ($urandom_range(0, 3))
          0:       return 16'h7fff;
          1:       return 16'h8000;
          2:       return 16'h8001;
          default: return 16'($urandom);
        endcase
      end
      3: return 16'h7fff;
      4: return 16'h8000;
      default: return ($urandom_range(0, 3) == 0) ? 16'($urandom) : 16'd0;
    endcase
  endfunction

  function automatic void make_candidate(input logic size8, input logic [2:0] candidate, input int style);
    int index;
    index = cand_total;
    cand_total++;
    cand_size8[index] = size8;
    cand_desc[index] = {3'($urandom), 24'($urandom), 6'($urandom), 1'($urandom), 2'($urandom), size8, candidate,
                        3'($urandom)};
    cand_measured[index] = 1'b0;
    for (int beat = 0; beat < 64; beat++) begin
      cand_value[index][beat] = pick_value(style);
    end
  endfunction

  function automatic logic [2:0] pick_candidate();
    case ($urandom_range(0, 5))
      0, 1:    return 3'd5;
      2, 3:    return 3'd6;
      default: return 3'($urandom_range(0, 4));
    endcase
  endfunction

  // Loads the whole kernel memory, a part every second cycle, as the lane does.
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
    repeat (4) @(posedge clk);
  endtask

  // SEQUENCE
  int seed;
  int stop_beat;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    hold_payload = $test$plusargs("hold_payload");
    void'($urandom(seed));
    span_max = '{'{0, 0, 0}, '{0, 0, 0}};
    span_count = '{'{0, 0, 0}, '{0, 0, 0}};
    kernel_span_max = '{'{0, 0}, '{0, 0}};
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Bytes of 127 against inputs of 32767 and -32768, so that both clip limits are reached
    load_kernels(1);
    for (int c = 5; c <= 6; c++) begin
      make_candidate(1'b1, 3'(c), 3);
      make_candidate(1'b1, 3'(c), 4);
      make_candidate(1'b0, 3'(c), 3);
      make_candidate(1'b0, 3'(c), 4);
    end
    make_candidate(1'b1, 3'd0, 2);
    make_candidate(1'b0, 3'd4, 2);
    release_all();
    wait_finished(20000);
    load_kernels(3);
    for (int i = 0; i < 8; i++) begin
      make_candidate(1'(i % 2), 3'(5 + (i / 2) % 2), 2);
    end
    release_all();
    wait_finished(20000);

    // Random kernels, back to back, sizes and candidates mixed, every handshake ready
    load_kernels(0);
    for (int i = 0; i < 60; i++) begin
      make_candidate(1'($urandom), pick_candidate(), i % 6);
    end
    release_all();
    wait_finished(40000);

    // Gaps in the input and stalls at the output
    offer_percent = 60;
    ready_percent = 50;
    for (int i = 0; i < 50; i++) begin
      make_candidate(1'($urandom), pick_candidate(), i % 6);
    end
    release_all();
    wait_finished(60000);

    // The column engine's pace, an 8x8 value every four cycles and a 4x4 value every second
    offer_percent = 30;
    ready_percent = 90;
    for (int i = 0; i < 12; i++) begin
      make_candidate(1'($urandom), pick_candidate(), 1);
    end
    release_all();
    wait_finished(40000);

    // Long output stalls
    offer_percent = 100;
    ready_percent = 4;
    for (int i = 0; i < 10; i++) begin
      make_candidate(1'($urandom), pick_candidate(), 0);
    end
    release_all();
    wait_finished(60000);

    // Reset in the middle of an 8x8 LFNST candidate, then clean traffic
    offer_percent = 90;
    ready_percent = 80;
    make_candidate(1'b1, 3'd6, 0);
    make_candidate(1'b1, 3'd5, 0);
    make_candidate(1'b0, 3'd5, 0);
    release_all();
    stop_beat = $urandom_range(10, 40);
    while (!(g_side[0].beat_next == released - 2 && g_side[0].beat_index >= stop_beat)) begin
      @(posedge clk);
    end
    $display("reset at value %0d of candidate %0d in the unit under test", g_side[0].beat_index, released - 2);
    rst_n <= 1'b0;
    restart_point = released;
    repeat ($urandom_range(16, 24)) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < 30; i++) begin
      make_candidate(1'($urandom), pick_candidate(), i % 6);
    end
    release_all();
    wait_finished(40000);

    // Reset while a 4x4 LFNST candidate's outputs are being computed
    offer_percent = 100;
    ready_percent = 100;
    make_candidate(1'b0, 3'd6, 0);
    make_candidate(1'b0, 3'd0, 0);
    release_all();
    while (!(g_side[0].beat_next == released - 1)) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b0;
    restart_point = released;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < 20; i++) begin
      make_candidate(1'($urandom), pick_candidate(), i % 6);
    end
    release_all();
    wait_finished(30000);

    // RATE
    // Each candidate alone with every handshake ready, from its first value taken to its last coefficient sent
    isolate = 1'b1;
    for (int i = 0; i < 24; i++) begin
      logic [2:0] candidate;
      case (i % 3)
        0:       candidate = 3'd5;
        1:       candidate = 3'd6;
        default: candidate = 3'($urandom_range(0, 4));
      endcase
      make_candidate(1'((i / 3) % 2), candidate, 0);
      cand_desc[cand_total - 1][9] = 1'((i / 6) % 2);
      cand_measured[cand_total - 1] = 1'b1;
    end
    release_all();
    wait_finished(30000);
    isolate = 1'b0;

    repeat (20) @(posedge clk);

    // VERDICT
    if (g_side[0].out_queue.size() != 0 || g_side[1].out_queue.size() != 0) begin
      report_error($sformatf("coefficients left over: %0d from the unit, %0d from the reference",
                             g_side[0].out_queue.size(), g_side[1].out_queue.size()));
    end
    if (compared < MIN_COMPARED) begin
      report_error($sformatf("only %0d coefficients compared, at least %0d needed", compared, MIN_COMPARED));
    end
    if (clip_high == 0 || clip_low == 0) begin
      report_error($sformatf("LFNST outputs at 32767: %0d, at -32768: %0d, both needed", clip_high, clip_low));
    end
    if (span_count[0][0] == 0 || span_count[0][1] == 0 || span_count[0][2] == 0) begin
      report_error("a class of candidates was not measured for the rate");
    end
    if (span_max[0][1] > LIMIT_8X8 || span_max[0][0] > LIMIT_4X4 || span_max[0][2] > LIMIT_4X4_LFNST) begin
      report_error("a candidate took longer than its limit");
    end
    $display("RATE first value taken to last coefficient sent: 8x8 %0d (at most %0d), 4x4 %0d (at most %0d), 4x4 LFNST %0d (at most %0d); release 1.0 %0d, %0d, %0d",
             span_max[0][1], LIMIT_8X8, span_max[0][0], LIMIT_4X4, span_max[0][2], LIMIT_4X4_LFNST,
             span_max[1][1], span_max[1][0], span_max[1][2]);
    $display("RATE first to last kernel read of an LFNST candidate: 8x8 %0d, 4x4 %0d; release 1.0 %0d, %0d",
             kernel_span_max[0][1], kernel_span_max[0][0], kernel_span_max[1][1], kernel_span_max[1][0]);
    $display("candidates %0d, LFNST outputs clipped high %0d and low %0d, errors %0d", cand_total, clip_high,
             clip_low, errors);
    if (errors == 0) begin
      $display("BENCH PASS compared %0d", compared);
    end else begin
      $display("BENCH FAIL compared %0d", compared);
    end
    $finish;
  end

endmodule
