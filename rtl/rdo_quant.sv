// Dependent quantizer of the lane.
module rdo_quant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sc_valid,
  output logic        sc_ready,
  input  logic [15:0] sc_data,
  input  logic [5:0]  sc_pos,
  input  logic        sc_last,
  input  logic [42:0] sc_desc,
  input  logic        rate_we,
  input  logic [4:0]  rate_addr,
  input  logic [31:0] rate_data,
  output logic        lv_valid,
  input  logic        lv_ready,
  output logic [15:0] lv_level,
  output logic [1:0]  lv_state,
  output logic [5:0]  lv_pos,
  output logic        lv_last,
  output logic [42:0] lv_desc,
  output logic [15:0] lv_rate,
  output logic        lv_eligible
);

  // SCAN INDEX OF A RASTER POSITION
  function automatic logic [5:0] scan_index(input logic [5:0] pos, input logic size8);
    logic [3:0] inner;
    logic [3:0] scan4;
    logic [1:0] block;
    inner = size8 ? {pos[4:3], pos[1:0]} : pos[3:0];
    block = size8 ? {pos[2], pos[5]} : 2'd0;
    case (inner)
      4'd0:    scan4 = 4'd0;
      4'd1:    scan4 = 4'd2;
      4'd2:    scan4 = 4'd5;
      4'd3:    scan4 = 4'd9;
      4'd4:    scan4 = 4'd1;
      4'd5:    scan4 = 4'd4;
      4'd6:    scan4 = 4'd8;
      4'd7:    scan4 = 4'd12;
      4'd8:    scan4 = 4'd3;
      4'd9:    scan4 = 4'd7;
      4'd10:   scan4 = 4'd11;
      4'd11:   scan4 = 4'd14;
      4'd12:   scan4 = 4'd6;
      4'd13:   scan4 = 4'd10;
      4'd14:   scan4 = 4'd13;
      default: scan4 = 4'd15;
    endcase
    return {block, scan4};
  endfunction

  // INPUT STAGE
  logic        fill_buffer;
  logic [1:0]  buffer_full;
  logic        in_valid;
  logic        in_buffer;
  logic        in_last;
  logic [5:0]  in_index;
  logic [15:0] in_data;

  logic        accept;
  logic [1:0]  full_set;
  logic [1:0]  full_clear;
  logic [1:0]  full_next;
  logic        fill_next;
  logic        release_buffer;
  logic        read_buffer;

  assign accept = sc_valid && sc_ready;

  always_ff @(posedge clk) begin
    in_buffer <= fill_buffer;
    in_last <= sc_last;
    in_index <= scan_index(sc_pos, sc_desc[6]);
    in_data <= sc_data;
  end

  // FILL CONTROL
  assign full_set = (in_valid && in_last) ? (2'b01 << in_buffer) : 2'b00;
  assign full_clear = release_buffer ? (2'b01 << read_buffer) : 2'b00;
  assign full_next = (buffer_full | full_set) & ~full_clear;
  assign fill_next = (accept && sc_last) ? !fill_buffer : fill_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      buffer_full <= 2'b00;
      fill_buffer <= 1'b0;
      sc_ready <= 1'b0;
    end else begin
      in_valid <= accept;
      buffer_full <= full_next;
      fill_buffer <= fill_next;
      sc_ready <= !full_next[fill_next];
    end
  end

  // COEFFICIENT BUFFERS
  // Give each buffer one clock gate and a write enable for every word, as the
  // rate table and the decision store have. A gate for each word would be
  // smaller, but the 1,800 gated clocks of eight lanes made the cluster
  // testbench eight times slower.
  logic [15:0] coeff_word [2][64];
  logic [42:0] buffer_desc [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic        desc_clk;
    logic        bank_clk;
    logic        bank_we;
    logic [42:0] desc;

    rdo_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (accept && sc_last && fill_buffer == 1'(b)),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc <= sc_desc;
    end

    assign buffer_desc[b] = desc;
    assign bank_we = in_valid && in_buffer == 1'(b);

    rdo_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_we),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    for (genvar w = 0; w < 64; w++) begin : g_word
      logic [15:0] value;

      always_ff @(posedge bank_clk) begin
        if (bank_we && in_index == 6'(w)) begin
          value <= in_data;
        end
      end

      assign coeff_word[b][w] = value;
    end
  end

  // RATE TABLE
  // Bytes 112 to 127 are never read, so words 28 to 31 are not stored.
  logic          table_we;
  logic [4:0]    table_addr;
  logic [31:0]   table_data;
  logic          table_clk;
  logic [1023:0] rate_table;

  // Leave table_we without reset, because a write sent just after the lane's
  // reset reaches this unit before the unit leaves reset.
  always_ff @(posedge clk) begin
    table_we   <= rate_we;
    table_addr <= rate_addr;
    table_data <= rate_data;
  end

  rdo_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_we),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  for (genvar w = 0; w < 28; w++) begin : g_rate
    logic [31:0] value;

    always_ff @(posedge table_clk) begin
      if (table_we && table_addr == 5'(w)) begin
        value <= table_data;
      end
    end

    assign rate_table[32*w +: 32] = value;
  end

  assign rate_table[1023:896] = '0;

  // ISSUE CONTROL
  localparam logic [1:0] ISSUE_IDLE = 2'd0;
  localparam logic [1:0] ISSUE_LOAD = 2'd1;
  localparam logic [1:0] ISSUE_READ = 2'd2;

  logic [1:0]  issue_state;
  logic        issue_phase;
  logic [5:0]  issue_n;
  logic        issue_tag;
  logic [1:0]  bank_busy;
  logic        bank_next;
  logic        issue_bank;
  logic [1:0]  bank_release;

  logic [42:0] next_desc;
  logic        next_size8;
  logic        bank_free;
  logic        issue_start;
  logic        issue_read;

  assign next_desc = buffer_desc[read_buffer];
  assign next_size8 = next_desc[6];
  assign bank_free = next_size8 ? (bank_busy == 2'b00) : !bank_busy[bank_next];
  assign issue_start = issue_state == ISSUE_IDLE && buffer_full[read_buffer] && bank_free;
  assign issue_read = issue_state == ISSUE_READ && !issue_phase;
  assign release_buffer = issue_read && issue_n == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_state <= ISSUE_IDLE;
      issue_phase <= 1'b0;
      issue_n <= 6'd0;
      issue_tag <= 1'b0;
      read_buffer <= 1'b0;
      bank_busy <= 2'b00;
      bank_next <= 1'b0;
      issue_bank <= 1'b0;
    end else begin
      bank_busy <= (bank_busy & ~bank_release)
                 | (issue_start ? (next_size8 ? 2'b11 : (2'b01 << bank_next)) : 2'b00);
      case (issue_state)
        ISSUE_IDLE: begin
          if (issue_start) begin
            issue_state <= ISSUE_LOAD;
            issue_tag <= !issue_tag;
            issue_bank <= bank_next;
            if (!next_size8) begin
              bank_next <= !bank_next;
            end
          end
        end
        ISSUE_LOAD: begin
          issue_state <= ISSUE_READ;
          issue_phase <= 1'b0;
          issue_n <= next_size8 ? 6'd63 : 6'd15;
        end
        default: begin
          issue_phase <= !issue_phase;
          if (issue_read) begin
            issue_n <= issue_n - 6'd1;
            if (issue_n == 6'd0) begin
              issue_state <= ISSUE_IDLE;
              read_buffer <= !read_buffer;
            end
          end
        end
      endcase
    end
  end

  // CANDIDATE PARAMETERS
  // Worked out from the descriptor of the buffer about to be read, then held
  // per tag while the candidate is anywhere in the pipeline.
  logic [6:0]  param_qp1;
  logic [3:0]  param_qdiv;
  logic [2:0]  param_qmod;
  logic [4:0]  param_exponent;

  logic [23:0] next_lambda;
  logic [4:0]  lambda_msb;

  assign next_lambda = next_desc[39:16];

  always_comb begin
    lambda_msb = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (next_lambda[i]) begin
        lambda_msb = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    param_qp1 <= 7'(next_desc[15:10]) + 7'd1;
    param_exponent <= (next_lambda < 24'd8) ? 5'd0 : lambda_msb - 5'd2;
  end

  always_comb begin
    param_qdiv = 4'(param_qp1 / 7'd6);
    param_qmod = 3'(param_qp1 % 7'd6);
  end

  logic [1:0]       tag_size8;
  logic [1:0]       tag_lfnst;
  logic [1:0]       tag_bank;
  logic [1:0][14:0] tag_quant_scale;
  logic [1:0][6:0]  tag_level_scale;
  logic [1:0][3:0]  tag_scale_shift;
  logic [1:0][4:0]  tag_quant_shift;
  logic [1:0][2:0]  tag_weight;
  logic [1:0][4:0]  tag_distortion_shift;
  logic [1:0][42:0] tag_desc;

  for (genvar t = 0; t < 2; t++) begin : g_tag
    logic        tag_clk;
    logic        size8;
    logic        lfnst;
    logic        bank;
    logic [14:0] quant_scale;
    logic [6:0]  level_scale;
    logic [3:0]  scale_shift;
    logic [4:0]  quant_shift;
    logic [2:0]  weight;
    logic [4:0]  distortion_shift;
    logic [42:0] desc;

    rdo_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_state == ISSUE_LOAD && issue_tag == 1'(t)),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      size8 <= next_size8;
      lfnst <= next_desc[5:3] >= 3'd5;
      bank <= issue_bank;
      desc <= next_desc;
      case (param_qmod)
        3'd0:    quant_scale <= 15'd26214;
        3'd1:    quant_scale <= 15'd23302;
        3'd2:    quant_scale <= 15'd20560;
        3'd3:    quant_scale <= 15'd18396;
        3'd4:    quant_scale <= 15'd16384;
        default: quant_scale <= 15'd14564;
      endcase
      case (param_qmod)
        3'd0:    level_scale <= 7'd40;
        3'd1:    level_scale <= 7'd45;
        3'd2:    level_scale <= 7'd51;
        3'd3:    level_scale <= 7'd57;
        3'd4:    level_scale <= 7'd64;
        default: level_scale <= 7'd72;
      endcase
      scale_shift <= param_qdiv;
      quant_shift <= 5'(param_qdiv) + (next_size8 ? 5'd15 : 5'd16);
      weight <= 3'(next_lambda >> param_exponent);
      distortion_shift <= param_exponent + (next_size8 ? 5'd0 : 5'd2);
    end

    assign tag_size8[t] = size8;
    assign tag_lfnst[t] = lfnst;
    assign tag_bank[t] = bank;
    assign tag_desc[t] = desc;
    assign tag_quant_scale[t] = quant_scale;
    assign tag_level_scale[t] = level_scale;
    assign tag_scale_shift[t] = scale_shift;
    assign tag_quant_shift[t] = quant_shift;
    assign tag_weight[t] = weight;
    assign tag_distortion_shift[t] = distortion_shift;
  end

  // COEFFICIENT READ
  logic        read_valid;
  logic        read_tag;
  logic [5:0]  read_n;
  logic        read_first;
  logic        read_last;
  logic [15:0] read_coeff;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= issue_tag;
    read_n <= issue_n;
    read_first <= issue_n == (tag_size8[issue_tag] ? 6'd63 : 6'd15);
    read_last <= issue_n == 6'd0;
    read_coeff <= coeff_word[read_buffer][issue_n];
  end

  // PRECOMPUTE
  logic                  pre_valid;
  logic                  pre_tag;
  logic                  pre_first;
  logic                  pre_last;
  logic [5:0]            pre_n;
  logic                  pre_zero_out;
  logic                  pre_sign;
  logic [14:0]           pre_z;
  logic [4:0][34:0]      pre_distortion;
  logic [8:0][3:0][10:0] pre_rate;
  logic [8:0][3:0][13:0] pre_weighted;
  logic [4:1][2:0][5:0]  pre_bypass;
  logic [4:0][2:0][8:0]  pre_bypass_weighted;
  logic [4:1][3:0]       pre_t1;
  logic [4:1][2:0]       pre_bins;
  logic [4:1]            pre_nonzero;

  rdo_quant_precompute u_precompute (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (read_valid),
    .in_tag              (read_tag),
    .in_n                (read_n),
    .in_first            (read_first),
    .in_last             (read_last),
    .in_coeff            (read_coeff),
    .tag_lfnst           (tag_lfnst),
    .tag_size8           (tag_size8),
    .tag_quant_scale     (tag_quant_scale),
    .tag_level_scale     (tag_level_scale),
    .tag_scale_shift     (tag_scale_shift),
    .tag_quant_shift     (tag_quant_shift),
    .tag_weight          (tag_weight),
    .tag_distortion_shift(tag_distortion_shift),
    .rate_table          (rate_table),
    .out_valid           (pre_valid),
    .out_tag             (pre_tag),
    .out_first           (pre_first),
    .out_last            (pre_last),
    .out_n               (pre_n),
    .out_zero_out        (pre_zero_out),
    .out_sign            (pre_sign),
    .out_z               (pre_z),
    .out_distortion      (pre_distortion),
    .out_rate            (pre_rate),
    .out_weighted        (pre_weighted),
    .out_bypass          (pre_bypass),
    .out_bypass_weighted (pre_bypass_weighted),
    .out_t1              (pre_t1),
    .out_bins            (pre_bins),
    .out_nonzero         (pre_nonzero)
  );

  // TRELLIS
  logic        row_we;
  logic [5:0]  row_index;
  logic [23:0] row_data;
  logic        job_valid;
  logic        job_take;
  logic [1:0]  job_state;
  logic [15:0] job_rate;
  logic        job_eligible;
  logic [42:0] job_desc;
  logic        job_size8;
  logic        job_bank;

  rdo_quant_trellis u_trellis (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pre_valid           (pre_valid),
    .pre_tag             (pre_tag),
    .pre_first           (pre_first),
    .pre_last            (pre_last),
    .pre_n               (pre_n),
    .pre_zero_out        (pre_zero_out),
    .pre_sign            (pre_sign),
    .pre_z               (pre_z),
    .pre_distortion      (pre_distortion),
    .pre_rate            (pre_rate),
    .pre_weighted        (pre_weighted),
    .pre_bypass          (pre_bypass),
    .pre_bypass_weighted (pre_bypass_weighted),
    .pre_t1              (pre_t1),
    .pre_bins            (pre_bins),
    .pre_nonzero         (pre_nonzero),
    .tag_size8           (tag_size8),
    .tag_bank            (tag_bank),
    .tag_desc            (tag_desc),
    .row_we              (row_we),
    .row_index           (row_index),
    .row_data            (row_data),
    .job_valid           (job_valid),
    .job_take            (job_take),
    .job_state           (job_state),
    .job_rate            (job_rate),
    .job_eligible        (job_eligible),
    .job_desc            (job_desc),
    .job_size8           (job_size8),
    .job_bank            (job_bank)
  );

  // TRACEBACK
  rdo_quant_traceback u_traceback (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row_we       (row_we),
    .row_index    (row_index),
    .row_data     (row_data),
    .job_valid    (job_valid),
    .job_take     (job_take),
    .job_state    (job_state),
    .job_rate     (job_rate),
    .job_eligible (job_eligible),
    .job_desc     (job_desc),
    .job_size8    (job_size8),
    .job_bank     (job_bank),
    .bank_release (bank_release),
    .lv_valid     (lv_valid),
    .lv_ready     (lv_ready),
    .lv_level     (lv_level),
    .lv_state     (lv_state),
    .lv_pos       (lv_pos),
    .lv_last      (lv_last),
    .lv_desc      (lv_desc),
    .lv_rate      (lv_rate),
    .lv_eligible  (lv_eligible)
  );

  // CHECKS
`ifndef SYNTHESIS
  // Start the checks after eight cycles of reset, because a gate-level run
  // of the level above starts every flop at random, the reset synchronizers
  // too, and a shorter low can come from that. The initial value of
  // reset_cycles is applied after that start.
  logic [3:0] reset_cycles = 4'd0;
  logic       checks_on;

  always_ff @(posedge clk) begin
    if (!checks_on) begin
      reset_cycles <= rst_n ? 4'd0 : reset_cycles + 4'd1;
    end
  end

  assign checks_on = reset_cycles == 4'd8;

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(in_valid && buffer_full[in_buffer]))
        else $error("rdo_quant: write into a full coefficient buffer");
      assert (!(table_we && issue_state != ISSUE_IDLE))
        else $error("rdo_quant: rate table written while a candidate is read");
    end
  end
`endif

endmodule
