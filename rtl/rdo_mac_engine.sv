// One-dimensional 4- or 8-point transform engine with MAC_COLUMNS multipliers.
module rdo_mac_engine #(
  parameter int MAC_COLUMNS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [127:0]       in_vector,
  input  logic               in_size8,
  input  logic [1:0]         in_kind,
  input  logic               in_inverse,
  input  logic [3:0]         in_shift,
  output logic               out_valid,
  input  logic               out_ready,
  output logic signed [15:0] out_data,
  output logic [2:0]         out_index,
  output logic               out_last
);

  // With three columns a cycle may hold the end of one output and the start
  // of the next.
  localparam bit SPLIT      = (MAC_COLUMNS == 3);
  localparam int SUM_WIDTH  = 27;
  localparam int FIFO_DEPTH = 8;

  // WORK VECTOR
  logic                        busy;
  logic [127:0]                work_vector;
  logic                        work_size8;
  logic [1:0]                  work_kind;
  logic                        work_inverse;
  logic [3:0]                  work_shift;
  logic [2:0]                  work_row;     // output of column 0
  logic [2:0]                  work_col;     // term of column 0
  logic [3:0]                  points;
  logic                        issue;
  logic                        issue_last;
  logic                        credit_ok;
  logic [3:0]                  next_col_sum;
  logic                        next_wrap;
  logic [2:0]                  next_col;
  logic [3:0]                  next_row;
  logic                        load;

  assign points       = work_size8 ? 4'd8 : 4'd4;
  assign next_col_sum = {1'b0, work_col} + 4'(MAC_COLUMNS);
  assign next_wrap    = next_col_sum >= points;
  assign next_col     = next_wrap ? 3'(next_col_sum - points) : next_col_sum[2:0];
  assign next_row     = {1'b0, work_row} + {3'd0, next_wrap};
  assign issue_last   = next_row == points;
  assign issue        = busy && credit_ok;
  assign in_ready     = !busy || (issue && issue_last);
  assign load         = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      work_row <= 3'd0;
      work_col <= 3'd0;
    end else if (load) begin
      busy     <= 1'b1;
      work_row <= 3'd0;
      work_col <= 3'd0;
    end else if (issue) begin
      busy     <= !issue_last;
      work_row <= next_row[2:0];
      work_col <= next_col;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      work_vector  <= in_vector;
      work_size8   <= in_size8;
      work_kind    <= in_kind;
      work_inverse <= in_inverse;
      work_shift   <= in_shift;
    end
  end

  // OPERAND SELECT
  logic [MAC_COLUMNS-1:0]      lane_wrap;
  logic [MAC_COLUMNS-1:0]      lane_valid;
  logic [MAC_COLUMNS-1:0]      lane_end;
  logic [2:0]                  lane_col [MAC_COLUMNS];
  logic [2:0]                  lane_row [MAC_COLUMNS];
  logic signed [7:0]           lane_coeff [MAC_COLUMNS];
  logic                        issue_end;

  for (genvar lane = 0; lane < MAC_COLUMNS; lane++) begin : g_lane
    logic [3:0] col_sum;
    logic [3:0] row_sum;

    assign col_sum           = {1'b0, work_col} + 4'(lane);
    assign lane_wrap[lane]   = SPLIT && col_sum >= points;
    assign lane_col[lane]    = lane_wrap[lane] ? 3'(col_sum - points) : col_sum[2:0];
    assign row_sum           = {1'b0, work_row} + {3'd0, lane_wrap[lane]};
    assign lane_row[lane]    = row_sum[2:0];
    assign lane_valid[lane]  = !SPLIT || row_sum < points;
    assign lane_end[lane]    = !lane_wrap[lane] && {1'b0, lane_col[lane]} == points - 4'd1;

    rdo_transform_rom u_rom (
      .size8 (work_size8),
      .kind  (work_kind),
      .row   (work_inverse ? lane_col[lane] : lane_row[lane]),
      .col   (work_inverse ? lane_row[lane] : lane_col[lane]),
      .coeff (lane_coeff[lane])
    );
  end

  assign issue_end = |lane_end;

  // STAGE 1: OPERANDS
  logic                        s1_valid;
  logic signed [15:0]          s1_sample [MAC_COLUMNS];
  logic signed [7:0]           s1_coeff [MAC_COLUMNS];
  logic                        s1_start;
  logic                        s1_end;
  logic [2:0]                  s1_index;
  logic                        s1_last;
  logic [3:0]                  s1_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int lane = 0; lane < MAC_COLUMNS; lane++) begin
        s1_sample[lane] <= work_vector[16*lane_col[lane] +: 16];
        s1_coeff[lane]  <= lane_valid[lane] ? lane_coeff[lane] : 8'sd0;
      end
      s1_start <= work_col == 3'd0;
      s1_end   <= issue_end;
      s1_index <= work_row;
      s1_last  <= {1'b0, work_row} == points - 4'd1;
      s1_shift <= work_shift;
    end
  end

  // STAGE 2: PRODUCTS
  logic                        s2_valid;
  logic signed [23:0]          s2_product [MAC_COLUMNS];
  logic [MAC_COLUMNS-1:0]      s2_next;
  logic                        s2_start;
  logic                        s2_end;
  logic [2:0]                  s2_index;
  logic                        s2_last;
  logic [3:0]                  s2_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      for (int lane = 0; lane < MAC_COLUMNS; lane++) begin
        s2_product[lane] <= s1_sample[lane] * s1_coeff[lane];
      end
      s2_start <= s1_start;
      s2_end   <= s1_end;
      s2_index <= s1_index;
      s2_last  <= s1_last;
      s2_shift <= s1_shift;
    end
  end

  // SPLIT CYCLES
  if (SPLIT) begin : g_split
    logic [MAC_COLUMNS-1:0] s1_next;  // column belongs to the following output

    always_ff @(posedge clk) begin
      if (issue) begin
        s1_next <= lane_wrap;
      end
      if (s1_valid) begin
        s2_next <= s1_next;
      end
    end
  end else begin : g_whole
    assign s2_next = '0;
  end

  // STAGE 3: ACCUMULATE
  // The rounding constant seeds every sum, so the last stage only shifts.
  logic signed [SUM_WIDTH-1:0] accumulator;
  logic signed [SUM_WIDTH-1:0] rounding;
  logic signed [SUM_WIDTH-1:0] sum_current;
  logic signed [SUM_WIDTH-1:0] sum_next;
  logic                        s3_valid;
  logic signed [SUM_WIDTH-1:0] s3_sum;
  logic [2:0]                  s3_index;
  logic                        s3_last;
  logic [3:0]                  s3_shift;

  assign rounding = SUM_WIDTH'(1) <<< (s2_shift - 4'd1);

  always_comb begin
    sum_current = s2_start ? rounding : accumulator;
    sum_next    = rounding;
    for (int lane = 0; lane < MAC_COLUMNS; lane++) begin
      if (s2_next[lane]) begin
        sum_next = sum_next + SUM_WIDTH'(s2_product[lane]);
      end else begin
        sum_current = sum_current + SUM_WIDTH'(s2_product[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && s2_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      accumulator <= s2_end ? sum_next : sum_current;
    end
    if (s2_valid && s2_end) begin
      s3_sum   <= sum_current;
      s3_index <= s2_index;
      s3_last  <= s2_last;
      s3_shift <= s2_shift;
    end
  end

  // STAGE 4: SHIFT AND CLIP
  logic signed [SUM_WIDTH-1:0] shifted;
  logic signed [15:0]          clipped;

  assign shifted = s3_sum >>> s3_shift;
  assign clipped = shifted > SUM_WIDTH'(32767) ? 16'sh7fff :
                   shifted < -SUM_WIDTH'(32768) ? -16'sh8000 :
                   shifted[15:0];

  // OUTPUT FIFO
  // Issue is held back by credits, so a result always finds a free entry
  // and the pipeline never stalls.
  logic [19:0]                 fifo_entry [FIFO_DEPTH];
  logic [2:0]                  fifo_write;
  logic [2:0]                  fifo_read;
  logic [3:0]                  fifo_count;
  logic [3:0]                  outstanding;  // outputs issued and not yet taken
  logic                        pop;

  assign pop       = out_valid && out_ready;
  assign credit_ok = outstanding < 4'(FIFO_DEPTH);
  assign out_valid = fifo_count != 4'd0;
  assign {out_last, out_index, out_data} = fifo_entry[fifo_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write  <= 3'd0;
      fifo_read   <= 3'd0;
      fifo_count  <= 4'd0;
      outstanding <= 4'd0;
    end else begin
      if (s3_valid) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count  <= fifo_count + {3'd0, s3_valid} - {3'd0, pop};
      outstanding <= outstanding + {3'd0, issue && issue_end} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      fifo_entry[fifo_write] <= {s3_last, s3_index, clipped};
    end
  end

endmodule
