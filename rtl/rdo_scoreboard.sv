// Scoreboard of the blocks in flight, which picks each block's winner and keeps block order.
module rdo_scoreboard (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         alloc,
  input  logic [6:0]   alloc_mask,
  input  logic         alloc_size,
  output logic         free,
  output logic [2:0]   tag,

  input  logic [7:0]   rpt_valid,     // held reports at the lane boundary
  input  logic [343:0] rpt_data,      // lane l at [43l+42:43l]
  output logic [7:0]   rpt_grant,

  output logic         head_ready,
  output logic         head_size,
  output logic [6:0]   head_mask,
  output logic [2:0]   head_winner,
  output logic [32:0]  head_cost,
  output logic [41:0]  head_place,    // candidate c at [6c+5:6c], {lane, slot}
  input  logic         head_done,

  output logic         reported,
  output logic         empty
);

  // ENTRIES
  logic [7:0]  valid;
  logic [6:0]  waiting [8];          // candidates not yet reported
  logic [7:0]  scored;               // an eligible report has arrived
  logic        size    [8];
  logic [6:0]  mask    [8];
  logic [32:0] best    [8];
  logic [2:0]  winner  [8];
  logic [41:0] place   [8];
  logic [2:0]  wr_ptr;
  logic [2:0]  rd_ptr;

  assign free = !valid[wr_ptr];
  assign tag  = wr_ptr;

  // REPORT ARBITER
  // A report passes three stages: the arbiter, the read of its entry and
  // the comparison. Only one report is in the last two at a time, so the
  // entry read is never one still being written.
  logic [2:0]  turn;                 // lane with the first claim
  logic [7:0]  after_turn;
  logic [7:0]  claim;
  logic [7:0]  grant;
  logic [2:0]  grant_lane;
  logic        sel_valid;
  logic        cmp_valid;

  assign after_turn = rpt_valid & (8'hFF << turn);
  assign claim      = after_turn != 8'd0 ? after_turn : rpt_valid;
  assign grant      = (sel_valid || cmp_valid) ? 8'd0 : claim & (~claim + 8'd1);
  assign rpt_grant  = grant;

  always_comb begin
    grant_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (claim[lane]) begin
        grant_lane = 3'(lane);
      end
    end
  end

  logic [2:0]  sel_lane;
  logic [42:0] sel_data;
  logic [2:0]  sel_tag;
  logic [2:0]  cmp_lane;
  logic [42:0] cmp_data;
  logic [32:0] cmp_best;
  logic [2:0]  cmp_winner;
  logic        cmp_scored;

  assign sel_tag = sel_data[8:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn      <= 3'd0;
      sel_valid <= 1'b0;
      cmp_valid <= 1'b0;
    end else begin
      sel_valid <= grant != 8'd0;
      cmp_valid <= sel_valid;
      if (grant != 8'd0) begin
        turn <= grant_lane + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sel_lane   <= grant_lane;
    sel_data   <= rpt_data[43*grant_lane +: 43];
    cmp_lane   <= sel_lane;
    cmp_data   <= sel_data;
    cmp_best   <= best[sel_tag];
    cmp_winner <= winner[sel_tag];
    cmp_scored <= scored[sel_tag];
  end

  // WINNER
  // Candidate 0 counts as eligible whatever its report says, so every
  // block ends with a winner.
  logic [2:0]  rpt_slot;
  logic [2:0]  rpt_cand;
  logic [2:0]  rpt_tag;
  logic        rpt_eligible;
  logic [32:0] rpt_cost;
  logic        better;

  assign rpt_slot     = cmp_data[2:0];
  assign rpt_cand     = cmp_data[5:3];
  assign rpt_tag      = cmp_data[8:6];
  assign rpt_eligible = cmp_data[9] | rpt_cand == 3'd0;
  assign rpt_cost     = cmp_data[42:10];

  assign better = rpt_eligible
                & (!cmp_scored
                   | rpt_cost < cmp_best
                   | (rpt_cost == cmp_best & rpt_cand < cmp_winner));

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid  <= 8'd0;
      scored <= 8'd0;
      wr_ptr <= 3'd0;
      rd_ptr <= 3'd0;
      for (int entry = 0; entry < 8; entry++) begin
        waiting[entry] <= 7'd0;
      end
    end else begin
      if (alloc) begin
        valid[wr_ptr]   <= 1'b1;
        scored[wr_ptr]  <= 1'b0;
        waiting[wr_ptr] <= alloc_mask;
        wr_ptr          <= wr_ptr + 3'd1;
      end
      if (cmp_valid) begin
        waiting[rpt_tag][rpt_cand] <= 1'b0;
        if (better) begin
          scored[rpt_tag] <= 1'b1;
        end
      end
      if (head_done) begin
        valid[rd_ptr] <= 1'b0;
        rd_ptr        <= rd_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      size[wr_ptr] <= alloc_size;
      mask[wr_ptr] <= alloc_mask;
    end
    if (cmp_valid) begin
      // Use a loop of constant selects. The netlist that the mutation check
      // simulates turns a write at a variable base into a select at a negative
      // offset, which a Verilator model reads as zero.
      for (int cand = 0; cand < 7; cand++) begin
        if (rpt_cand == 3'(cand)) begin
          place[rpt_tag][6*cand +: 6] <= {cmp_lane, rpt_slot};
        end
      end
      if (better) begin
        best[rpt_tag]   <= rpt_cost;
        winner[rpt_tag] <= rpt_cand;
      end
    end
  end

  // HEAD OF THE ORDER
  assign head_ready  = valid[rd_ptr] && waiting[rd_ptr] == 7'd0;
  assign head_size   = size[rd_ptr];
  assign head_mask   = mask[rd_ptr];
  assign head_winner = winner[rd_ptr];
  assign head_cost   = best[rd_ptr];
  assign head_place  = place[rd_ptr];

  // STATUS
  always_comb begin
    reported = 1'b1;
    for (int entry = 0; entry < 8; entry++) begin
      if (waiting[entry] != 7'd0) begin
        reported = 1'b0;
      end
    end
  end

  assign empty = valid == 8'd0;

endmodule
