// Add-compare-select loop of the quantizer over four states.
module rdo_quant_trellis (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pre_valid,
  input  logic                  pre_tag,
  input  logic                  pre_first,
  input  logic                  pre_last,
  input  logic [5:0]            pre_n,
  input  logic                  pre_zero_out,
  input  logic                  pre_sign,
  input  logic [14:0]           pre_z,
  input  logic [4:0][34:0]      pre_distortion,
  input  logic [8:0][3:0][10:0] pre_rate,
  input  logic [8:0][3:0][13:0] pre_weighted,
  input  logic [4:1][2:0][5:0]  pre_bypass,
  input  logic [4:0][2:0][8:0]  pre_bypass_weighted,
  input  logic [4:1][3:0]       pre_t1,
  input  logic [4:1][2:0]       pre_bins,
  input  logic [4:1]            pre_nonzero,
  input  logic [1:0]            tag_size8,
  input  logic [1:0]            tag_bank,
  input  logic [1:0][42:0]      tag_desc,
  output logic                  row_we,
  output logic [5:0]            row_index,
  output logic [23:0]           row_data,
  output logic                  job_valid,
  input  logic                  job_take,
  output logic [1:0]            job_state,
  output logic [15:0]           job_rate,
  output logic                  job_eligible,
  output logic [42:0]           job_desc,
  output logic                  job_size8,
  output logic                  job_bank
);

  // OPTIONS
  // Option k of target t comes from state option_source(t, k) with level
  // option_level(t, k) (0 zero, 1..4 even/odd of Q0/Q1) and the rate group of
  // that level in the source's context set, as the precompute numbers them.
  function automatic int option_source(input int target, input int option);
    case (target)
      0:       return (option == 2) ? 1 : 0;
      1:       return (option == 2) ? 3 : 2;
      2:       return (option == 2) ? 0 : 1;
      default: return (option == 2) ? 2 : 3;
    endcase
  endfunction

  function automatic int option_level(input int target, input int option);
    if (option == 0) begin
      return 0;
    end
    return ((target == 1 || target == 3) ? 2 : 0) + option;
  endfunction

  function automatic int option_group(input int target, input int option);
    case (target)
      0, 2:    return (option == 0) ? 0 : option + 2;
      1:       return (option == 0) ? 1 : (option == 1) ? 5 : 8;
      default: return (option == 0) ? 2 : (option == 1) ? 6 : 7;
    endcase
  endfunction

  function automatic logic [1:0] template_class(input logic [4:0] sum);
    if (sum == 5'd0) begin
      return 2'd0;
    end
    if (sum <= 5'd2) begin
      return 2'd1;
    end
    if (sum <= 5'd6) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // LEVEL PROPERTIES
  // Level 0 costs one bin and 16 (1 + r) in bypass coding, and resets t1.
  logic [4:0][2:0][5:0] bypass_length;
  logic [4:0][3:0]      level_t1;
  logic [4:0][2:0]      level_bins;
  logic [4:0]           level_nonzero;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      bypass_length[0][r] = 6'(r + 1);
    end
    level_t1[0] = 4'd0;
    level_bins[0] = 3'd1;
    level_nonzero[0] = 1'b0;
    for (int l = 1; l <= 4; l++) begin
      bypass_length[l] = pre_bypass[l];
      level_t1[l] = pre_t1[l];
      level_bins[l] = pre_bins[l];
      level_nonzero[l] = pre_nonzero[l];
    end
  end

  // STATE
  // Each state keeps its template class in place of t2, which feeds nothing else.
  logic [3:0]       state_valid;
  logic [3:0][41:0] state_cost;
  logic [3:0][15:0] state_rate;
  logic [3:0][3:0]  state_t1;
  logic [3:0][1:0]  state_class;
  logic [3:0][6:0]  state_budget;
  logic [3:0]       state_nonzero;

  // STAGE 1: ADD
  // The first coefficient of a candidate starts from state 0 alone. The other
  // states are only marked invalid then. Their options do not exist, so their
  // stale values are never chosen, and pre_first stays off most adder inputs.
  logic [3:0]       start_valid;
  logic [3:0][41:0] start_cost;
  logic [3:0][15:0] start_rate;
  logic [3:0][3:0]  start_t1;
  logic [3:0][1:0]  start_class;
  logic [3:0][6:0]  start_budget;
  logic [3:0]       start_nonzero;
  logic [6:0]       budget_init;

  assign budget_init = tag_size8[pre_tag] ? 7'd112 : 7'd28;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      start_valid[p] = pre_first ? (p == 0) : state_valid[p];
      start_cost[p] = state_cost[p];
      start_rate[p] = state_rate[p];
      start_t1[p] = state_t1[p];
      start_class[p] = state_class[p];
      start_budget[p] = state_budget[p];
      start_nonzero[p] = state_nonzero[p];
    end
    if (pre_first) begin
      start_cost[0] = 42'd0;
      start_rate[0] = 16'd0;
      start_t1[0] = 4'd0;
      start_class[0] = 2'd0;
      start_budget[0] = budget_init;
      start_nonzero[0] = 1'b0;
    end
  end

  logic [11:0]       option_exists;
  logic [11:0][41:0] option_cost;
  logic [11:0][15:0] option_rate;
  logic [11:0][1:0]  option_class;
  logic [11:0][6:0]  option_budget;
  logic [11:0]       option_nonzero;
  logic [4:1][3:0]   add_t1;
  logic              add_valid;
  logic              add_last;
  logic              add_tag;
  logic [5:0]        add_n;
  logic              add_sign;
  logic [14:0]       add_z;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= pre_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_last <= pre_last;
    add_tag <= pre_tag;
    add_n <= pre_n;
    add_sign <= pre_sign;
    add_z <= pre_z;
    add_t1 <= pre_t1;
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 3; k++) begin
        int         p;
        int         g;
        int         l;
        int         o;
        logic       regular;
        logic [1:0] tc;
        logic [1:0] rice;
        logic [10:0] bits;
        logic [13:0] weighted;
        p = option_source(t, k);
        g = option_group(t, k);
        l = option_level(t, k);
        o = 3*t + k;
        regular = start_budget[p] >= 7'd4;
        tc = start_class[p];
        rice = (tc == 2'd3) ? 2'd2 : (tc == 2'd2) ? 2'd1 : 2'd0;
        if (regular) begin
          bits = pre_rate[g][tc];
          weighted = pre_weighted[g][tc];
        end else begin
          bits = 11'(bypass_length[l][rice]) << 4;
          weighted = 14'(pre_bypass_weighted[l][rice]) << 4;
        end
        option_exists[o] <= start_valid[p] && (k == 0 || !pre_zero_out);
        option_cost[o] <= start_cost[p] + 42'(pre_distortion[l]) + 42'(weighted);
        option_rate[o] <= start_rate[p] + 16'(bits);
        option_class[o] <= template_class(5'(level_t1[l]) + 5'(start_t1[p]));
        option_budget[o] <= regular ? start_budget[p] - 7'(level_bins[l]) : start_budget[p];
        option_nonzero[o] <= start_nonzero[p] || (level_nonzero[l] && pre_n != 6'd0);
      end
    end
  end

  // STAGE 2: COMPARE AND SELECT
  logic [3:0][1:0] choice;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic pick0;
      logic pick1;
      pick0 = option_exists[3*t]
           && (!option_exists[3*t+1] || option_cost[3*t] <= option_cost[3*t+1])
           && (!option_exists[3*t+2] || option_cost[3*t] <= option_cost[3*t+2]);
      pick1 = !pick0 && option_exists[3*t+1]
           && (!option_exists[3*t+2] || option_cost[3*t+1] <= option_cost[3*t+2]);
      choice[t] = pick0 ? 2'd0 : pick1 ? 2'd1 : 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_valid <= 4'd0;
    end else if (add_valid) begin
      for (int t = 0; t < 4; t++) begin
        state_valid[t] <= |option_exists[3*t +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      for (int t = 0; t < 4; t++) begin
        int o;
        o = 3*t + int'(choice[t]);
        state_cost[t] <= option_cost[o];
        state_rate[t] <= option_rate[o];
        state_class[t] <= option_class[o];
        state_budget[t] <= option_budget[o];
        state_nonzero[t] <= option_nonzero[o];
        case (choice[t])
          2'd0:    state_t1[t] <= 4'd0;
          2'd1:    state_t1[t] <= add_t1[option_level(t, 1)];
          default: state_t1[t] <= add_t1[option_level(t, 2)];
        endcase
      end
    end
  end

  // DECISION ROW
  logic select_final;
  logic select_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_we <= 1'b0;
      select_final <= 1'b0;
    end else begin
      row_we <= add_valid;
      select_final <= add_valid && add_last;
    end
  end

  always_ff @(posedge clk) begin
    row_index <= tag_size8[add_tag] ? add_n : {1'b0, tag_bank[add_tag], add_n[3:0]};
    row_data <= {choice[3], choice[2], choice[1], choice[0], add_sign, add_z};
    select_tag <= add_tag;
  end

  // FINAL STATE
  // The state registers hold the candidate's last values for two cycles after
  // its final stage 2, because the next candidate's first stage 1 reads none
  // of them. Pairs are compared in the first cycle and the winners next.
  logic        pair_valid;
  logic        pair_tag;
  logic [1:0]  pair_live;
  logic [1:0]  pair_upper;
  logic [1:0][41:0] pair_cost;
  logic [1:0][15:0] pair_rate;
  logic [1:0]  pair_nonzero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= select_final;
    end
  end

  always_ff @(posedge clk) begin
    pair_tag <= select_tag;
    for (int h = 0; h < 2; h++) begin
      logic lower;
      lower = state_valid[2*h] && (!state_valid[2*h+1] || state_cost[2*h] <= state_cost[2*h+1]);
      pair_live[h] <= state_valid[2*h] || state_valid[2*h+1];
      pair_upper[h] <= !lower;
      pair_cost[h] <= lower ? state_cost[2*h] : state_cost[2*h+1];
      pair_rate[h] <= lower ? state_rate[2*h] : state_rate[2*h+1];
      pair_nonzero[h] <= lower ? state_nonzero[2*h] : state_nonzero[2*h+1];
    end
  end

  // JOB FOR THE TRACEBACK
  logic first_pair;

  assign first_pair = pair_live[0] && (!pair_live[1] || pair_cost[0] <= pair_cost[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else if (pair_valid) begin
      job_valid <= 1'b1;
    end else if (job_take) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      job_state <= first_pair ? {1'b0, pair_upper[0]} : {1'b1, pair_upper[1]};
      job_rate <= first_pair ? pair_rate[0] : pair_rate[1];
      job_eligible <= (tag_desc[pair_tag][5:3] == 3'd0) || (first_pair ? pair_nonzero[0] : pair_nonzero[1]);
      job_desc <= tag_desc[pair_tag];
      job_size8 <= tag_size8[pair_tag];
      job_bank <= tag_bank[pair_tag];
    end
  end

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
      assert (!(pair_valid && job_valid && !job_take))
        else $error("rdo_quant_trellis: traceback job overwritten");
      assert (!(pre_valid && add_valid))
        else $error("rdo_quant_trellis: coefficients closer than two cycles");
    end
  end
`endif

endmodule
