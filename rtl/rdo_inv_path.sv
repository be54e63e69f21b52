// Dequantization, inverse LFNST and inverse 2-D transform of a candidate's levels.
module rdo_inv_path #(
  parameter int MAC_COLUMNS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lv_valid,
  output logic         lv_ready,
  input  logic [15:0]  lv_level,
  input  logic [1:0]   lv_state,
  input  logic [5:0]   lv_pos,
  input  logic         lv_last,
  input  logic [42:0]  lv_desc,
  input  logic [15:0]  lv_rate,
  input  logic         lv_eligible,

  output logic         kinv_rd_en,
  output logic [7:0]   kinv_rd_addr,
  input  logic [127:0] kinv_rd_data,

  output logic         itile_wr_en,
  output logic [5:0]   itile_wr_addr,
  output logic [63:0]  itile_wr_mask,
  output logic [63:0]  itile_wr_data,
  output logic         itile_rd_en,
  output logic [5:0]   itile_rd_addr,
  input  logic [63:0]  itile_rd_data,

  output logic         rw_valid,
  input  logic         rw_ready,
  output logic [7:0]   rw_addr,
  output logic [63:0]  rw_data,

  output logic         rc_valid,
  input  logic         rc_ready,
  output logic [63:0]  rc_data,
  output logic         rc_last,
  output logic [42:0]  rc_desc,
  output logic [15:0]  rc_rate,
  output logic         rc_eligible
);

  // u_inv_tile_0 holds four tiles of 16 words. Words 0 to 31 are the two
  // coefficient tiles, filled by the dequantizer and the inverse LFNST and
  // stored transposed (value c*N + r is coefficient row r, column c), so that
  // a column is one or two words. Words 32 to 63 are the two transpose tiles,
  // written in raster order by the column pass and read a row at a time.
  // Candidate k uses the tiles of parity k % 2.
  //
  // Both engines work on the same candidate, each taking half the columns
  // (engine e: columns eN/2 to eN/2 + N/2 - 1) and then half the rows (rows
  // 2v + e). This halves the path's latency against a column engine feeding
  // a row engine, which matters because the residual copy stays in
  // u_inv_tile_1 from the forward row pass until the SSE is done, and that
  // ring holds only four 8x8 copies. A row is read as soon as its last
  // column output is written, which for an 8x8 block is before the engines
  // finish their column vectors, so the passes join without a gap.

  // KINDS OF A CANDIDATE
  function automatic logic [1:0] horizontal_kind(input logic [2:0] candidate);
    case (candidate)
      3'd1, 3'd3: horizontal_kind = 2'd1;
      3'd2, 3'd4: horizontal_kind = 2'd2;
      default:    horizontal_kind = 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] vertical_kind(input logic [2:0] candidate);
    case (candidate)
      3'd1, 3'd2: vertical_kind = 2'd1;
      3'd3, 3'd4: vertical_kind = 2'd2;
      default:    vertical_kind = 2'd0;
    endcase
  endfunction

  // 4x4 DIAGONAL SCAN
  function automatic logic [3:0] scan_place(input logic [3:0] position);  // {row, column}
    case (position)
      4'd0:    scan_place = {2'd0, 2'd0};
      4'd1:    scan_place = {2'd1, 2'd0};
      4'd2:    scan_place = {2'd0, 2'd1};
      4'd3:    scan_place = {2'd2, 2'd0};
      4'd4:    scan_place = {2'd1, 2'd1};
      4'd5:    scan_place = {2'd0, 2'd2};
      4'd6:    scan_place = {2'd3, 2'd0};
      4'd7:    scan_place = {2'd2, 2'd1};
      4'd8:    scan_place = {2'd1, 2'd2};
      4'd9:    scan_place = {2'd0, 2'd3};
      4'd10:   scan_place = {2'd3, 2'd1};
      4'd11:   scan_place = {2'd2, 2'd2};
      4'd12:   scan_place = {2'd1, 2'd3};
      4'd13:   scan_place = {2'd3, 2'd2};
      4'd14:   scan_place = {2'd2, 2'd3};
      default: scan_place = {2'd3, 2'd3};
    endcase
  endfunction

  // TILE STATE
  logic       ctile_full [2];
  logic [6:0] ctile_info [2];     // {slot, size8, candidate}
  logic [1:0] ctile_read [2];     // engines done with the tile's columns
  logic       fill_select;        // coefficient tile of the dequantizer
  logic       fill_done;
  logic       columns_read [2];   // an engine's last column vector is loaded
  logic       engine_parity [2];  // tiles of each engine's candidate

  // CANDIDATE TABLE
  // Rate, eligibility and header of every slot, for the reconstruction
  // stream. A slot is reused only after its report, so an entry stays put
  // while its candidate is in the path.
  logic [56:0] slot_table [8];

  always_ff @(posedge clk) begin
    if (lv_valid && lv_ready && lv_pos == 6'd0) begin
      slot_table[lv_desc[42:40]] <= {lv_desc[39:0], lv_rate, lv_eligible};
    end
  end

  // LEVEL INTAKE
  // A candidate's first level waits until the previous candidate has left
  // the dequantizer and the inverse LFNST and a coefficient tile is free.
  logic        fill_busy;
  logic [2:0]  fill_slot;
  logic        fill_size8;
  logic [2:0]  fill_candidate;
  logic        fill_lfnst;
  logic        fill_transpose;
  logic [1:0]  fill_set;
  logic [6:0]  scale_mantissa;
  logic [3:0]  scale_exponent;
  logic        advance;           // the dequantizer pipeline moves
  logic        word_free;         // the result write register can take a level word
  logic        take_level;
  logic        first_level;
  logic [6:0]  qp_plus_one;

  assign first_level = lv_pos == 6'd0;
  assign lv_ready    = advance
                       && (first_level ? !fill_busy && !ctile_full[fill_select] : fill_busy)
                       && (lv_pos[1:0] != 2'd3 || word_free);
  assign take_level  = lv_valid && lv_ready;
  assign qp_plus_one = 7'(lv_desc[15:10]) + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
    end else begin
      if (take_level && first_level) begin
        fill_busy <= 1'b1;
      end else if (fill_done) begin
        fill_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_level && first_level) begin
      fill_slot      <= lv_desc[42:40];
      fill_size8     <= lv_desc[6];
      fill_candidate <= lv_desc[5:3];
      fill_lfnst     <= lv_desc[5:3] == 3'd5 || lv_desc[5:3] == 3'd6;
      fill_set       <= lv_desc[8:7];
      fill_transpose <= lv_desc[9];
      scale_exponent <= 4'(qp_plus_one / 7'd6);
      case (qp_plus_one % 7'd6)
        7'd0:    scale_mantissa <= 7'd40;
        7'd1:    scale_mantissa <= 7'd45;
        7'd2:    scale_mantissa <= 7'd51;
        7'd3:    scale_mantissa <= 7'd57;
        7'd4:    scale_mantissa <= 7'd64;
        default: scale_mantissa <= 7'd72;
      endcase
    end
  end

  // LEVEL WORDS
  // The level that completes a word goes straight into the result write
  // register with the three before it, ahead of any row word.
  logic [47:0] level_pack;
  logic        level_word;
  logic        rw_free;

  assign rw_free    = !rw_valid || rw_ready;
  assign word_free  = rw_free;
  assign level_word = take_level && lv_pos[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (take_level && lv_pos[1:0] != 2'd3) begin
      // A loop of constant selects, because the netlist that the mutation check
      // simulates turns a write at a variable base into a select at a negative
      // offset, and a Verilator model reads that as zero.
      for (int part = 0; part < 3; part++) begin
        if (lv_pos[1:0] == 2'(part)) begin
          level_pack[16*part +: 16] <= lv_level;
        end
      end
    end
  end

  // DEQUANTIZER
  // Five stages that move together. Only the last waits, for the write port.
  logic               d1_valid;
  logic               d1_last;
  logic [5:0]         d1_position;
  logic signed [15:0] d1_level;
  logic               d1_odd;          // state 2 or 3
  logic               d2_valid;
  logic               d2_last;
  logic [5:0]         d2_position;
  logic signed [16:0] d2_scaled;
  logic               d3_valid;
  logic               d3_last;
  logic [5:0]         d3_position;
  logic signed [24:0] d3_product;
  logic               d4_valid;
  logic               d4_last;
  logic [5:0]         d4_position;
  logic signed [34:0] d4_shifted;
  logic               d5_valid;
  logic               d5_last;
  logic [5:0]         d5_addr;
  logic [1:0]         d5_lane;
  logic signed [15:0] d5_value;
  logic               d5_granted;
  logic               dequant_done;
  logic [3:0]         place;
  logic [2:0]         row;
  logic [2:0]         column;
  logic signed [34:0] rounded;
  logic signed [34:0] scaled_down;

  assign advance = !(d5_valid && !fill_lfnst && !d5_granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
      d5_valid <= 1'b0;
    end else if (advance) begin
      d1_valid <= take_level;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      d4_valid <= d3_valid;
      d5_valid <= d4_valid;
    end
  end

  always_comb begin
    place       = scan_place(d4_position[3:0]);
    row         = {fill_size8 && d4_position[4], place[3:2]};
    column      = {fill_size8 && d4_position[5], place[1:0]};
    rounded     = d4_shifted + (fill_size8 ? 35'sd16 : 35'sd8);
    scaled_down = fill_size8 ? rounded >>> 5 : rounded >>> 4;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d1_last     <= lv_last;
      d1_position <= lv_pos;
      d1_level    <= lv_level;
      d1_odd      <= lv_state[1];
      d2_last     <= d1_last;
      d2_position <= d1_position;
      d2_scaled   <= 17'(d1_level) * 17'sd2
                     - (d1_odd && d1_level > 0 ? 17'sd1 : 17'sd0)
                     + (d1_odd && d1_level < 0 ? 17'sd1 : 17'sd0);
      d3_last     <= d2_last;
      d3_position <= d2_position;
      d3_product  <= d2_scaled * $signed({1'b0, scale_mantissa});
      d4_last     <= d3_last;
      d4_position <= d3_position;
      d4_shifted  <= 35'(d3_product) <<< scale_exponent;
      d5_last     <= d4_last;
      d5_addr     <= fill_size8 ? {1'b0, fill_select, column, row[2]} : {1'b0, fill_select, 2'd0, column[1:0]};
      d5_lane     <= row[1:0];
      if (scaled_down > 35'sd32767) begin
        d5_value <= 16'sh7fff;
      end else if (scaled_down < -35'sd32768) begin
        d5_value <= -16'sh8000;
      end else begin
        d5_value <= scaled_down[15:0];
      end
    end
  end

  // The LFNST takes the first eight dequantized values, a stage early so
  // that it can start one cycle sooner. Its candidates write no dequantized
  // value to the tile. The first pass starts with the first value and
  // issues each term once its input is loaded, so it follows the levels.
  logic signed [15:0] lfnst_input [8];
  logic               lfnst_load;
  logic               lfnst_start;
  logic [3:0]         lfnst_loaded;     // inputs loaded, 0 to 8
  logic signed [15:0] clipped_input;

  assign clipped_input = scaled_down > 35'sd32767 ? 16'sh7fff :
                         scaled_down < -35'sd32768 ? -16'sh8000 : scaled_down[15:0];
  assign lfnst_load    = advance && d4_valid && fill_lfnst && d4_position[5:3] == 3'd0;
  assign lfnst_start   = lfnst_load && d4_position[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    if (lfnst_load) begin
      lfnst_input[d4_position[2:0]] <= clipped_input;
    end
  end

  always_ff @(posedge clk) begin
    if (take_level && first_level) begin
      lfnst_loaded <= '0;
    end else if (lfnst_load) begin
      lfnst_loaded <= lfnst_loaded + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dequant_done <= 1'b0;
    end else begin
      if (advance && d5_valid && d5_last) begin
        dequant_done <= 1'b1;
      end else if (fill_done) begin
        dequant_done <= 1'b0;
      end
    end
  end

  // INVERSE LFNST
  // Four outputs at a time, a quarter of a kernel word. Pass p gives outputs
  // 4p to 4p + 3 from eight kernel words, one per input, and accumulates
  // four products a cycle, each formed as two nibble products to keep the
  // multiply short. Every kernel word is read once for each of its four
  // quarters. The whole sequence freezes while a finished pass waits for
  // its tile writes.
  logic               lfnst_issuing;
  logic               lfnst_finished;
  logic [3:0]         issue_pass;
  logic [2:0]         issue_term;
  logic               issue_final;
  logic               issue_now;
  logic               freeze;
  logic               k1_valid;
  logic               k1_first;
  logic               k1_last;
  logic [3:0]         k1_pass;
  logic [2:0]         k1_term;
  logic               k2_valid;
  logic               k2_first;
  logic               k2_last;
  logic [3:0]         k2_pass;
  logic signed [7:0]  k2_weight [4];
  logic signed [15:0] k2_input;
  logic               k3_valid;
  logic               k3_first;
  logic               k3_last;
  logic [3:0]         k3_pass;
  logic signed [19:0] k3_high [4];      // input x upper weight nibble
  logic signed [20:0] k3_low [4];       // input x lower weight nibble
  logic               sum_valid;
  logic [3:0]         sum_pass;
  logic signed [26:0] sum [4];
  logic               group_valid;
  logic [3:0]         group_number;     // quarter of the outputs, the pass
  logic [1:0]         group_lane;
  logic signed [15:0] group_value [4];
  logic               group_granted;
  logic               group_done;
  logic               group_final;
  logic [2:0]         group_row;
  logic [2:0]         group_column;     // first of the four

  assign freeze      = sum_valid && group_valid;
  assign issue_now   = lfnst_issuing && !freeze && 4'(issue_term) < lfnst_loaded;
  assign issue_final = issue_term == 3'd7 && issue_pass == (fill_size8 ? 4'd11 : 4'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfnst_issuing  <= 1'b0;
      lfnst_finished <= 1'b0;
      issue_pass     <= '0;
      issue_term     <= '0;
    end else begin
      if (lfnst_start) begin
        lfnst_issuing <= 1'b1;
        issue_pass    <= '0;
        issue_term    <= '0;
      end else if (issue_now) begin
        lfnst_issuing <= !issue_final;
        issue_term    <= issue_term + 3'd1;
        if (issue_term == 3'd7) begin
          issue_pass <= issue_pass + 4'd1;
        end
      end
      if (group_granted && group_final) begin
        lfnst_finished <= 1'b1;
      end else if (fill_done) begin
        lfnst_finished <= 1'b0;
      end
    end
  end

  assign kinv_rd_en   = issue_now;
  assign kinv_rd_addr = {fill_set, fill_candidate[1], issue_term, fill_size8 ? issue_pass[3:2] : 2'd3};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1_valid  <= 1'b0;
      k2_valid  <= 1'b0;
      k3_valid  <= 1'b0;
      sum_valid <= 1'b0;
    end else if (!freeze) begin
      k1_valid  <= kinv_rd_en;
      k2_valid  <= k1_valid;
      k3_valid  <= k2_valid;
      sum_valid <= k3_valid && k3_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      k1_first <= issue_term == 3'd0;
      k1_last  <= issue_term == 3'd7;
      k1_pass  <= issue_pass;
      k1_term  <= issue_term;
      k2_first <= k1_first;
      k2_last  <= k1_last;
      k2_pass  <= k1_pass;
      k2_input <= lfnst_input[k1_term];
      for (int output_lane = 0; output_lane < 4; output_lane++) begin
        k2_weight[output_lane] <= kinv_rd_data[32*k1_pass[1:0] + 8*output_lane +: 8];
      end
      k3_first <= k2_first;
      k3_last  <= k2_last;
      k3_pass  <= k2_pass;
      for (int output_lane = 0; output_lane < 4; output_lane++) begin
        k3_high[output_lane] <= $signed(k2_weight[output_lane][7:4]) * k2_input;
        k3_low[output_lane]  <= $signed({1'b0, k2_weight[output_lane][3:0]}) * k2_input;
      end
      if (k3_valid) begin
        for (int output_lane = 0; output_lane < 4; output_lane++) begin
          sum[output_lane] <= (k3_first ? 27'sd0 : sum[output_lane])
                              + (27'(k3_high[output_lane]) <<< 4) + 27'(k3_low[output_lane]);
        end
        sum_pass <= k3_pass;
      end
    end
  end

  // LFNST OUTPUT WRITES
  // Quarter q sits at row q/2, columns 4(q%2) to 4(q%2) + 3 for q < 8 of an
  // 8x8 block, at row q-4, columns 0 to 3 above that, and at row q, columns
  // 0 to 3 of a 4x4 block. Transposed, a quarter's four outputs share one
  // word of the coefficient tile, and otherwise each takes its own.
  logic signed [26:0] group_rounded [4];

  always_comb begin
    for (int output_lane = 0; output_lane < 4; output_lane++) begin
      group_rounded[output_lane] = (sum[output_lane] + 27'sd64) >>> 7;
    end
  end

  assign group_done = fill_transpose || group_lane == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_lane  <= '0;
    end else begin
      if (sum_valid && !group_valid) begin
        group_valid <= 1'b1;
        group_lane  <= '0;
      end else if (group_granted) begin
        group_valid <= !group_done;
        group_lane  <= group_lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && !group_valid) begin
      group_number <= sum_pass;
      for (int output_lane = 0; output_lane < 4; output_lane++) begin
        if (group_rounded[output_lane] > 27'sd32767) begin
          group_value[output_lane] <= 16'sh7fff;
        end else if (group_rounded[output_lane] < -27'sd32768) begin
          group_value[output_lane] <= -16'sh8000;
        end else begin
          group_value[output_lane] <= group_rounded[output_lane][15:0];
        end
      end
    end
  end

  always_comb begin
    if (!fill_size8) begin
      group_row    = {1'b0, group_number[1:0]};
      group_column = 3'd0;
    end else if (!group_number[3]) begin
      group_row    = {1'b0, group_number[2:1]};
      group_column = {group_number[0], 2'd0};
    end else begin
      group_row    = 3'(group_number - 4'd4);
      group_column = 3'd0;
    end
  end

  assign group_final = group_done && group_number == (fill_size8 ? 4'd11 : 4'd3);

  // ZERO REGION
  // Outside its outputs, an 8x8 LFNST candidate has zeros in the bottom
  // right sub-block, which is the lower halves of columns 4 to 7, four whole
  // words.
  logic [2:0] clear_left;
  logic       clear_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_left <= '0;
    end else begin
      if (take_level && first_level) begin
        clear_left <= lv_desc[6] && (lv_desc[5:3] == 3'd5 || lv_desc[5:3] == 3'd6) ? 3'd4 : 3'd0;
      end else if (clear_granted) begin
        clear_left <= clear_left - 3'd1;
      end
    end
  end

  // STAGE COMPLETION
  // An 8x8 tile goes to the engines no sooner than FILL_DELAY + 1 cycles
  // after the candidate's first level, when the slowest LFNST case (not
  // transposed, four writes a pass) is done: 5 cycles to the first input,
  // 96 issues, 4 to the sum and 4 writes. The engines have no slack at 256
  // cycles a candidate, so a tile handed over later than the one before
  // would delay every later report for good.
  localparam logic [6:0] FILL_DELAY = 7'd108;

  logic [6:0] fill_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_wait <= '0;
    end else if (take_level && first_level && lv_desc[6]) begin
      fill_wait <= FILL_DELAY;
    end else if (fill_wait != 7'd0) begin
      fill_wait <= fill_wait - 7'd1;
    end
  end

  assign fill_done = fill_busy && dequant_done && (!fill_lfnst || lfnst_finished) && clear_left == 3'd0
                     && fill_wait == 7'd0;

  // A coefficient tile is free again once both engines have loaded their
  // last column of it.
  logic [1:0] read_next [2];

  always_comb begin
    for (int tile = 0; tile < 2; tile++) begin
      read_next[tile] = ctile_read[tile];
      for (int engine = 0; engine < 2; engine++) begin
        if (columns_read[engine] && engine_parity[engine] == 1'(tile)) begin
          read_next[tile][engine] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      for (int tile = 0; tile < 2; tile++) begin
        ctile_full[tile] <= 1'b0;
        ctile_read[tile] <= '0;
      end
    end else begin
      if (fill_done) begin
        fill_select <= !fill_select;
      end
      for (int tile = 0; tile < 2; tile++) begin
        if (fill_done && fill_select == 1'(tile)) begin
          ctile_full[tile] <= 1'b1;
        end else if (read_next[tile] == 2'b11) begin
          ctile_full[tile] <= 1'b0;
        end
        ctile_read[tile] <= read_next[tile] == 2'b11 ? 2'b00 : read_next[tile];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done) begin
      ctile_info[fill_select] <= {fill_slot, fill_size8, fill_candidate};
    end
  end

  // ENGINE SEQUENCE
  // Each engine runs its candidates in order: N/2 column vectors from the
  // coefficient tile, then N/2 row vectors from the transpose tile, each
  // row only once all its columns are written. The two share the read
  // port, engine 0 first.
  logic               engine_active [2];
  logic               engine_rows [2];      // 0 column pass, 1 row pass
  logic [1:0]         engine_vector [2];
  logic [6:0]         engine_info [2];      // {slot, size8, candidate}
  logic [2:0]         vector_number [2];    // column or row of the vector
  logic               vector_last [2];      // last vector of the pass
  logic               row_ready [2];
  logic               engine_start [2];
  logic [1:0]         feed_requested [2];
  logic               feed_wants [2];
  logic               feed_grant [2];
  logic               vector_valid [2];
  logic [127:0]       vector_data [2];
  logic               vector_ready [2];
  logic               vector_load [2];
  logic               read_valid;
  logic               read_owner;
  logic               read_half;
  logic               read_final;
  logic [3:0]         row_count [2][8];     // columns written to each row
  logic [5:0]         read_addr [2];

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      if (!engine_rows[engine]) begin
        vector_number[engine] = engine_info[engine][3] ? {1'(engine), engine_vector[engine]}
                                                       : {1'b0, 1'(engine), engine_vector[engine][0]};
      end else begin
        vector_number[engine] = engine_info[engine][3] ? {engine_vector[engine], 1'(engine)}
                                                       : {1'b0, engine_vector[engine][0], 1'(engine)};
      end
      vector_last[engine]  = engine_vector[engine] == (engine_info[engine][3] ? 2'd3 : 2'd1);
      row_ready[engine]    = row_count[engine_parity[engine]][vector_number[engine]]
                             == (engine_info[engine][3] ? 4'd8 : 4'd4);
      engine_start[engine] = !engine_active[engine] && ctile_full[engine_parity[engine]];
      feed_wants[engine]   = engine_active[engine] && !vector_valid[engine]
                             && feed_requested[engine] != (engine_info[engine][3] ? 2'd2 : 2'd1)
                             && (!engine_rows[engine] || row_ready[engine]);
      columns_read[engine] = vector_load[engine] && !engine_rows[engine] && vector_last[engine];
      read_addr[engine]    = {engine_rows[engine], engine_parity[engine],
                              engine_info[engine][3] ? {vector_number[engine], feed_requested[engine][0]}
                                                     : {2'd0, vector_number[engine][1:0]}};
    end
    feed_grant[0] = feed_wants[0];
    feed_grant[1] = feed_wants[1] && !feed_wants[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int engine = 0; engine < 2; engine++) begin
        engine_parity[engine]  <= 1'b0;
        engine_active[engine]  <= 1'b0;
        engine_rows[engine]    <= 1'b0;
        engine_vector[engine]  <= '0;
        feed_requested[engine] <= '0;
        vector_valid[engine]   <= 1'b0;
      end
      read_valid <= 1'b0;
    end else begin
      for (int engine = 0; engine < 2; engine++) begin
        if (engine_start[engine]) begin
          engine_active[engine] <= 1'b1;
          engine_rows[engine]   <= 1'b0;
          engine_vector[engine] <= '0;
        end else if (vector_load[engine]) begin
          if (vector_last[engine]) begin
            engine_active[engine] <= !engine_rows[engine];
            engine_rows[engine]   <= !engine_rows[engine];
            engine_vector[engine] <= '0;
            if (engine_rows[engine]) begin
              engine_parity[engine] <= !engine_parity[engine];
            end
          end else begin
            engine_vector[engine] <= engine_vector[engine] + 2'd1;
          end
        end
        if (vector_load[engine]) begin
          feed_requested[engine] <= '0;
        end else if (feed_grant[engine]) begin
          feed_requested[engine] <= feed_requested[engine] + 2'd1;
        end
        if (vector_load[engine]) begin
          vector_valid[engine] <= 1'b0;
        end else if (read_valid && read_owner == 1'(engine) && read_final) begin
          vector_valid[engine] <= 1'b1;
        end
      end
      read_valid <= feed_grant[0] || feed_grant[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (engine_start[engine]) begin
        engine_info[engine] <= ctile_info[engine_parity[engine]];
      end
    end
    read_owner <= feed_grant[1];
    read_half  <= feed_grant[1] ? feed_requested[1][0] : feed_requested[0][0];
    read_final <= feed_grant[1] ? feed_requested[1][0] || !engine_info[1][3]
                                : feed_requested[0][0] || !engine_info[0][3];
    if (read_valid) begin
      for (int half = 0; half < 2; half++) begin
        if (read_half == 1'(half)) begin
          vector_data[read_owner][64*half +: 64] <= itile_rd_data;
        end
      end
    end
  end

  assign itile_rd_en   = feed_grant[0] || feed_grant[1];
  assign itile_rd_addr = feed_grant[0] ? read_addr[0] : read_addr[1];

  // ENGINES
  logic               engine_out_valid [2];
  logic               engine_out_ready [2];
  logic signed [15:0] engine_out_data [2];
  logic [2:0]         engine_out_index [2];
  logic               engine_out_last [2];

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    rdo_mac_engine #(.MAC_COLUMNS(MAC_COLUMNS)) u_engine (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (vector_valid[engine]),
      .in_ready   (vector_ready[engine]),
      .in_vector  (vector_data[engine]),
      .in_size8   (engine_info[engine][3]),
      .in_kind    (engine_rows[engine] ? horizontal_kind(engine_info[engine][2:0])
                                       : vertical_kind(engine_info[engine][2:0])),
      .in_inverse (1'b1),
      .in_shift   (engine_rows[engine] ? 4'd10 : 4'd7),
      .out_valid  (engine_out_valid[engine]),
      .out_ready  (engine_out_ready[engine]),
      .out_data   (engine_out_data[engine]),
      .out_index  (engine_out_index[engine]),
      .out_last   (engine_out_last[engine])
    );

    assign vector_load[engine] = vector_valid[engine] && vector_ready[engine];
  end

  // VECTORS IN THE ENGINES
  // An engine's output credits let at most two 4x4 vectors wait behind the
  // one it is issuing, so four entries cover the vectors whose outputs are
  // still to come.
  logic [8:0]  flight [2][4];        // {rows, number, parity, slot, size8}
  logic [1:0]  flight_read [2];
  logic [1:0]  flight_write [2];
  logic        output_rows [2];
  logic [2:0]  output_number [2];
  logic        output_parity [2];
  logic [2:0]  output_slot [2];
  logic        output_size8 [2];
  logic        output_take [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int engine = 0; engine < 2; engine++) begin
        flight_read[engine]  <= '0;
        flight_write[engine] <= '0;
      end
    end else begin
      for (int engine = 0; engine < 2; engine++) begin
        if (vector_load[engine]) begin
          flight_write[engine] <= flight_write[engine] + 2'd1;
        end
        if (output_take[engine] && engine_out_last[engine]) begin
          flight_read[engine] <= flight_read[engine] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (vector_load[engine]) begin
        flight[engine][flight_write[engine]] <= {engine_rows[engine], vector_number[engine], engine_parity[engine],
                                                 engine_info[engine][6:3]};
      end
    end
  end

`ifndef SYNTHESIS
  // The checks start after eight cycles of reset. A gate-level run of the
  // level above starts every flop at a random value, the reset
  // synchronizers' too, so a shorter low can come from the random start.
  // The count's initial value is applied after that start.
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
      for (int engine = 0; engine < 2; engine++) begin
        if (vector_load[engine]) begin
          assert (flight_write[engine] + 2'd1 != flight_read[engine]);
        end
      end
    end
  end
`endif

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      {output_rows[engine], output_number[engine], output_parity[engine], output_slot[engine],
       output_size8[engine]} = flight[engine][flight_read[engine]];
    end
  end

  // COLUMN OUTPUTS
  logic       column_write [2];
  logic       column_engine;
  logic [5:0] column_addr;
  logic [1:0] column_lane;

  assign column_write[0] = engine_out_valid[0] && !output_rows[0];
  assign column_write[1] = engine_out_valid[1] && !output_rows[1] && !column_write[0];
  assign column_engine   = !column_write[0];
  assign column_addr     = output_size8[column_engine]
                           ? {1'b1, output_parity[column_engine], engine_out_index[column_engine],
                              output_number[column_engine][2]}
                           : {1'b1, output_parity[column_engine], 2'd0, engine_out_index[column_engine][1:0]};
  assign column_lane     = output_number[column_engine][1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tile = 0; tile < 2; tile++) begin
        for (int row_index = 0; row_index < 8; row_index++) begin
          row_count[tile][row_index] <= '0;
        end
      end
    end else begin
      for (int tile = 0; tile < 2; tile++) begin
        for (int row_index = 0; row_index < 8; row_index++) begin
          if ((column_write[0] || column_write[1]) && output_parity[column_engine] == 1'(tile)
              && engine_out_index[column_engine] == 3'(row_index)) begin
            row_count[tile][row_index] <= row_count[tile][row_index] + 4'd1;
          end
          for (int engine = 0; engine < 2; engine++) begin
            if (vector_load[engine] && engine_rows[engine] && engine_parity[engine] == 1'(tile)
                && vector_number[engine] == 3'(row_index)) begin
              row_count[tile][row_index] <= '0;
            end
          end
        end
      end
    end
  end

  // TILE WRITE PORT
  // Column outputs go first, since stalling an engine costs throughput,
  // then the LFNST outputs, the zero region and the dequantizer.
  logic [5:0]  group_addr;
  logic [63:0] group_mask;
  logic [2:0]  lane_column;
  logic        any_column;

  assign any_column    = column_write[0] || column_write[1];
  assign lane_column   = group_column + 3'(group_lane);
  assign group_granted = group_valid && !any_column;
  assign clear_granted = clear_left != 3'd0 && !any_column && !group_valid;
  assign d5_granted    = !any_column && !group_valid && clear_left == 3'd0;

  always_comb begin
    if (fill_transpose) begin
      group_addr = fill_size8 ? {1'b0, fill_select, group_row, group_column[2]}
                              : {1'b0, fill_select, 2'd0, group_row[1:0]};
      group_mask = '1;
    end else begin
      group_addr = fill_size8 ? {1'b0, fill_select, lane_column, group_row[2]}
                              : {1'b0, fill_select, 2'd0, lane_column[1:0]};
      group_mask = 64'hffff << (16 * group_row[1:0]);
    end
  end

  always_comb begin
    if (any_column) begin
      itile_wr_en   = 1'b1;
      itile_wr_addr = column_addr;
      itile_wr_mask = 64'hffff << (16 * column_lane);
      itile_wr_data = {4{engine_out_data[column_engine]}};
    end else if (group_valid) begin
      itile_wr_en   = 1'b1;
      itile_wr_addr = group_addr;
      itile_wr_mask = group_mask;
      itile_wr_data = fill_transpose ? {group_value[3], group_value[2], group_value[1], group_value[0]}
                                     : {4{group_value[group_lane]}};
    end else if (clear_left != 3'd0) begin
      itile_wr_en   = 1'b1;
      itile_wr_addr = {1'b0, fill_select, 1'b1, 2'(clear_left - 3'd1), 1'b1};
      itile_wr_mask = '1;
      itile_wr_data = '0;
    end else begin
      itile_wr_en   = d5_valid && !fill_lfnst;
      itile_wr_addr = d5_addr;
      itile_wr_mask = 64'hffff << (16 * d5_lane);
      itile_wr_data = {4{d5_value}};
    end
  end

  // ROW OUTPUTS
  // Each engine gathers its row in a buffer of its own. The rows leave in
  // raster order, alternating between the engines, as one or two words each
  // written to the result memory and sent to the cost unit together.
  logic        emit_full [2];
  logic [2:0]  emit_slot [2];
  logic        emit_size8 [2];
  logic [15:0] emit_sample [2][8];
  logic [2:0]  next_row;
  logic        emit_half;
  logic        emit_source;
  logic        emit_send;
  logic        emit_word_last;
  logic        emit_row_last;
  logic        rc_free;

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      engine_out_ready[engine] = output_rows[engine] ? !emit_full[engine] : column_write[engine];
      output_take[engine]      = engine_out_valid[engine] && engine_out_ready[engine];
    end
  end

  assign rc_free        = !rc_valid || rc_ready;
  assign emit_source    = next_row[0];
  assign emit_word_last = !emit_size8[emit_source] || emit_half;
  assign emit_row_last  = next_row == (emit_size8[emit_source] ? 3'd7 : 3'd3);
  assign emit_send      = emit_full[emit_source] && rw_free && rc_free && !level_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_full[0] <= 1'b0;
      emit_full[1] <= 1'b0;
      emit_half    <= 1'b0;
      next_row     <= '0;
    end else begin
      for (int engine = 0; engine < 2; engine++) begin
        if (output_take[engine] && output_rows[engine] && engine_out_last[engine]) begin
          emit_full[engine] <= 1'b1;
        end else if (emit_send && emit_word_last && emit_source == 1'(engine)) begin
          emit_full[engine] <= 1'b0;
        end
      end
      if (emit_send) begin
        emit_half <= !emit_word_last;
        if (emit_word_last) begin
          next_row <= emit_row_last ? 3'd0 : next_row + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (output_take[engine] && output_rows[engine]) begin
        emit_sample[engine][engine_out_index[engine]] <= engine_out_data[engine];
        emit_slot[engine]  <= output_slot[engine];
        emit_size8[engine] <= output_size8[engine];
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      for (int engine = 0; engine < 2; engine++) begin
        if (output_take[engine] && output_rows[engine] && engine_out_last[engine]) begin
          assert (output_number[engine][0] == 1'(engine));
        end
      end
    end
  end
`endif

  // RESULT WRITES AND RECONSTRUCTION STREAM
  logic [63:0] emit_word;
  logic [2:0]  rc_slot;

  assign emit_word = emit_half ? {emit_sample[emit_source][7], emit_sample[emit_source][6],
                                  emit_sample[emit_source][5], emit_sample[emit_source][4]}
                               : {emit_sample[emit_source][3], emit_sample[emit_source][2],
                                  emit_sample[emit_source][1], emit_sample[emit_source][0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rw_valid <= 1'b0;
      rc_valid <= 1'b0;
    end else begin
      if (level_word || emit_send) begin
        rw_valid <= 1'b1;
      end else if (rw_ready) begin
        rw_valid <= 1'b0;
      end
      if (emit_send) begin
        rc_valid <= 1'b1;
      end else if (rc_ready) begin
        rc_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level_word) begin
      rw_addr <= {lv_desc[42:40], 1'b0, lv_pos[5:2]};
      rw_data <= {lv_level, level_pack[47:32], level_pack[31:16], level_pack[15:0]};
    end else if (emit_send) begin
      rw_addr <= emit_size8[emit_source] ? {emit_slot[emit_source], 1'b1, next_row, emit_half}
                                         : {emit_slot[emit_source], 1'b1, 2'd0, next_row[1:0]};
      rw_data <= emit_word;
    end
    if (emit_send) begin
      rc_data <= emit_word;
      rc_last <= emit_row_last && emit_word_last;
      rc_slot <= emit_slot[emit_source];
    end
  end

  assign rc_desc     = {rc_slot, slot_table[rc_slot][56:17]};
  assign rc_rate     = slot_table[rc_slot][16:1];
  assign rc_eligible = slot_table[rc_slot][0];

endmodule
