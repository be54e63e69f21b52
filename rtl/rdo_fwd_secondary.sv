// Forward LFNST for candidates 5 and 6, pass-through for the others.
module rdo_fwd_secondary (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pc_valid,
  output logic         pc_ready,
  input  logic [15:0]  pc_data,
  input  logic [5:0]   pc_pos,
  input  logic         pc_last,
  input  logic [42:0]  pc_desc,

  output logic         sc_valid,
  input  logic         sc_ready,
  output logic [15:0]  sc_data,
  output logic [5:0]   sc_pos,
  output logic         sc_last,
  output logic [42:0]  sc_desc,

  output logic         kfwd_rd_en,
  output logic [7:0]   kfwd_rd_addr,
  input  logic [127:0] kfwd_rd_data
);

  localparam int ACC_WIDTH = 30;
  localparam logic [4:0] FINAL_DELAY = 5'd28;

  // INPUT DECODE
  logic       in_size8;
  logic       in_lfnst;
  logic [2:0] in_row;
  logic [2:0] in_col;
  logic       in_region;    // value is an input of the LFNST
  logic       in_output;    // position takes an LFNST output
  logic [3:0] region_rows;

  assign in_size8    = pc_desc[6];
  assign in_lfnst    = pc_desc[5:3] == 3'd5 || pc_desc[5:3] == 3'd6;
  assign in_row      = in_size8 ? pc_pos[5:3] : {1'b0, pc_pos[3:2]};
  assign in_col      = in_size8 ? pc_pos[2:0] : {1'b0, pc_pos[1:0]};
  assign region_rows = (in_size8 && !in_col[2]) ? 4'd8 : 4'd4;
  assign in_region   = in_lfnst && ({1'b0, in_row} < region_rows);
  assign in_output   = in_lfnst && !in_row[2] && !in_col[2]
                    && ({1'b0, in_row} + {1'b0, in_col} <= 4'd3)
                    && !(in_row == 3'd0 && in_col == 3'd3)
                    && !(in_row == 3'd1 && in_col == 3'd2);

  // HANDSHAKE
  // A candidate's LFNST outputs go last, so the next candidate waits
  // while they are computed and sent.
  logic sc_free;
  logic emit_done;
  logic tail;          // final pc beat of an LFNST candidate taken
  logic final_held;    // final beat of an 8x8 pass-through candidate waits in sc_*
  logic pair_busy;     // the value's pair still holds the column before
  logic pc_take;

  assign sc_free  = !sc_valid || sc_ready;
  assign pc_ready = !tail && !final_held && sc_free && !(pair_busy && in_region);
  assign pc_take  = pc_valid && pc_ready;

  // FINAL BEAT TIMING
  // Every 8x8 candidate sends its final beat FINAL_DELAY + 2 cycles after
  // position 31 (row 3 of column 7). The engines behind the quantizer have
  // no slack at 256 cycles a candidate, so a candidate that came later than
  // the one before would delay every later report for good. An LFNST
  // candidate sends its last output eight cycles after position 63, 23
  // cycles after position 31 when the column engine runs without a stall,
  // so the delay of 28 covers up to five cycles of stall on rows 4 to 7 of
  // column 7. 4x4 candidates keep their own latency, because the lane has
  // time to spare on them.
  logic [4:0] final_wait;
  logic       final_due;
  logic       hold_final;
  logic       release_final;

  assign final_due     = final_wait == 5'd0;
  assign hold_final    = pc_last && in_size8 && !in_lfnst;
  assign release_final = final_held && final_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_wait <= 5'd0;
      final_held <= 1'b0;
    end else begin
      if (pc_take && in_size8 && pc_pos == 6'd31) begin
        final_wait <= FINAL_DELAY;
      end else if (!final_due) begin
        final_wait <= final_wait - 5'd1;
      end
      if (pc_take && hold_final) begin
        final_held <= 1'b1;
      end else if (release_final) begin
        final_held <= 1'b0;
      end
    end
  end

  // COLUMN BUFFER
  // The values of a column are kept in pairs of rows (2t, 2t + 1), and the
  // tasks of the column use one pair after the other. A pair of the next
  // column may be written as soon as all eight outputs have used the pair of
  // the column before, so one buffer serves both. The LFNST inputs of a
  // column must arrive before those of the next, which holds for the column
  // by column order of rdo_fwd_transform.
  logic [15:0] column_value [8];
  logic [3:0]  pair_full;
  logic        collect_size8;
  logic        collect_transpose;
  logic [2:0]  collect_kernel;
  logic        pair_release;
  logic [1:0]  seq_task;

  assign pair_busy = pair_full[in_row[2:1]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_full <= '0;
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        if (pc_take && in_region && in_row == {2'(pair), 1'b1}) begin
          pair_full[pair] <= 1'b1;
        end else if (pair_release && seq_task == 2'(pair)) begin
          pair_full[pair] <= 1'b0;
        end
      end
    end
  end

  // The kernel and the size stay the same for the whole candidate, since
  // the next LFNST candidate waits for this one's outputs.
  always_ff @(posedge clk) begin
    if (pc_take && in_region) begin
      column_value[in_row] <= pc_data;
      collect_size8        <= in_size8;
      collect_transpose    <= pc_desc[9];
      collect_kernel       <= {pc_desc[8:7], pc_desc[4]};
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

  // columns of the region in order, 0 to 7 or 0 to 3
  logic [2:0] write_col;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_col <= 3'd0;
    end else if (pc_take && in_region && {1'b0, in_row} == region_rows - 4'd1) begin
      write_col <= in_col == (in_size8 ? 3'd7 : 3'd3) ? 3'd0 : in_col + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n && pc_take && in_region) begin
      assert (in_col == write_col);
    end
  end
`endif

  // TASK SEQUENCER
  // Each task reads one kernel word, row i and part w, and multiplies two of
  // its bytes with the values of pair t. The tasks of a column go pair by
  // pair, each pair for outputs 0 to 7. A column of eight values takes 32
  // tasks and one of four values 16, so an 8x8 candidate takes 192 cycles
  // and a 4x4 candidate 64.
  logic        seq_busy;
  logic [2:0]  seq_col;
  logic [2:0]  seq_output;
  logic [1:0]  task_part;
  logic [3:0]  task_byte;
  logic [3:0]  task_step;
  logic        seq_task_last;

  assign seq_busy = pair_full[seq_task];

  always_comb begin
    task_part = 2'd3;
    task_byte = {seq_task[0], 1'b0, seq_col[1:0]};
    task_step = 4'd4;
    if (!collect_size8) begin
      if (collect_transpose) begin
        task_byte = {seq_col[1:0], seq_task[0], 1'b0};
        task_step = 4'd1;
      end
    end else if (!collect_transpose) begin
      task_part = seq_task[1] ? 2'd2 : {1'b0, seq_task[0]};
      task_byte = {seq_task[1] && seq_task[0], seq_col};
      task_step = seq_task[1] ? 4'd4 : 4'd8;
    end else if (!seq_col[2]) begin
      task_part = {1'b0, seq_col[1]};
      task_byte = {seq_col[0], seq_task, 1'b0};
      task_step = 4'd1;
    end else begin
      task_part = 2'd2;
      task_byte = {seq_col[1:0], seq_task[0], 1'b0};
      task_step = 4'd1;
    end
  end

  assign pair_release  = seq_busy && seq_output == 3'd7;
  assign seq_task_last = seq_task == ((collect_size8 && !seq_col[2]) ? 2'd3 : 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_col    <= 3'd0;
      seq_output <= 3'd0;
      seq_task   <= 2'd0;
    end else if (seq_busy) begin
      seq_output <= seq_output + 3'd1;
      if (pair_release) begin
        seq_task <= seq_task_last ? 2'd0 : seq_task + 2'd1;
        if (seq_task_last) begin
          seq_col <= seq_col == (collect_size8 ? 3'd7 : 3'd3) ? 3'd0 : seq_col + 3'd1;
        end
      end
    end
  end

  assign kfwd_rd_en   = seq_busy;
  assign kfwd_rd_addr = {collect_kernel, seq_output, task_part};

  // STAGE 1: VALUES
  logic              p1_valid;
  logic [2:0]        p1_output;
  logic              p1_first;
  logic [3:0]        p1_byte [2];
  logic signed [15:0] p1_value [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= seq_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_busy) begin
      p1_output <= seq_output;
      p1_first  <= seq_col == 3'd0 && seq_task == 2'd0;
      for (int lane = 0; lane < 2; lane++) begin
        p1_byte[lane]  <= task_byte + (lane == 1 ? task_step : 4'd0);
        p1_value[lane] <= column_value[{seq_task, 1'(lane)}];
      end
    end
  end

  // STAGE 2: KERNEL BYTES
  logic              p2_valid;
  logic [2:0]        p2_output;
  logic              p2_first;
  logic signed [7:0] p2_weight [2];
  logic signed [15:0] p2_value [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid) begin
      p2_output <= p1_output;
      p2_first  <= p1_first;
      for (int lane = 0; lane < 2; lane++) begin
        p2_weight[lane] <= kfwd_rd_data[8*p1_byte[lane] +: 8];
        p2_value[lane]  <= p1_value[lane];
      end
    end
  end

  // STAGE 3: PRODUCTS
  logic               p3_valid;
  logic [2:0]         p3_output;
  logic               p3_first;
  logic signed [23:0] p3_product [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      p3_output <= p2_output;
      p3_first  <= p2_first;
      for (int lane = 0; lane < 2; lane++) begin
        p3_product[lane] <= p2_value[lane] * p2_weight[lane];
      end
    end
  end

  // STAGE 4: PARTIAL SUM
  logic                       p4_valid;
  logic [2:0]                 p4_output;
  logic                       p4_first;
  logic signed [24:0]         p4_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p3_valid) begin
      p4_output <= p3_output;
      p4_first  <= p3_first;
      p4_sum    <= 25'(p3_product[0]) + 25'(p3_product[1]);
    end
  end

  // ACCUMULATORS
  // The first task of an output seeds it with the rounding constant.
  logic signed [ACC_WIDTH-1:0] accumulator [8];

  always_ff @(posedge clk) begin
    if (p4_valid) begin
      accumulator[p4_output] <= (p4_first ? ACC_WIDTH'(64) : accumulator[p4_output]) + ACC_WIDTH'(p4_sum);
    end
  end

  // OUTPUT EMISSION
  logic                        emit_ready;
  logic                        emit_go;
  logic [2:0]                  emit_index;
  logic signed [ACC_WIDTH-1:0] emit_shifted;
  logic [15:0]                 emit_value;
  logic [1:0]                  emit_row;
  logic [1:0]                  emit_col;

  assign emit_ready = tail && pair_full == '0 && !p1_valid && !p2_valid && !p3_valid && !p4_valid;
  assign emit_go    = emit_ready && sc_free && (emit_index != 3'd7 || final_due);
  assign emit_done  = emit_go && emit_index == 3'd7;

  assign emit_shifted = accumulator[emit_index] >>> 7;
  assign emit_value   = emit_shifted > ACC_WIDTH'(32767) ? 16'h7fff :
                        emit_shifted < -ACC_WIDTH'(32768) ? 16'h8000 :
                        emit_shifted[15:0];

  // scan positions 0 to 7 of the top-left 4x4 sub-block
  always_comb begin
    case (emit_index)
      3'd0:    {emit_row, emit_col} = {2'd0, 2'd0};
      3'd1:    {emit_row, emit_col} = {2'd1, 2'd0};
      3'd2:    {emit_row, emit_col} = {2'd0, 2'd1};
      3'd3:    {emit_row, emit_col} = {2'd2, 2'd0};
      3'd4:    {emit_row, emit_col} = {2'd1, 2'd1};
      3'd5:    {emit_row, emit_col} = {2'd0, 2'd2};
      3'd6:    {emit_row, emit_col} = {2'd3, 2'd0};
      default: {emit_row, emit_col} = {2'd2, 2'd1};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail       <= 1'b0;
      emit_index <= 3'd0;
    end else begin
      if (pc_take && pc_last && in_lfnst) begin
        tail <= 1'b1;
      end else if (emit_done) begin
        tail <= 1'b0;
      end
      if (emit_go) begin
        emit_index <= emit_index + 3'd1;
      end
    end
  end

  // COEFFICIENT OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_valid <= 1'b0;
    end else if (emit_go || release_final) begin
      sc_valid <= 1'b1;
    end else if (pc_take) begin
      sc_valid <= !in_output && !hold_final;
    end else if (sc_ready) begin
      sc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_go) begin
      sc_data <= emit_value;
      sc_pos  <= collect_size8 ? {1'b0, emit_row, 1'b0, emit_col} : {2'd0, emit_row, emit_col};
      sc_last <= emit_index == 3'd7;
    end else if (pc_take) begin
      sc_data <= in_lfnst ? 16'd0 : pc_data;
      sc_pos  <= pc_pos;
      sc_last <= pc_last && !in_lfnst;
      sc_desc <= pc_desc;
    end
  end

endmodule
