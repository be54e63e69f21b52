// Folded quantizer precompute against the release 1.0 unit, value by value, on the quantizer's issue protocol.
module rdo_quant_precompute_fold_tb;

  localparam int MIN_COMPARED = 3000;
  localparam int RUN_LIMIT = 400000;
  localparam int STALL_LIMIT = 400;
  localparam int REPORT_LIMIT = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // STIMULUS
  logic                  in_valid = 1'b0;
  logic                  in_tag = 1'b0;
  logic [5:0]            in_n = '0;
  logic                  in_first = 1'b0;
  logic                  in_last = 1'b0;
  logic [15:0]           in_coeff = '0;
  logic [1:0]            tag_lfnst = '0;
  logic [1:0]            tag_size8 = '0;
  logic [1:0][14:0]      tag_quant_scale = '0;
  logic [1:0][6:0]       tag_level_scale = '0;
  logic [1:0][3:0]       tag_scale_shift = '0;
  logic [1:0][4:0]       tag_quant_shift = '0;
  logic [1:0][2:0]       tag_weight = '0;
  logic [1:0][4:0]       tag_distortion_shift = '0;
  logic [1023:0]         rate_table = '0;
  int                    in_candidate = 0;   // bench's own number of the candidate

  // RESULTS
  typedef struct packed {
    logic                  tag;
    logic                  first;
    logic                  last;
    logic [5:0]            n;
    logic                  zero_out;
    logic                  sign;
    logic [14:0]           z;
    logic [4:0][34:0]      distortion;
    logic [8:0][3:0][10:0] rate;
    logic [8:0][3:0][13:0] weighted;
    logic [3:0][2:0][5:0]  bypass;
    logic [4:0][2:0][8:0]  bypass_weighted;
    logic [3:0][3:0]       t1;
    logic [3:0][2:0]       bin_count;
    logic [3:0]            nonzero;
  } result_t;

  logic                  dut_valid;
  logic                  dut_tag;
  logic                  dut_first;
  logic                  dut_last;
  logic [5:0]            dut_n;
  logic                  dut_zero_out;
  logic                  dut_sign;
  logic [14:0]           dut_z;
  logic [4:0][34:0]      dut_distortion;
  logic [8:0][3:0][10:0] dut_rate;
  logic [8:0][3:0][13:0] dut_weighted;
  logic [4:1][2:0][5:0]  dut_bypass;
  logic [4:0][2:0][8:0]  dut_bypass_weighted;
  logic [4:1][3:0]       dut_t1;
  logic [4:1][2:0]       dut_bins;
  logic [4:1]            dut_nonzero;

  logic                  ref_valid;
  logic                  ref_tag;
  logic                  ref_first;
  logic                  ref_last;
  logic [5:0]            ref_n;
  logic                  ref_zero_out;
  logic                  ref_sign;
  logic [14:0]           ref_z;
  logic [4:0][34:0]      ref_distortion;
  logic [8:0][3:0][10:0] ref_rate;
  logic [8:0][3:0][13:0] ref_weighted;
  logic [4:1][2:0][5:0]  ref_bypass;
  logic [4:0][2:0][8:0]  ref_bypass_weighted;
  logic [4:1][3:0]       ref_t1;
  logic [4:1][2:0]       ref_bins;
  logic [4:1]            ref_nonzero;

  result_t dut_result;
  result_t ref_result;

  assign dut_result = {dut_tag, dut_first, dut_last, dut_n, dut_zero_out, dut_sign, dut_z, dut_distortion,
                       dut_rate, dut_weighted, dut_bypass, dut_bypass_weighted, dut_t1, dut_bins, dut_nonzero};
  assign ref_result = {ref_tag, ref_first, ref_last, ref_n, ref_zero_out, ref_sign, ref_z, ref_distortion,
                       ref_rate, ref_weighted, ref_bypass, ref_bypass_weighted, ref_t1, ref_bins, ref_nonzero};

  // UNIT UNDER TEST
  rdo_quant_precompute u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_valid             (in_valid),
    .in_tag               (in_tag),
    .in_n                 (in_n),
    .in_first             (in_first),
    .in_last              (in_last),
    .in_coeff             (in_coeff),
    .tag_lfnst            (tag_lfnst),
    .tag_size8            (tag_size8),
    .tag_quant_scale      (tag_quant_scale),
    .tag_level_scale      (tag_level_scale),
    .tag_scale_shift      (tag_scale_shift),
    .tag_quant_shift      (tag_quant_shift),
    .tag_weight           (tag_weight),
    .tag_distortion_shift (tag_distortion_shift),
    .rate_table           (rate_table),
    .out_valid            (dut_valid),
    .out_tag              (dut_tag),
    .out_first            (dut_first),
    .out_last             (dut_last),
    .out_n                (dut_n),
    .out_zero_out         (dut_zero_out),
    .out_sign             (dut_sign),
    .out_z                (dut_z),
    .out_distortion       (dut_distortion),
    .out_rate             (dut_rate),
    .out_weighted         (dut_weighted),
    .out_bypass           (dut_bypass),
    .out_bypass_weighted  (dut_bypass_weighted),
    .out_t1               (dut_t1),
    .out_bins             (dut_bins),
    .out_nonzero          (dut_nonzero)
  );

  // REFERENCE
  rdo_quant_precompute_ref u_ref (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_valid             (in_valid),
    .in_tag               (in_tag),
    .in_n                 (in_n),
    .in_first             (in_first),
    .in_last              (in_last),
    .in_coeff             (in_coeff),
    .tag_lfnst            (tag_lfnst),
    .tag_size8            (tag_size8),
    .tag_quant_scale      (tag_quant_scale),
    .tag_level_scale      (tag_level_scale),
    .tag_scale_shift      (tag_scale_shift),
    .tag_quant_shift      (tag_quant_shift),
    .tag_weight           (tag_weight),
    .tag_distortion_shift (tag_distortion_shift),
    .rate_table           (rate_table),
    .out_valid            (ref_valid),
    .out_tag              (ref_tag),
    .out_first            (ref_first),
    .out_last             (ref_last),
    .out_n                (ref_n),
    .out_zero_out         (ref_zero_out),
    .out_sign             (ref_sign),
    .out_z                (ref_z),
    .out_distortion       (ref_distortion),
    .out_rate             (ref_rate),
    .out_weighted         (ref_weighted),
    .out_bypass           (ref_bypass),
    .out_bypass_weighted  (ref_bypass_weighted),
    .out_t1               (ref_t1),
    .out_bins             (ref_bins),
    .out_nonzero          (ref_nonzero)
  );

  // CANDIDATE PARAMETERS
  // Worked out from QP, lambda and size as the quantizer does when it loads
  // a tag, so that only values the lane can produce reach the unit.
  typedef struct packed {
    logic        size8;
    logic        lfnst;
    logic [14:0] quant_scale;
    logic [6:0]  level_scale;
    logic [3:0]  scale_shift;
    logic [4:0]  quant_shift;
    logic [2:0]  weight;
    logic [4:0]  distortion_shift;
  } params_t;

  function automatic params_t candidate_params(input logic size8, input logic [2:0] candidate,
                                               input logic [5:0] qp, input logic [23:0] lambda);
    params_t     p;
    int          qp_plus_one;
    int          exponent;
    int          top_bit;
    qp_plus_one = int'(qp) + 1;
    top_bit = 0;
    for (int i = 0; i < 24; i++) begin
      if (lambda[i]) begin
        top_bit = i;
      end
    end
    exponent = (lambda < 24'd8) ? 0 : top_bit - 2;
    p.size8 = size8;
    p.lfnst = candidate >= 3'd5;
    case (qp_plus_one % 6)
      0:       begin p.quant_scale = 15'd26214; p.level_scale = 7'd40; end
      1:       begin p.quant_scale = 15'd23302; p.level_scale = 7'd45; end
      2:       begin p.quant_scale = 15'd20560; p.level_scale = 7'd51; end
      3:       begin p.quant_scale = 15'd18396; p.level_scale = 7'd57; end
      4:       begin p.quant_scale = 15'd16384; p.level_scale = 7'd64; end
      default: begin p.quant_scale = 15'd14564; p.level_scale = 7'd72; end
    endcase
    p.scale_shift = 4'(qp_plus_one / 6);
    p.quant_shift = 5'(qp_plus_one / 6) + (size8 ? 5'd15 : 5'd16);
    p.weight = 3'(lambda >> exponent);
    p.distortion_shift = 5'(exponent) + (size8 ? 5'd0 : 5'd2);
    return p;
  endfunction

  // SCOREBOARD
  result_t     dut_queue [$];
  result_t     ref_queue [$];
  int          input_candidate [$];   // candidate of each coefficient not yet out of the unit
  longint      input_cycle [$];
  longint      cycle = 0;
  int          compared = 0;
  int          errors = 0;
  int          lowest_in = 0;       // coefficients of -32768 and 32767 sent
  int          highest_in = 0;
  int          reset_low = 0;
  int          loaded_candidate [2] = '{-1, -1};   // candidate whose parameters each tag holds
  longint      last_dut_cycle = -100;
  longint      last_progress = 0;
  int          latency_min = 1 << 30;
  int          latency_max = 0;
  int          output_gap_min = 1 << 30;
  int          candidate_count = 0;
  int          current_candidate = -1;
  longint      candidate_start [int];
  bit          candidate_paced [int];       // sent at the quantizer's steady pace
  int          span_max [2] = '{0, 0};

  function automatic void report_error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void compare_results(input result_t got, input result_t want);
    string fields;
    fields = "";
    if (got.tag !== want.tag || got.first !== want.first || got.last !== want.last || got.n !== want.n)
      fields = {fields, " sideband"};
    if (got.zero_out !== want.zero_out || got.sign !== want.sign) fields = {fields, " zero_out/sign"};
    if (got.z !== want.z) fields = {fields, " z"};
    if (got.distortion !== want.distortion) fields = {fields, " distortion"};
    if (got.rate !== want.rate) fields = {fields, " rate"};
    if (got.weighted !== want.weighted) fields = {fields, " weighted"};
    if (got.bypass !== want.bypass || got.bypass_weighted !== want.bypass_weighted) fields = {fields, " bypass"};
    if (got.t1 !== want.t1 || got.bin_count !== want.bin_count || got.nonzero !== want.nonzero)
      fields = {fields, " t1/bins/nonzero"};
    if (fields != "" || $isunknown(got)) begin
      report_error($sformatf("coefficient %0d (n %0d) differs in%s%s", compared, want.n, fields,
                             $isunknown(got) ? " and has unknown bits" : ""));
    end
    compared++;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_low <= reset_low + 1;
      dut_queue.delete();
      ref_queue.delete();
      input_candidate.delete();
      input_cycle.delete();
      if (reset_low >= 2 && dut_valid === 1'b1) begin
        report_error("output valid during reset");
      end
    end else begin
      reset_low <= 0;
      if (dut_valid !== 1'b0 && dut_valid !== 1'b1) begin
        report_error("out_valid unknown");
      end
      if (in_valid) begin
        input_candidate.push_back(in_candidate);
        if (in_coeff == 16'h8000) lowest_in++;
        if (in_coeff == 16'h7fff) highest_in++;
        input_cycle.push_back(cycle);
        if (in_first) begin
          candidate_start[in_candidate] = cycle;
        end
      end
      if (ref_valid) begin
        ref_queue.push_back(ref_result);
      end
      if (dut_valid === 1'b1) begin
        last_progress = cycle;
        dut_queue.push_back(dut_result);
        if (cycle - last_dut_cycle < output_gap_min) begin
          output_gap_min = int'(cycle - last_dut_cycle);
        end
        if (cycle - last_dut_cycle < 2) begin
          report_error("outputs in consecutive cycles, which the trellis cannot take");
        end
        last_dut_cycle = cycle;
        if (input_candidate.size() == 0) begin
          report_error("output with no coefficient in the unit");
        end else begin
          int     candidate;
          longint entered;
          candidate = input_candidate.pop_front();
          entered = input_cycle.pop_front();
          if (int'(cycle - entered) < latency_min) latency_min = int'(cycle - entered);
          if (int'(cycle - entered) > latency_max) latency_max = int'(cycle - entered);
          // The trellis reads the tag's parameters as each result comes out,
          // and the quantizer reloads a tag for its next candidate.
          if (loaded_candidate[dut_tag] != candidate) begin
            report_error($sformatf("candidate %0d left the unit after its tag was reloaded", candidate));
          end
          if (dut_last && candidate_start.exists(candidate) && candidate_paced[candidate]) begin
            int span;
            int size8;
            span = int'(cycle - candidate_start[candidate]) + 1;
            size8 = int'(tag_size8[dut_tag]);
            if (span > span_max[size8]) begin
              span_max[size8] = span;
            end
          end
        end
      end
      while (dut_queue.size() > 0 && ref_queue.size() > 0) begin
        compare_results(dut_queue.pop_front(), ref_queue.pop_front());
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
    if (rst_n && input_candidate.size() > 0 && cycle - last_progress > STALL_LIMIT) begin
      $display("ERROR watchdog: %0d coefficients in the unit and no output for %0d cycles",
               input_candidate.size(), STALL_LIMIT);
      $display("BENCH FAIL compared %0d", compared);
      $finish;
    end
  end

  // DRIVER
  logic [15:0] coeff [64];
  logic        next_tag = 1'b1;
  logic        issue_tag = 1'b0;  // tag of the candidate the quantizer is issuing
  bit          loose = 1'b0;      // gaps of two to five cycles instead of the quantizer's steady two

  // Between coefficients in_tag stays at the tag being issued, as the
  // quantizer's read register holds it, and the other inputs are noise.
  task automatic idle_cycle();
    @(posedge clk);
    in_valid <= 1'b0;
    in_tag   <= issue_tag;
    in_n     <= 6'($urandom);
    in_first <= 1'($urandom);
    in_last  <= 1'($urandom);
    in_coeff <= 16'($urandom);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) idle_cycle();
  endtask

  function automatic logic [15:0] pick_coefficient(input int style);
    int choice;
    choice = $urandom_range(0, 99);
    case (style)
      0: return 16'($urandom);
      1: begin
        if (choice < 40) return 16'($signed($urandom_range(0, 80)) - 40);
        if (choice < 60) return 16'd0;
        return 16'($urandom);
      end
      2: begin
        case ($urandom_range(0, 7))
          0:       return 16'h7fff;
          1:       return 16'h8000;
          2:       return 16'h8001;
          3:       return 16'h0000;
          4:       return 16'h0001;
          5:       return 16'hffff;
          6:       return 16'h4000;
          default: return 16'hc000;
        endcase
      end
      default: return (choice < 70) ? 16'd0 : 16'($signed($urandom_range(0, 8)) - 4);
    endcase
  endfunction

  function automatic void fill_coefficients(input int style);
    for (int i = 0; i < 64; i++) begin
      coeff[i] = pick_coefficient(style);
    end
  endfunction

  // Sends one candidate from n = max down to 0. The tag's parameters change
  // in the cycle before its first coefficient, as the quantizer loads them.
  // stop_after >= 0 pulls the reset after that many coefficients.
  task automatic send_candidate(input logic size8, input logic [2:0] candidate, input logic [5:0] qp,
                                input logic [23:0] lambda, input int lead, input int stop_after);
    params_t p;
    int      count;
    count = size8 ? 64 : 16;
    p = candidate_params(size8, candidate, qp, lambda);
    idle(lead - 2);
    @(posedge clk);
    in_valid <= 1'b0;
    in_tag   <= next_tag;
    issue_tag = next_tag;
    tag_size8[next_tag]            <= p.size8;
    tag_lfnst[next_tag]            <= p.lfnst;
    tag_quant_scale[next_tag]      <= p.quant_scale;
    tag_level_scale[next_tag]      <= p.level_scale;
    tag_scale_shift[next_tag]      <= p.scale_shift;
    tag_quant_shift[next_tag]      <= p.quant_shift;
    tag_weight[next_tag]           <= p.weight;
    tag_distortion_shift[next_tag] <= p.distortion_shift;
    candidate_count++;
    current_candidate = candidate_count;
    candidate_paced[candidate_count] = !loose && stop_after < 0;
    loaded_candidate[next_tag] <= candidate_count;
    for (int i = 0; i < count; i++) begin
      int n;
      n = count - 1 - i;
      if (i == stop_after) begin
        return;
      end
      @(posedge clk);
      in_valid <= 1'b1;
      in_tag   <= next_tag;
      in_n     <= 6'(n);
      in_first <= i == 0;
      in_last  <= n == 0;
      in_coeff <= coeff[n];
      in_candidate <= current_candidate;
      if (n != 0) begin
        idle(loose ? $urandom_range(1, 4) : 1);
      end
    end
    next_tag = !next_tag;
  endtask

  // Gap before a candidate, counted from the previous coefficient. The
  // quantizer's shortest is three cycles.
  function automatic int pick_lead();
    int choice;
    choice = $urandom_range(0, 9);
    if (loose && choice == 0) return 2;
    if (choice < 6) return 3;
    return $urandom_range(4, 12);
  endfunction

  function automatic logic [23:0] pick_lambda();
    case ($urandom_range(0, 9))
      0:       return 24'd0;
      1:       return 24'($urandom_range(1, 7));
      2:       return 24'hffffff;
      3:       return 24'd8;
      default: return 24'($urandom_range(1, 1 << 20));
    endcase
  endfunction

  task automatic random_candidate(input int style);
    logic       size8;
    logic [2:0] candidate;
    size8 = 1'($urandom);
    candidate = 3'($urandom_range(0, 6));
    fill_coefficients(style);
    send_candidate(size8, candidate, 6'($urandom_range(0, 63)), pick_lambda(), pick_lead(), -1);
  endtask

  // Waits until every coefficient is out of both units. The rate table is
  // changed only then, because the lane loads it only while idle.
  task automatic drain();
    int waited;
    waited = 0;
    idle(1);
    while ((input_candidate.size() > 0 || ref_queue.size() > 0 || dut_queue.size() > 0) && waited < 200) begin
      idle_cycle();
      waited++;
    end
    idle(4);
  endtask

  function automatic void random_rate_table(input int style);
    for (int b = 0; b < 112; b++) begin
      case (style)
        0:       rate_table[8*b +: 8] = 8'($urandom);
        1:       rate_table[8*b +: 8] = 8'hff;
        2:       rate_table[8*b +: 8] = 8'h00;
        default: rate_table[8*b +: 8] = 8'($urandom_range(0, 40));
      endcase
    end
    rate_table[1023:896] = '0;
  endfunction

  // SEQUENCE
  int seed;
  int stop_point;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    random_rate_table(0);
    for (int t = 0; t < 2; t++) begin
      params_t p;
      p = candidate_params(1'b1, 3'd0, 6'd30, 24'd1000);
      {tag_size8[t], tag_lfnst[t], tag_quant_scale[t], tag_level_scale[t], tag_scale_shift[t],
       tag_quant_shift[t], tag_weight[t], tag_distortion_shift[t]} = p;
    end
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    idle(4);

    // Extremes at both ends of QP and lambda, both sizes, with and without LFNST
    foreach (coeff[i]) coeff[i] = pick_coefficient(2);
    send_candidate(1'b1, 3'd0, 6'd0, 24'hffffff, 3, -1);
    send_candidate(1'b1, 3'd5, 6'd63, 24'd0, 3, -1);
    send_candidate(1'b0, 3'd6, 6'd0, 24'd1, 3, -1);
    send_candidate(1'b0, 3'd1, 6'd63, 24'hffffff, 3, -1);
    for (int i = 0; i < 64; i++) coeff[i] = (i % 2 == 0) ? 16'h8000 : 16'h7fff;
    send_candidate(1'b1, 3'd2, 6'd0, 24'd8, 3, -1);
    send_candidate(1'b0, 3'd6, 6'd0, 24'd7, 3, -1);
    for (int qp = 0; qp < 64; qp += 9) begin
      fill_coefficients(2);
      send_candidate(1'($urandom), 3'($urandom_range(0, 6)), 6'(qp), pick_lambda(), 3, -1);
    end

    // Back to back at the quantizer's pace, sizes and LFNST mixed
    for (int i = 0; i < 24; i++) random_candidate(i % 4);

    // Runs of 4x4 candidates, the densest tag reloads
    for (int i = 0; i < 12; i++) begin
      fill_coefficients(i % 3);
      send_candidate(1'b0, 3'($urandom_range(0, 6)), 6'($urandom_range(0, 63)), pick_lambda(), 3, -1);
    end

    // Irregular gaps, still at most one coefficient every second cycle
    loose = 1'b1;
    for (int i = 0; i < 16; i++) random_candidate(i % 4);
    loose = 1'b0;

    // Other rate tables, loaded while both units are empty
    drain();
    random_rate_table(1);
    for (int i = 0; i < 6; i++) random_candidate(i % 4);
    drain();
    random_rate_table(2);
    for (int i = 0; i < 4; i++) random_candidate(i % 4);
    drain();
    random_rate_table(3);
    for (int i = 0; i < 6; i++) random_candidate(i % 4);

    // Reset in the middle of an 8x8 candidate, then clean traffic
    fill_coefficients(0);
    stop_point = $urandom_range(5, 50);
    send_candidate(1'b1, 3'd5, 6'd20, 24'd5000, 3, stop_point);
    @(posedge clk);
    in_valid <= 1'b0;
    rst_n <= 1'b0;
    repeat ($urandom_range(16, 24)) @(posedge clk);
    rst_n <= 1'b1;
    next_tag = 1'b1;
    issue_tag = 1'b0;
    idle(2);
    $display("reset after %0d coefficients of candidate %0d", stop_point, candidate_count);
    for (int i = 0; i < 14; i++) random_candidate(i % 4);

    // A reset a few cycles into a 4x4 candidate that follows another closely
    fill_coefficients(1);
    send_candidate(1'b0, 3'd0, 6'd40, 24'd300, 3, -1);
    send_candidate(1'b0, 3'd6, 6'd41, 24'd300, 3, 3);
    @(posedge clk);
    in_valid <= 1'b0;
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    next_tag = 1'b1;
    issue_tag = 1'b0;
    idle(2);
    for (int i = 0; i < 10; i++) random_candidate(i % 4);

    drain();
    idle(20);

    // VERDICT
    if (dut_queue.size() != 0 || ref_queue.size() != 0 || input_candidate.size() != 0) begin
      report_error($sformatf("left over: %0d from the unit, %0d from the reference, %0d in flight",
                             dut_queue.size(), ref_queue.size(), input_candidate.size()));
    end
    if (lowest_in == 0 || highest_in == 0) begin
      report_error($sformatf("coefficients of -32768: %0d, of 32767: %0d, both needed", lowest_in, highest_in));
    end
    if (compared < MIN_COMPARED) begin
      report_error($sformatf("only %0d coefficients compared, at least %0d needed", compared, MIN_COMPARED));
    end
    $display("RATE latency %0d to %0d cycles, closest outputs %0d cycles apart (at least 2)",
             latency_min, latency_max, output_gap_min);
    $display("RATE first coefficient in to last result out: 8x8 %0d cycles, 4x4 %0d cycles",
             span_max[1], span_max[0]);
    $display("candidates %0d, coefficients of -32768 %0d and of 32767 %0d, errors %0d", candidate_count,
             lowest_in, highest_in, errors);
    if (errors == 0) begin
      $display("BENCH PASS compared %0d", compared);
    end else begin
      $display("BENCH FAIL compared %0d", compared);
    end
    $finish;
  end

endmodule
