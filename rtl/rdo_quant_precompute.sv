// Per-coefficient precompute of the quantizer: candidate levels, scaled distortions and weighted rates.
module rdo_quant_precompute (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_tag,
  input  logic [5:0]            in_n,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [15:0]           in_coeff,
  input  logic [1:0]            tag_lfnst,
  input  logic [1:0]            tag_size8,
  input  logic [1:0][14:0]      tag_quant_scale,
  input  logic [1:0][6:0]       tag_level_scale,
  input  logic [1:0][3:0]       tag_scale_shift,
  input  logic [1:0][4:0]       tag_quant_shift,
  input  logic [1:0][2:0]       tag_weight,
  input  logic [1:0][4:0]       tag_distortion_shift,
  input  logic [1023:0]         rate_table,
  output logic                  out_valid,
  output logic                  out_tag,
  output logic                  out_first,
  output logic                  out_last,
  output logic [5:0]            out_n,
  output logic                  out_zero_out,
  output logic                  out_sign,
  output logic [14:0]           out_z,
  output logic [4:0][34:0]      out_distortion,
  output logic [8:0][3:0][10:0] out_rate,
  output logic [8:0][3:0][13:0] out_weighted,
  output logic [4:1][2:0][5:0]  out_bypass,
  output logic [4:0][2:0][8:0]  out_bypass_weighted,
  output logic [4:1][3:0]       out_t1,
  output logic [4:1][2:0]       out_bins,
  output logic [4:1]            out_nonzero
);

  // NUMBERING
  // Levels are indexed 0 = zero, 1 = even of Q0, 2 = odd of Q0, 3 = even of
  // Q1, 4 = odd of Q1. Rate groups add the significance context set of the
  // state the level is coded in: 0..2 = zero in set 0..2, 3 = even Q0, 4 = odd
  // Q0, 5 = even Q1 in set 1, 6 = even Q1 in set 2, 7 = odd Q1 in set 1,
  // 8 = odd Q1 in set 2. The three magnitudes are w, w+1 and w+2 with w = z/2.

  // SCHEDULE
  // rdo_quant issues a coefficient at most every second cycle (the trellis
  // takes two), so the unit works on each coefficient for two cycles with half
  // of the level arithmetic. Stage 2 holds its coefficient for two cycles.
  // Stages 3 to 6 then carry it as two beats in consecutive cycles: beat A the
  // levels of Q0 (1 and 2), beat B those of Q1 (3 and 4), each beat in two
  // slots, slot 0 for the even level and slot 1 for the odd one. The outputs
  // keep what beat A gives (levels 1 and 2, groups 1 to 4) and take the others
  // from beat B. A coefficient that enters in cycle c leaves in cycle c + 8, as
  // before the fold: the magnitude has no stage of its own, since stage 1 takes
  // |c| x qs as (c ^ s) x qs + s x qs, with s the sign of c.

  // TABLE ACCESS
  function automatic logic [7:0] rate_byte(input logic [1023:0] table_bits, input int index);
    return table_bits[8*index +: 8];
  endfunction

  // Bypass code length of value with the Rice parameter rice.
  function automatic logic [5:0] code_length(input logic [13:0] value, input int rice);
    logic [13:0] excess;
    logic [5:0]  order;
    excess = (value - (14'd3 << rice)) >> (rice + 1);
    order = 6'd0;
    for (int i = 0; i < 14; i++) begin
      if (excess[i]) begin
        order = 6'(i);
      end
    end
    if (value < (14'd5 << rice)) begin
      return 6'(value >> rice) + 6'(rice + 1);
    end
    return 6'(2 * order) + 6'(rice + 7);
  endfunction

  // SIDEBAND
  // stage_valid[k] is set in the cycle in which stage k holds a coefficient,
  // for k >= 3 its beat A (stage k holds beat B in the cycle after).
  logic [8:1]      stage_valid;
  logic [7:1]      stage_tag;
  logic [7:1]      stage_first;
  logic [7:1]      stage_last;
  logic [7:1][5:0] stage_n;
  logic [7:1]      stage_zero_out;
  logic [7:1][1:0] stage_diag;
  logic [7:1]      stage_sign;

  logic            zero_out_0;
  logic [1:0]      diag_0;

  assign zero_out_0 = tag_lfnst[in_tag] && in_n >= 6'd8;
  assign diag_0 = (in_n == 6'd0) ? 2'd0 : (in_n <= 6'd5) ? 2'd1 : 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[1] <= in_tag;
    stage_first[1] <= in_first;
    stage_last[1] <= in_last;
    stage_n[1] <= in_n;
    stage_zero_out[1] <= zero_out_0;
    stage_diag[1] <= diag_0;
    stage_sign[1] <= in_coeff[15];
    for (int k = 2; k <= 7; k++) begin
      if (k != 2 || stage_valid[1]) begin
        stage_tag[k] <= stage_tag[k-1];
        stage_first[k] <= stage_first[k-1];
        stage_last[k] <= stage_last[k-1];
        stage_n[k] <= stage_n[k-1];
        stage_zero_out[k] <= stage_zero_out[k-1];
        stage_diag[k] <= stage_diag[k-1];
        stage_sign[k] <= stage_sign[k-1];
      end
    end
  end

  // STAGE 1: MAGNITUDE AND PARTIAL PRODUCTS
  logic [15:0] magnitude_1;
  logic [23:0] scale_low_1;
  logic [22:0] scale_high_1;

  logic [14:0] quant_scale_0;
  logic [15:0] flipped_0;

  // rdo_quant loads a candidate's parameters, and sets the tag on in_tag, at
  // least one cycle before the candidate's first coefficient, and keeps both
  // until its last (checked below). The scale taken in the cycle before a
  // coefficient is therefore its own, and no tag select sits in front of the
  // products.
  always_ff @(posedge clk) begin
    quant_scale_0 <= tag_quant_scale[in_tag];
  end

  assign flipped_0 = in_coeff ^ {16{in_coeff[15]}};

  always_ff @(posedge clk) begin
    magnitude_1 <= in_coeff[15] ? 16'(-in_coeff) : in_coeff;
    scale_low_1 <= 24'(flipped_0) * 24'(quant_scale_0[7:0])
                 + (in_coeff[15] ? 24'(quant_scale_0[7:0]) : 24'd0);
    scale_high_1 <= 23'(flipped_0) * 23'(quant_scale_0[14:8])
                  + (in_coeff[15] ? 23'(quant_scale_0[14:8]) : 23'd0);
  end

  // STAGE 2: Z, HELD FOR BOTH BEATS
  logic [15:0] magnitude_2;
  logic [14:0] z_2;
  logic [6:0]  level_scale_2;
  logic [30:0] scaled_1;

  assign scaled_1 = 31'(scale_low_1) + (31'(scale_high_1) << 8);

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      magnitude_2 <= magnitude_1;
      z_2 <= 15'(scaled_1 >> tag_quant_shift[stage_tag[1]]);
      level_scale_2 <= tag_level_scale[stage_tag[1]];
    end
  end

  // STAGE 3: LEVEL SLOTS OF THE BEAT
  // The four reconstruction points z-1 .. z+2 (in half steps) hold the two
  // levels of each quantizer. Each level keeps the offset of its point from z
  // (coded as offset + 1) and the index of its magnitude among w .. w+2.
  logic [15:0]     magnitude_3;
  logic [14:0]     z_3;
  logic [21:0]     point_3;
  logic [1:0][1:0] level_offset_3;
  logic [1:0][1:0] level_select_3;
  logic [6:0]      level_scale_3;
  logic [3:0]      scale_shift_3;

  logic            beat_b_2;
  logic            z_odd_2;
  logic            half_odd_2;
  logic            q1_odd_2;
  logic [1:0][1:0] level_offset_2;
  logic [1:0][1:0] level_select_2;

  assign beat_b_2 = stage_valid[3];
  assign z_odd_2 = z_2[0];
  assign half_odd_2 = z_2[1];
  assign q1_odd_2 = half_odd_2 ^ z_odd_2;

  always_comb begin
    if (!beat_b_2) begin
      // even of Q0
      level_offset_2[0] = half_odd_2 ? (z_odd_2 ? 2'd2 : 2'd3) : (z_odd_2 ? 2'd0 : 2'd1);
      level_select_2[0] = half_odd_2 ? 2'd1 : 2'd0;
      // odd of Q0
      level_offset_2[1] = half_odd_2 ? (z_odd_2 ? 2'd0 : 2'd1) : (z_odd_2 ? 2'd2 : 2'd3);
      level_select_2[1] = half_odd_2 ? 2'd0 : 2'd1;
    end else begin
      // even of Q1
      level_offset_2[0] = q1_odd_2 ? (z_odd_2 ? 2'd3 : 2'd2) : (z_odd_2 ? 2'd1 : 2'd0);
      level_select_2[0] = q1_odd_2 ? 2'(z_odd_2) + 2'd1 : 2'(z_odd_2);
      // odd of Q1
      level_offset_2[1] = q1_odd_2 ? (z_odd_2 ? 2'd1 : 2'd0) : (z_odd_2 ? 2'd3 : 2'd2);
      level_select_2[1] = q1_odd_2 ? 2'(z_odd_2) : 2'(z_odd_2) + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_3 <= magnitude_2;
    z_3 <= z_2;
    point_3 <= 22'(z_2) * 22'(level_scale_2);
    level_scale_3 <= level_scale_2;
    scale_shift_3 <= tag_scale_shift[stage_tag[2]];
    level_offset_3 <= level_offset_2;
    level_select_3 <= level_select_2;
  end

  // STAGE 4: RECONSTRUCTION POINTS AND MAGNITUDES OF THE SLOTS
  logic [15:0]      magnitude_4;
  logic [14:0]      z_4;
  logic [1:0][22:0] point_4;
  logic [1:0][13:0] level_magnitude_4;
  logic [1:0][12:0] escape_4;
  logic [1:0]       level_zero_4;
  logic [1:0][3:0]  level_t1_4;
  logic [1:0][2:0]  level_bins_4;
  logic             size8_4;

  logic [13:0]      half_3;

  assign half_3 = z_3[14:1];

  always_ff @(posedge clk) begin
    magnitude_4 <= magnitude_3;
    z_4 <= z_3;
    size8_4 <= tag_size8[stage_tag[3]];
    for (int s = 0; s < 2; s++) begin
      logic [22:0] offset;
      logic [13:0] level;
      case (level_offset_3[s])
        2'd0:    offset = -23'(level_scale_3);
        2'd1:    offset = 23'd0;
        2'd2:    offset = 23'(level_scale_3);
        default: offset = 23'(level_scale_3) << 1;
      endcase
      point_4[s] <= (23'(point_3) + offset) << scale_shift_3;
      // Magnitude index 3 never occurs, so it stands for w+2 as index 2 does.
      level = half_3 + ((level_select_3[s] == 2'd0) ? 14'd0 : (level_select_3[s] == 2'd1) ? 14'd1 : 14'd2);
      level_magnitude_4[s] <= level;
      // (level - 4) / 2: w/2 - 2 for w and for an even w+1, w/2 - 1 for w+2 and an odd w+1.
      escape_4[s] <= (level_select_3[s] == 2'd0 || (level_select_3[s] == 2'd1 && !half_3[0]))
                   ? 13'(half_3 >> 1) - 13'd2 : 13'(half_3 >> 1) - 13'd1;
      level_zero_4[s] <= level == 14'd0;
      level_t1_4[s] <= (level > 14'd15) ? 4'd15 : level[3:0];
      level_bins_4[s] <= (level == 14'd0) ? 3'd1 : (level == 14'd1) ? 3'd2 : 3'd4;
    end
  end

  // STAGE 5: DISTANCES AND CODE LENGTHS
  logic [15:0]          magnitude_5;
  logic [14:0]          z_5;
  logic [1:0][13:0]     distance_5;
  logic [1:0]           level_zero_5;
  logic [1:0]           level_low_5;
  logic [1:0]           level_above1_5;
  logic [1:0]           level_above3_5;
  logic [1:0][3:0]      level_t1_5;
  logic [1:0][2:0]      level_bins_5;
  logic [1:0][2:0][5:0] escape_length_5;
  logic [1:0][2:0][5:0] bypass_length_5;

  logic [22:0]          below_4;
  logic [22:0]          above_4;

  assign below_4 = size8_4 ? (23'(magnitude_4) << 5) - 23'd16 : (23'(magnitude_4) << 4) - 23'd8;
  assign above_4 = size8_4 ? (23'(magnitude_4) << 5) | 23'd15 : (23'(magnitude_4) << 4) | 23'd7;

  always_ff @(posedge clk) begin
    magnitude_5 <= magnitude_4;
    z_5 <= z_4;
    level_zero_5 <= level_zero_4;
    level_t1_5 <= level_t1_4;
    level_bins_5 <= level_bins_4;
    for (int s = 0; s < 2; s++) begin
      logic [22:0] over;
      logic [22:0] under;
      over = point_4[s] - below_4;
      under = above_4 - point_4[s];
      if (over[22]) begin
        distance_5[s] <= 14'(size8_4 ? under >> 5 : under >> 4);
      end else begin
        distance_5[s] <= 14'(size8_4 ? over >> 5 : over >> 4);
      end
      level_low_5[s] <= level_magnitude_4[s][0];
      level_above1_5[s] <= level_magnitude_4[s] > 14'd1;
      level_above3_5[s] <= level_magnitude_4[s] > 14'd3;
      for (int r = 0; r < 3; r++) begin
        escape_length_5[s][r] <= code_length(14'(escape_4[s]), r);
        bypass_length_5[s][r] <= code_length(level_magnitude_4[s], r);
      end
    end
  end

  // STAGE 6: SQUARES AND LEVEL RATES WITHOUT SIGNIFICANCE
  logic [14:0]           z_6;
  logic [30:0]           square_6;
  logic [1:0][27:0]      distance_square_6;
  logic [1:0][3:0][10:0] remainder_6;
  logic [1:0][2:0][5:0]  bypass_6;
  logic [1:0]            level_zero_6;
  logic [1:0][3:0]       level_t1_6;
  logic [1:0][2:0]       level_bins_6;

  logic [1:0]            diag_5;
  logic [3:0][1:0][7:0]  greater1_5;

  assign diag_5 = stage_diag[5];

  always_comb begin
    for (int tc = 0; tc < 4; tc++) begin
      for (int b = 0; b < 2; b++) begin
        greater1_5[tc][b] = rate_byte(rate_table, 72 + 2*tc + b + 8*int'(diag_5));
      end
    end
  end

  always_ff @(posedge clk) begin
    z_6 <= z_5;
    square_6 <= 31'(magnitude_5) * 31'(magnitude_5);
    level_zero_6 <= level_zero_5;
    level_t1_6 <= level_t1_5;
    level_bins_6 <= level_bins_5;
    for (int s = 0; s < 2; s++) begin
      logic above0;
      logic above1;
      logic above3;
      distance_square_6[s] <= 28'(distance_5[s]) * 28'(distance_5[s]);
      above0 = !level_zero_5[s];
      above1 = level_above1_5[s];
      above3 = level_above3_5[s];
      for (int tc = 0; tc < 4; tc++) begin
        logic [5:0]  escape;
        logic [10:0] sum;
        int          rice;
        rice = (tc == 3) ? 2 : (tc == 2) ? 1 : 0;
        escape = escape_length_5[s][rice];
        sum = 11'd0;
        if (above0) begin
          sum = 11'(greater1_5[tc][above1]) + 11'd16;
        end
        if (above1) begin
          sum = sum + 11'(rate_byte(rate_table, 96 + 2*tc + int'(level_low_5[s])))
                    + 11'(rate_byte(rate_table, 104 + 2*tc + (above3 ? 1 : 0)));
        end
        if (above3) begin
          sum = sum + (11'(escape) << 4);
        end
        remainder_6[s][tc] <= sum;
      end
      for (int r = 0; r < 3; r++) begin
        bypass_6[s][r] <= bypass_length_5[s][r] + (above0 ? 6'd1 : 6'd0);
      end
    end
  end

  // STAGE 7: GROUP RATES AND SCALING BY LAMBDA
  // Per template class, four rate units serve the groups of the beat's levels
  // and of the zero level in sets 1 and 2; the zero in set 0 has a unit of its
  // own. Beat A: unit 0 group 3, unit 1 group 1, unit 2 group 4, unit 3 group 2.
  // Beat B: unit 0 group 5, unit 1 group 6, unit 2 group 7, unit 3 group 8.
  logic       keep_a_6;
  logic       beat_b_6;
  logic [2:0] weight_6;
  logic [4:0] distortion_shift_6;
  logic [1:0] diag_6;
  logic [2:0][3:0][1:0][7:0] significance_6;
  logic [1:0][34:0]          distortion_7;
  logic [1:0][2:0][8:0]      bypass_weighted_7;
  logic [3:0][3:0][10:0]     unit_rate_7;
  logic [3:0][3:0][13:0]     unit_weighted_7;
  logic [3:0][10:0]          zero_rate_7;
  logic [3:0][13:0]          zero_weighted_7;

  assign keep_a_6 = stage_valid[6];
  assign beat_b_6 = stage_valid[7];
  // Loaded one stage ahead, so that no tag select sits in front of the products.
  always_ff @(posedge clk) begin
    weight_6 <= tag_weight[stage_tag[5]];
    distortion_shift_6 <= tag_distortion_shift[stage_tag[5]];
  end

  assign diag_6 = stage_diag[6];

  always_comb begin
    for (int sigma = 0; sigma < 3; sigma++) begin
      for (int tc = 0; tc < 4; tc++) begin
        for (int b = 0; b < 2; b++) begin
          significance_6[sigma][tc][b] = rate_byte(rate_table, 24*sigma + 2*tc + b + 8*int'(diag_6));
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      distortion_7[s] = (35'(level_zero_6[s] ? square_6 : 31'(distance_square_6[s])) << 4) >> distortion_shift_6;
      for (int r = 0; r < 3; r++) begin
        bypass_weighted_7[s][r] = 9'(bypass_6[s][r]) * 9'(weight_6);
      end
    end
    for (int tc = 0; tc < 4; tc++) begin
      for (int s = 0; s < 2; s++) begin
        logic        nonzero;
        logic [10:0] first_bits;
        logic [10:0] second_bits;
        nonzero = !level_zero_6[s];
        // Unit 2s: the level in set 0 (beat A) or set 1 (beat B).
        first_bits = 11'(beat_b_6 ? significance_6[1][tc][nonzero] : significance_6[0][tc][nonzero])
                   + remainder_6[s][tc];
        // Unit 2s+1: the zero level in set 1 (s = 0) or 2 (s = 1) (beat A), or the level in set 2 (beat B).
        if (beat_b_6) begin
          second_bits = 11'(significance_6[2][tc][nonzero]) + remainder_6[s][tc];
        end else begin
          second_bits = 11'(significance_6[1 + s][tc][0]);
        end
        unit_rate_7[2*s][tc] = first_bits;
        unit_rate_7[2*s + 1][tc] = second_bits;
        unit_weighted_7[2*s][tc] = 14'(first_bits) * 14'(weight_6);
        unit_weighted_7[2*s + 1][tc] = 14'(second_bits) * 14'(weight_6);
      end
      zero_rate_7[tc] = 11'(significance_6[0][tc][0]);
      zero_weighted_7[tc] = 14'(zero_rate_7[tc]) * 14'(weight_6);
    end
  end

  always_ff @(posedge clk) begin
    // Beat A, kept through beat B.
    if (keep_a_6) begin
      out_distortion[1] <= distortion_7[0];
      out_distortion[2] <= distortion_7[1];
      out_bypass[1] <= bypass_6[0];
      out_bypass[2] <= bypass_6[1];
      out_bypass_weighted[1] <= bypass_weighted_7[0];
      out_bypass_weighted[2] <= bypass_weighted_7[1];
      out_t1[1] <= level_t1_6[0];
      out_t1[2] <= level_t1_6[1];
      out_bins[1] <= level_bins_6[0];
      out_bins[2] <= level_bins_6[1];
      out_nonzero[1] <= !level_zero_6[0];
      out_nonzero[2] <= !level_zero_6[1];
      out_rate[3] <= unit_rate_7[0];
      out_rate[1] <= unit_rate_7[1];
      out_rate[4] <= unit_rate_7[2];
      out_rate[2] <= unit_rate_7[3];
      out_weighted[3] <= unit_weighted_7[0];
      out_weighted[1] <= unit_weighted_7[1];
      out_weighted[4] <= unit_weighted_7[2];
      out_weighted[2] <= unit_weighted_7[3];
    end
    // Beat B, and what does not depend on the level.
    out_z <= z_6;
    out_distortion[0] <= (35'(square_6) << 4) >> distortion_shift_6;
    out_distortion[3] <= distortion_7[0];
    out_distortion[4] <= distortion_7[1];
    out_bypass[3] <= bypass_6[0];
    out_bypass[4] <= bypass_6[1];
    for (int r = 0; r < 3; r++) begin
      out_bypass_weighted[0][r] <= 9'(r + 1) * 9'(weight_6);
    end
    out_bypass_weighted[3] <= bypass_weighted_7[0];
    out_bypass_weighted[4] <= bypass_weighted_7[1];
    out_t1[3] <= level_t1_6[0];
    out_t1[4] <= level_t1_6[1];
    out_bins[3] <= level_bins_6[0];
    out_bins[4] <= level_bins_6[1];
    out_nonzero[3] <= !level_zero_6[0];
    out_nonzero[4] <= !level_zero_6[1];
    out_rate[0] <= zero_rate_7;
    out_rate[5] <= unit_rate_7[0];
    out_rate[6] <= unit_rate_7[1];
    out_rate[7] <= unit_rate_7[2];
    out_rate[8] <= unit_rate_7[3];
    out_weighted[0] <= zero_weighted_7;
    out_weighted[5] <= unit_weighted_7[0];
    out_weighted[6] <= unit_weighted_7[1];
    out_weighted[7] <= unit_weighted_7[2];
    out_weighted[8] <= unit_weighted_7[3];
  end

  // OUTPUTS
  assign out_valid = stage_valid[8];
  assign out_tag = stage_tag[7];
  assign out_first = stage_first[7];
  assign out_last = stage_last[7];
  assign out_n = stage_n[7];
  assign out_zero_out = stage_zero_out[7];
  assign out_sign = stage_sign[7];

  // CHECKS
`ifndef SYNTHESIS
  // The fold needs a coefficient at most every second cycle: stage 2 holds a
  // coefficient for two cycles, and the outputs keep beat A for one more.
  // Stage 1 needs the scale of a coefficient's tag one cycle ahead. The checks
  // start after eight cycles of reset, as those of rdo_quant.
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
      assert (!(in_valid && stage_valid[1]))
        else $error("rdo_quant_precompute: coefficients in two consecutive cycles");
      assert (!(in_valid && quant_scale_0 != tag_quant_scale[in_tag]))
        else $error("rdo_quant_precompute: quantizer scale changed in the cycle before a coefficient");
    end
  end
`endif

endmodule
