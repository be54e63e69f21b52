// Traceback of the quantizer, which sends the levels out in scan order.
module rdo_quant_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        row_we,
  input  logic [5:0]  row_index,
  input  logic [23:0] row_data,
  input  logic        job_valid,
  output logic        job_take,
  input  logic [1:0]  job_state,
  input  logic [15:0] job_rate,
  input  logic        job_eligible,
  input  logic [42:0] job_desc,
  input  logic        job_size8,
  input  logic        job_bank,
  output logic [1:0]  bank_release,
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

  localparam int FIFO_DEPTH = 4;

  // DECISION STORE
  // A row holds the option kept by each target state (2 bits each, state 0
  // lowest), the sign of the coefficient and z. A 4x4 candidate takes rows
  // 0..15 or 16..31 by its bank, an 8x8 candidate all 64. One clock gate
  // serves the whole store, and each row has its own write enable.
  logic        store_clk;
  logic [23:0] store_row [64];

  rdo_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (row_we),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  for (genvar r = 0; r < 64; r++) begin : g_row
    logic [23:0] value;

    always_ff @(posedge store_clk) begin
      if (row_we && row_index == 6'(r)) begin
        value <= row_data;
      end
    end

    assign store_row[r] = value;
  end

  // JOB
  logic       walk_active;
  logic [5:0] walk_n;
  logic [1:0] walk_state;
  logic       walk_size8;
  logic       walk_bank;
  logic       read_valid;
  logic       level_valid;
  logic [2:0] fifo_count;
  logic       issue;
  logic       issue_last;

  assign job_take = job_valid && !walk_active && !read_valid && !level_valid && fifo_count == 3'd0;
  assign issue = walk_active && (3'(fifo_count) + 3'(read_valid) + 3'(level_valid)) < 3'(FIFO_DEPTH);
  assign issue_last = walk_n == (walk_size8 ? 6'd63 : 6'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_n <= 6'd0;
      bank_release <= 2'b00;
    end else begin
      bank_release <= 2'b00;
      if (job_take) begin
        walk_active <= 1'b1;
        walk_n <= 6'd0;
      end else if (issue) begin
        walk_n <= walk_n + 6'd1;
        if (issue_last) begin
          walk_active <= 1'b0;
          bank_release <= walk_size8 ? 2'b11 : (2'b01 << walk_bank);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      walk_size8 <= job_size8;
      walk_bank <= job_bank;
      lv_desc <= job_desc;
      lv_rate <= job_rate;
      lv_eligible <= job_eligible;
    end
  end

  // ROW READ
  logic [23:0] read_row;
  logic [5:0]  read_n;
  logic        read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= store_row[walk_size8 ? walk_n : {1'b0, walk_bank, walk_n[3:0]}];
    read_n <= walk_n;
    read_last <= issue_last;
  end

  // STATE WALK
  // The kept option of the current state names the state the level was
  // coded in, which is the current state at the next scan position.
  logic [1:0]  option;
  logic [1:0]  source;
  logic [1:0]  level_option;
  logic        level_q1;
  logic [1:0]  level_state;
  logic        level_sign;
  logic [14:0] level_z;
  logic [5:0]  level_n;
  logic        level_last;

  assign option = read_row[16 + 2*walk_state +: 2];

  always_comb begin
    case (walk_state)
      2'd0:    source = (option == 2'd2) ? 2'd1 : 2'd0;
      2'd1:    source = (option == 2'd2) ? 2'd3 : 2'd2;
      2'd2:    source = (option == 2'd2) ? 2'd0 : 2'd1;
      default: source = (option == 2'd2) ? 2'd2 : 2'd3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= 2'd0;
    end else if (job_take) begin
      walk_state <= job_state;
    end else if (read_valid) begin
      walk_state <= source;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    level_option <= option;
    level_q1 <= walk_state[0];
    level_state <= source;
    level_sign <= read_row[15];
    level_z <= read_row[14:0];
    level_n <= read_n;
    level_last <= read_last;
  end

  // LEVEL
  // The even and odd levels of Q0 are w and w+1, those of Q1 are w+z0 and
  // w+z0+1, each ordered by parity (w = z/2, z0 the low bit of z).
  logic [13:0] half;
  logic        step_low;
  logic [1:0]  step;
  logic [13:0] magnitude;
  logic [15:0] level;

  assign half = level_z[14:1];
  assign step_low = level_q1 ? (half[0] ^ level_z[0]) : half[0];

  always_comb begin
    if (level_option == 2'd1) begin
      step = 2'(step_low);
    end else begin
      step = 2'(!step_low);
    end
    if (level_q1) begin
      step = step + 2'(level_z[0]);
    end
    magnitude = (level_option == 2'd0) ? 14'd0 : half + 14'(step);
    level = level_sign ? -16'(magnitude) : 16'(magnitude);
  end

  // OUTPUT QUEUE
  // Rows are read only against free entries, so lv_ready reaches nothing but
  // the queue pointers.
  logic [FIFO_DEPTH-1:0][24:0] fifo_entry;
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic       pop;

  assign pop = lv_valid && lv_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
    end else begin
      fifo_count <= fifo_count + 3'(level_valid) - 3'(pop);
      if (level_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level_valid) begin
      fifo_entry[fifo_write] <= {level_last, level_n, level_state, level};
    end
  end

  assign lv_valid = fifo_count != 3'd0;
  assign {lv_last, lv_pos, lv_state, lv_level} = fifo_entry[fifo_read];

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
      assert (fifo_count <= 3'(FIFO_DEPTH))
        else $error("rdo_quant_traceback: output queue overrun");
    end
  end
`endif

endmodule
