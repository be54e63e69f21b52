// Result collection from the lane slots into the three output buffers.
module rdo_collect (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_ready,
  input  logic         head_size,
  input  logic [6:0]   head_mask,
  input  logic [2:0]   head_winner,
  input  logic [32:0]  head_cost,
  input  logic [41:0]  head_place,
  output logic         head_done,

  input  logic [7:0]   fetch_ready,   // captured at the lane boundary
  output logic [7:0]   fetch_valid_next,
  output logic [2:0]   fetch_slot_next,
  output logic         fetch_keep_next,

  input  logic [7:0]   out_valid,     // captured at the lane boundary
  input  logic [511:0] out_data,      // lane l at [64l+63:64l]
  input  logic [7:0]   out_last,

  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic [63:0]  lvl_data,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  output logic         cost_valid,
  input  logic         cost_ready,
  output logic [31:0]  cost_data,

  output logic         empty
);

  // BLOCK IN HAND
  // The losing candidates are freed first and the winner is fetched last,
  // so lane slots are released even while the outputs wait.
  logic        busy;
  logic [6:0]  remaining;
  logic        winner_left;
  logic        block_size;
  logic [2:0]  block_winner;
  logic [32:0] block_cost;
  logic [41:0] block_place;

  // NEXT COMMAND
  logic        cmd_valid;
  logic [2:0]  cmd_lane;
  logic [2:0]  cmd_slot;
  logic        cmd_keep;
  logic [6:0]  cand_bit;
  logic [2:0]  cand;
  logic [5:0]  place;            // {lane, slot} of cand
  logic        prepare;

  assign cand_bit = remaining & (~remaining + 7'd1);

  always_comb begin
    cand = block_winner;
    for (int number = 6; number >= 0; number--) begin
      if (remaining[number]) begin
        cand = 3'(number);
      end
    end
  end

  always_comb begin
    place = block_place[5:0];
    for (int number = 1; number < 7; number++) begin
      if (cand == 3'(number)) begin
        place = block_place[6*number +: 6];
      end
    end
  end

  // ISSUE
  // The winner is fetched only when the previous block has left every
  // output buffer and the lane bus, so a stalled stream lets the others
  // run ahead by one block at most. No command goes to a lane that is
  // still streaming.
  logic        streaming;
  logic [2:0]  stream_lane;
  logic        room;
  logic        lvl_idle;
  logic        rec_idle;
  logic        issue;
  logic        cost_push;
  logic        cost_valid_q;

  assign room      = !streaming && lvl_idle && rec_idle && !cost_valid_q;
  assign issue     = cmd_valid
                   && fetch_ready[cmd_lane]
                   && !(streaming && stream_lane == cmd_lane)
                   && (!cmd_keep || room);
  assign cost_push = issue && cmd_keep;
  assign prepare   = busy && !cmd_valid && (remaining != 7'd0 || winner_left);
  assign head_done = busy && !cmd_valid && remaining == 7'd0 && !winner_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      remaining   <= 7'd0;
      winner_left <= 1'b0;
      cmd_valid   <= 1'b0;
    end else begin
      if (!busy && head_ready) begin
        busy        <= 1'b1;
        remaining   <= head_mask & ~(7'd1 << head_winner);
        winner_left <= 1'b1;
      end else if (head_done) begin
        busy <= 1'b0;
      end else if (prepare) begin
        cmd_valid <= 1'b1;
        if (remaining != 7'd0) begin
          remaining <= remaining & ~cand_bit;
        end else begin
          winner_left <= 1'b0;
        end
      end else if (issue) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && head_ready) begin
      block_size   <= head_size;
      block_winner <= head_winner;
      block_cost   <= head_cost;
      block_place  <= head_place;
    end
    if (prepare) begin
      {cmd_lane, cmd_slot} <= place;
      cmd_keep             <= remaining == 7'd0;
    end
  end

  always_comb begin
    fetch_valid_next = 8'd0;
    fetch_valid_next[cmd_lane] = issue;
  end

  assign fetch_slot_next = cmd_slot;
  assign fetch_keep_next = cmd_keep;

  // LANE RESULT CHAIN
  // One stage for each column along the spine. Only one lane streams at a
  // time, so the stages merge by OR.
  logic [3:0]  chain_valid;
  logic [3:0]  chain_last;
  logic [63:0] chain_data [4];
  logic [3:0]  up_valid;
  logic [3:0]  up_last;
  logic [63:0] up_data [4];

  assign up_valid = {chain_valid[2:0], 1'b0};
  assign up_last  = {chain_last[2:0], 1'b0};
  assign up_data  = '{64'd0, chain_data[0], chain_data[1], chain_data[2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 4'd0;
      chain_last  <= 4'd0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        chain_valid[column] <= up_valid[column] | out_valid[column] | out_valid[column+4];
        chain_last[column]  <= up_last[column]
                             | (out_valid[column] & out_last[column])
                             | (out_valid[column+4] & out_last[column+4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      chain_data[column] <= up_data[column]
                          | ({64{out_valid[column]}} & out_data[64*column +: 64])
                          | ({64{out_valid[column+4]}} & out_data[64*(column+4) +: 64]);
    end
  end

  // WORD ROUTING
  logic [4:0]  word;
  logic        stream_size;
  logic        to_lvl;
  logic        lvl_write;
  logic        rec_write;

  assign to_lvl    = word < (stream_size ? 5'd16 : 5'd4);
  assign lvl_write = chain_valid[3] && to_lvl;
  assign rec_write = chain_valid[3] && !to_lvl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming   <= 1'b0;
      stream_lane <= 3'd0;
      stream_size <= 1'b0;
      word        <= 5'd0;
    end else if (issue && cmd_keep) begin
      streaming   <= 1'b1;
      stream_lane <= cmd_lane;
      stream_size <= block_size;
      word        <= 5'd0;
    end else if (chain_valid[3]) begin
      word <= word + 5'd1;
      if (chain_last[3]) begin
        streaming <= 1'b0;
      end
    end
  end

  // LEVELS BUFFER
  // Steer the output registers by lvl_ready and rec_ready with no capture
  // flop. With a registered ready the next beat could not follow a transfer
  // at once, and the taken beat would be offered a second time.
  logic [63:0] lvl_mem [16];
  logic [4:0]  lvl_wr;
  logic [4:0]  lvl_rd;
  logic        lvl_valid_q;
  logic        lvl_take;
  logic        lvl_avail;

  assign lvl_avail = lvl_wr != lvl_rd;
  assign lvl_take  = !lvl_valid_q || lvl_ready;
  assign lvl_idle  = !lvl_avail && !lvl_valid_q;

  always_ff @(posedge clk) begin
    if (lvl_write) begin
      lvl_mem[lvl_wr[3:0]] <= chain_data[3];
    end
    if (lvl_take) begin
      lvl_data <= lvl_mem[lvl_rd[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lvl_wr      <= 5'd0;
      lvl_rd      <= 5'd0;
      lvl_valid_q <= 1'b0;
    end else begin
      lvl_wr <= lvl_wr + {4'd0, lvl_write};
      if (lvl_take) begin
        lvl_rd      <= lvl_rd + {4'd0, lvl_avail};
        lvl_valid_q <= lvl_avail;
      end
    end
  end

  assign lvl_valid = lvl_valid_q & rst_n;

  // RECONSTRUCTION BUFFER
  logic [63:0] rec_mem [16];
  logic [4:0]  rec_wr;
  logic [4:0]  rec_rd;
  logic        rec_valid_q;
  logic        rec_take;
  logic        rec_avail;

  assign rec_avail = rec_wr != rec_rd;
  assign rec_take  = !rec_valid_q || rec_ready;
  assign rec_idle  = !rec_avail && !rec_valid_q;

  always_ff @(posedge clk) begin
    if (rec_write) begin
      rec_mem[rec_wr[3:0]] <= chain_data[3];
    end
    if (rec_take) begin
      rec_data <= rec_mem[rec_rd[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_wr      <= 5'd0;
      rec_rd      <= 5'd0;
      rec_valid_q <= 1'b0;
    end else begin
      rec_wr <= rec_wr + {4'd0, rec_write};
      if (rec_take) begin
        rec_rd      <= rec_rd + {4'd0, rec_avail};
        rec_valid_q <= rec_avail;
      end
    end
  end

  assign rec_valid = rec_valid_q & rst_n;

  // COST RECORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid_q <= 1'b0;
    end else if (cost_push) begin
      cost_valid_q <= 1'b1;
    end else if (cost_ready) begin
      cost_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cost_push) begin
      cost_data <= {block_winner, block_cost[32:29] != 4'd0 ? 29'h1FFF_FFFF : block_cost[28:0]};
    end
  end

  assign cost_valid = cost_valid_q & rst_n;

  // STATUS
  assign empty = !busy && !streaming && room;

endmodule
